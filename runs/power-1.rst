Workload power, first figures
=============================

The bench ran unchanged at gate level on the whole top, with the partition
netlist in all eight instances, for ``test=full_load``, ``test=partial_load``
and ``test=idle`` (``make power-activity power-part power-top power-check``).
The activity window runs from 200 ns, after the power-up resets, to the end
of each run. Power is at TT from ``report_power`` with the activity of every
pin annotated. SRAM power is counted from enabled cycles at the
specification's figures, not from Liberty. Every figure is an estimate: the
top still had placement parasitics, and the SRAMs have typical-only views.

Newest set (routed partition with its SPEF, top after its clock tree), in mW:

============= ============ ========== ============= ======= ====== ====== =======
level         run          sequential combinational clock   cells  SRAM   total
============= ============ ========== ============= ======= ====== ====== =======
partitions    full_load    17.962     7.667         20.643  46.272 15.779 62.052
partitions    partial_load 5.118      3.390         5.072   13.581 8.166  21.747
partitions    idle         0.048      0.485         0.085   0.618  6.400  7.018
top           full_load    3.131      0.431         6.683   10.245 0      10.245
top           partial_load 3.221      0.457         6.868   10.546 0      10.546
top           idle         2.672      0.053         6.443   9.168  0      9.168
============= ============ ========== ============= ======= ====== ====== =======

======================================== ======= ====== =======
target                                   limit   figure result
======================================== ======= ====== =======
partition idle cells / full-load cells   15%     1.3%   met
partition two busy / full load           42%     35.0%  met
top idle cells / full-load cells         15%     89.5%  missed
top two busy / full load                 42%     102.9% missed
whole design idle cells / full load      15%     17.3%  missed
whole design two busy / full load        42%     44.7%  missed
======================================== ======= ====== =======

The partitions meet both targets, because their root gates stop every
register when a partition is idle. The top misses both, and its own power
pulls the whole design over. At idle the top's clock tree alone takes 6.05 of
its 9.17 mW, the 928 counter flops of ``u_perf`` run on the ungated clock
(1.35 mW), and the 736 flops of the die table's staging copy are not gated
(0.85 mW) because their capture strobe comes through the ``pclk`` crossing,
whose exception leaves synthesis with an untimed enable. The top's full load is
light, one vertex about every 17 cycles, so its partial load draws more than
its full load.

The fixes are in the RTL and the clock structure, and they are open: counters
written with an enable so that synthesis gates them, a staging strobe
registered in ``clk``, a gate above the top's unit gates while the core is
idle, and fewer delay cells on the logic taps of the top's clock tree. The
top's idle figure of 15% may not be reachable with a clock tree that must keep
running for the partitions' ``clk_en`` registers, and the specification says
so in its open points.

Run times: gate-level full_load 15 to 22 minutes, partial_load 3.5 to 5.5,
idle 2 to 3, each in 7 to 9 GB; power of the eight partition instances 7 to
10 minutes, of the top about 1.
