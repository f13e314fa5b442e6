Release 1.4
===========

Release 1.4 is commit b42147d. The partition's timing views now carry its
sign-off run's SPEF, so the top is laid out anew with the views it
delivers, and the flat timing check reads the port budgets that the top is
signed off and delivered with. The top also drops its two layout-only
exceptions on ``presetn``. The partition's layout is release 1.3's, byte for
byte. It was built from a clean clone of that commit with an empty build
folder on the 15-core machine:

1. ``make signoff`` as one command, started 2026-12-23 05:15:59 and ended
   06:29:20 (73 min) with ``0 sign-off steps failed``. The steps now include
   the views read-back (``make views-check-final``), which the flat check
   needs for the delivered SDCs.
2. then, in the same checkout and one after the other, from 06:29:31:
   ``make bist-final``, ``make bist-final-faults``, ``make bist-final-bad``,
   ``make bist-final-bad-sram``, ``make flat-timing-bad``,
   ``make views-check-bad``, ``make mutant-probe`` and
   ``make top-exceptions``.

Before that, the same top layout was made in the working checkout from the
partition's release 1.3 databases and signed off with ``--record``, which
wrote the top's figures into runs/signoff.csv. The clean clone's final DEFs
are those of the working checkout byte for byte (``33b4f79c8a72bded`` for
the partition, ``26748ba36f030241`` for the top, first 16 hex digits of
SHA-256), and ``record`` passed at both levels.

Verdicts
--------

::

    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: macros; not applicable: lock, frozen, antenna, rebuilt, faults

The lock comparison is not applicable in a clone outside the project's
shared folders. The one open row is the macro overlap check's tool row,
tried again on this layout with sign-off 1.6d::

    fail overlap: 8 overlaps: u_lane_0 and u_part_0 at (27.6, 191.808), u_lane_1 and u_part_1 at (141.888, 191.808), ...

The project's lane check stands in for it and passed (``check_top_lanes: 8
of 8 lanes in their notches``).

Flat timing and the views read-back
-----------------------------------

Release 1.3's ``make signoff`` failed the flat timing check with hold at FF
of -2.83 ps on ``vtx_ready`` and -2.80 ps from ``vtx_data[40]`` into
``u_vtx_in.entry[0][40]``, and ``make views-check-final`` failed because the
partition's arcs changed by 19.39, 12.29 and 8.24 ps at SS, TT and FF between
the views the top was laid out with and the delivered ones. These two
checks on release 1.3's databases are the tests that failed before the fix.

Flat timing. Both misses were port budgets, and both came from how the flat
check read them, not from a path across the hierarchy:

* The committed SDC names as reference the register nearest the mean clock
  arrival of all registers in the session. Sign-off's top session counts
  only the top's registers, since the partitions are macros there, and took
  ``u_binner.queue_entry[6][56]``. In the flat session the partitions'
  registers outnumber the top's, the mean moves (343.8 ps at FF against
  362.6 ps through the views, both read by the router), and the reference
  was ``u_part_4/u_tri_in.entry[11][15]``.
* The router times a ``-min`` output budget against the reference
  register's late arrival, where sign-off's timer takes its early one
  (runs/views-2.rst). Through the views, with no partition netlist at all,
  the old check read -21.36 ps of hold on ``vtx_ready``, where sign-off
  read +9.6 ps on the same netlist.

The flat check now reads the constraints that the top is delivered with,
``rast_top_func_ss.sdc`` and ``rast_top_func_ff.sdc``. They state each
budget as a number against sign-off's reference register, with its early
arrival for ``-min`` and its late one for ``-max`` (integration notes,
section "Delivered constraints"). It also reads both sign-off runs'
netlists and their SPEF of each corner, where it read the flows' SPEF
before. No limit, budget or tolerance changed. The check's bad inputs (a
300 ps setup uncertainty, a missing report, a garbled row, a cut log) still
fail, and ``make flat-timing-bad`` passed.

Views read-back. The partition's layout views were written on the flow's
SPEF before the partition's sign-off run, and the delivered ones on
sign-off's. ``make signoff`` now runs the partition's sign-off before its
views, each view reads that run's SPEF of its corner, and the delivered
partition Liberty is a copy of the view. Make refuses to deliver views on
the flow's SPEF, which only CI's early checks write
(``PART_VIEW_PARASITICS=flow``). The new views equal release 1.3's
delivered ones byte for byte, since the partition is unchanged, and the top
is laid out anew with them. Layout and delivered views are now the same
files, so the read-back's tolerance case, which lowered the SS tolerance to
1 ps, could no longer fail. It now reads a delivered partition view of the
wrong corner (TT for SS, a change of 477.128 ps), and ``make
views-check-bad`` passed with all six of its cases.

================================= ================== ================== ==================
check                             release 1.3,       release 1.3,       release 1.4
                                  old method         new method
================================= ================== ================== ==================
flat setup at SS                  +15.6 ps           +22.93 ps          +22.93 ps
flat hold at FF                   -2.83 ps (FAIL)    +8.32 ps           +8.93 ps
through the views, hold at FF     -21.36 ps          +8.32 ps           +9.32 ps
partition arcs, layout against    19.39 / 12.29 /    not run            0.000 / 0.000 /
delivered, SS / TT / FF           8.24 ps (FAIL)                        0.000 ps
================================= ================== ================== ==================

