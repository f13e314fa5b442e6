Workload power on the final layouts with the top's root clock gate
==================================================================

The three workloads ran at gate level on the final netlists of both levels,
with each level's extracted parasitics: ``make power-activity power-part
power-top power-check`` with the final DEFs and SPEFs (``POWER_FINAL`` in
the Makefile), on a build of commit c8e8bd4 (the layouts of
runs/top-signoff-3.rst), started 2026-12-21 13:37 and done at 15:03.
Release 1.0 ran the same steps inside ``make signoff`` on the same layouts
and gave the same figures (runs/release-1.0.rst).

Power is at TT from the activity of every pin over the window after the
first 200 ns. The SRAMs are charged the specification's figures by enabled
cycle (4.0 and 2.0 mW enabled, 0.2 mW disabled), since the kit's SRAM
Liberty carries no usable power, so every figure here is an estimate. The
lanes' views carry no power and are not counted.

All three workloads ran in four states, as the simulator does by default,
and each ended with ``BENCH PASS``, with no report of an unknown value in
its log:

============= ================== ============== ===========
run           window (cycles)    simulation     memory
============= ================== ============== ===========
full_load     18,667             1,704 s        6.5 GB
partial_load  7,822              411 s          6.4 GB
idle          6,516              207 s          6.4 GB
============= ================== ============== ===========

The four-state unknown on ``cov_valid`` of lane 2 that stopped the
long runs of runs/power-2.rst (traced in runs/xtrace-1.rst) did not occur.

Power by level
--------------

In mW at TT. *Partitions* is the sum of the eight.

============= ============ ========== ============= ======= ====== ====== =======
level         run          sequential combinational clock   cells  SRAM   total
============= ============ ========== ============= ======= ====== ====== =======
partitions    full_load    18.048     7.371         21.490  46.910 15.785 62.694
partitions    partial_load 5.166      3.226         5.262   13.654 8.169  21.823
partitions    idle         0.065      0.415         0.063   0.543  6.400  6.944
top           full_load    1.300      0.221         3.829   5.350  0      5.350
top           partial_load 0.835      0.258         2.814   3.907  0      3.907
top           idle         0.042      0.017         0.610   0.668  0      0.668
whole design  full_load    19.348     7.592         25.320  52.260 15.785 68.045
whole design  partial_load 6.001      3.483         8.077   17.561 8.169  25.730
whole design  idle         0.106      0.432         0.673   1.212  6.400  7.612
============= ============ ========== ============= ======= ====== ====== =======

These workload windows differ from sign-off's power check, which charges
the whole full-load run and gave 150.4 mW (runs/top-signoff-3.rst).

Targets
-------

From ``power-check``::

    part idle cells / full_load cells               1.2%  limit 15%  PASS
    top idle cells / full_load cells               12.5%  limit 15%  PASS
    chip idle cells / full_load cells               2.3%  limit 15%  PASS
    part partial_load total / full_load total      34.8%  (recorded, not judged)
    top partial_load total / full_load total       73.0%  (recorded, not judged)
    chip partial_load total / full_load total      37.8%  limit 42%  PASS
    power targets: 4 of 4 met

The idle target holds at each level. The two-busy target names no level,
so it is judged on the whole design (37.8% against 42%); the partition's
and the top's own ratios are recorded beside it.

============================== ========== ========== ==========
figure                         power-1    power-2    this run
============================== ========== ========== ==========
top idle                       9.17 mW    2.93 mW    0.668 mW
top full load                  10.25 mW   4.71 mW    5.350 mW
top idle / full load           89.5%      62.4%      12.5%
top two busy / full load       102.9%     87.2%      73.0%
whole design idle / full load  17.3%      6.9%       2.3%
whole design two busy / full   44.7%      38.7%      37.8%
============================== ========== ========== ==========

Where the top's idle power goes
-------------------------------

``scripts/power_breakdown.py`` on the top's idle listing::

    kind of cell                                        mW   share   cells
    buffer                                           0.610   91.2%    6255
    scan flop                                        0.037    5.5%    8745
    logic                                            0.010    1.5%   12109

    unit                                                mW   share   cells
    (clock tree)                                     0.605   90.5%    2175
    u_apb_regs                                       0.014    2.0%    1752

With the root gate shut, 0.605 of the 0.668 mW is the clock that keeps
running: the port buffer, the lanes' trunk and H-tree with their tap
buffers and two delay stages each, and the wake and vertex taps. The
specification's estimate before layout was 0.546 mW, 11.6% of full load
(section "Idle power budget"). The top's full load rose from 4.71 to
5.35 mW, since the gate, the wake logic and a second trunk for the lanes
were added and the clock tree now has 2,175 cells.

What was not run
----------------

* The power runs are not at SS or FF, and leakage at SS is several times
  that at TT.
* Glitch power is not counted, since the activity comes from a simulation
  without cell delays.