The middle column is the new check on release 1.3's sign-off netlists,
SPEF and delivered SDCs. The flat worst setup of +22.93 ps lies inside the
partitions (``u_tri_setup.s1_cross_high[0][21]``, +23.6 ps in the
partition's own sign-off), and the flat worst hold of +8.93 ps on the scan
input of ``u_stream_out.skid[0][36]`` in every copy. ``vtx_ready`` is not
among the ten worst hold ends. The worst paths across a partition boundary
have +73.97 ps of setup and +37.79 ps of hold.

Figures
-------

================================ ================================ ================================
figure                           rast_part                        rast_top
================================ ================================ ================================
setup, SS (func)                 +23.6 ps (1.3: +23.6)            +45.6 ps (1.3: +30.0)
hold, FF (func and shift)        +8.41 ps (1.3: +8.41)            +9.31 ps (1.3: +8.35)
setup, SS (shift, with capture)  +4.168 ns                        +1.961 ns
fill rate, bench full_load       0.9923 blocks a cycle            0.9923 blocks a cycle
outline                          18,704 um2                       178,720 um2
static drop, VDD / VSS           0.15% / 0.14% (at most 0.4%)     1.78% / 1.85% (at most 2%)
sign-off power, TT, whole run    18.01 mW                         150.2 mW with the partitions
synthesized cells                23,744                           27,916
placed logic cells               27,141                           34,742 and 16 macros
timed endpoints, both modes      31,083                           47,988
mutants, all / control           96.7% / 90.0%                    96.7% / 100%
coverage, lines / branches       100% / 100%                      99.8% / 99.8%
SLVT share (final netlists)      14.4%                            9.6%
================================ ================================ ================================

The RTL and the mutant draws are release 1.3's: 20, 102 and 104 survive in
the partition, proved equivalent in runs/mutants-2.rst (102 under the MBIST
start rule), and 22 in the top, equivalent in functional mode only. SRAM
timing and power rest on the kit's typical-only views and are estimates.

Project checks of ``make signoff``
----------------------------------

::

    SCAN SHIFT PASS: 2 chains
    check_top_lanes: 8 of 8 lanes in their notches
    check_top_wells: 8395 n-well islands, 0 without a tap
    SCAN SHIFT PASS: 18 chains
    RESET XCHECK PASS
    6_final.v: 27141 logic cells, RVT 60.0%, LVT 25.6%, SLVT 14.4% (at most 32%) PASS
    6_final.v: 34742 logic cells, RVT 83.5%, LVT 6.9%, SLVT 9.6% (at most 32%) PASS
    VIEWS CHECK PASS
    PASS flat worst setup and hold slack is not negative
    part idle cells / full_load cells               1.3%  limit 15%  PASS
    top idle cells / full_load cells               14.3%  limit 15%  PASS
    chip idle cells / full_load cells               2.8%  limit 15%  PASS
    chip partial_load total / full_load total      38.5%  limit 42%  PASS
    power targets: 4 of 4 met

In the views read-back the top read with the delivered views agrees with
sign-off within 0.001 ps in all 12 reads (for example ``setup 45.620
(+0.000 from sign-off), hold 9.312 (-0.000 from sign-off)`` at FF in the
functional mode).

Workload power at TT, in mW (estimates, gate-level runs of the bench on
the final netlists):

============= ============ ======= ====== =======
level         run          cells   SRAM   total
============= ============ ======= ====== =======
partitions    full_load    46.146  15.785 61.931
top           full_load    6.010   0      6.010
whole design  full_load    52.156  15.785 67.941
whole design  partial_load 18.000  8.169  26.168
whole design  idle         1.447   6.400  7.847
============= ============ ======= ====== =======

The top's idle share stays at 14.3% (0.857 of 6.010 mW), 0.7 points from
the limit.

MBIST on the final netlists
---------------------------

``make bist-final`` passed clean (``BIST_FAIL_SRAM 00000000 as
expected``), ``make bist-final-faults`` passed all six cases (``6 passed,
0 failed``), and ``make bist-final-bad`` and ``make bist-final-bad-sram``
failed their bad cases as they must.

Mutant probes
-------------

``make mutant-probe`` passed: both base runs pass, mutant 25 fails the
``clock_gate`` run (``read of 020 (core register during rst_n in test
mode): no pslverr``) and mutant 8 fails the ``resets`` run (``the core
stopped 14 cycles after the last word of partition 0, and 13 after
partition 4``). ``make mutant-proofs`` was not run.

Exceptions by endpoint
----------------------

``make top-exceptions`` ended with ``0 exception sessions failed``. In each
of the four sessions every exception reached no end inside one clock
(``inside one clock 0``)::

    top_exceptions func_SS endpoints 19404 moved 14067 reached 14067
    top_exceptions func_FF endpoints 19404 moved 14067 reached 14067
    top_exceptions shift_SS endpoints 28634 moved 6659 reached 6659
    top_exceptions shift_FF endpoints 28634 moved 6401 reached 6401

CI
--

``.ci/run`` passed in a fresh clone of b42147d with an empty build folder
and an empty HOME, in 18.6 minutes (``ci: every step passed``). Its early
checks write the partition's views on the flow's SPEF, since CI runs no
partition sign-off.

Not run
-------

``make mutant-proofs``, and a bench case for the least spacing of two
resets applied alone, which the interface specification now states.
