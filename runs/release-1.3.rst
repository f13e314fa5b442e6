Release 1.3
===========

Release 1.3 is commit d02239a: both levels laid out anew from sources that
hold release 1.2's MBIST result by SRAM and the two die table fixes
(specification, sections "MBIST result by SRAM" and "Resets"). The runs
that led to it are in runs/top-shadow-1.rst. It was built from a clean
clone of that commit with an empty build folder on the 15-core machine:

1. ``make signoff`` as one command, started 2026-12-23 00:58:45 and ended
   01:59:29 (61 min) with ``1 sign-off steps failed``: the flat timing
   check, which stands in signoff/pending.
2. then, in the same checkout and one after the other, from 02:34:48:
   ``make views-check-final`` (exit 2, below), ``make bist-final``,
   ``make bist-final-faults``, ``make bist-final-bad``,
   ``make bist-final-bad-sram``, ``make mutant-probe`` and
   ``make top-exceptions`` (each exit 0), ending 03:05:52.

The layout steps ran at their default of 8 threads a level. The CI script
``.ci/run`` then passed in a fresh clone of a0e894c with an empty build
folder and an empty HOME, in 18.8 minutes (``ci: every step passed``). Both final
DEFs are byte for byte those of the working checkout's runs
(``33b4f79c8a72bded`` for the partition, ``1355187b007d59cf`` for the top,
first 16 hex digits of SHA-256). The commits after d02239a change records,
documents and signoff/pending, which none of the steps above read.

Verdicts
--------

::

    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: macros; not applicable: lock, frozen, antenna, rebuilt, faults

The lock comparison is not applicable in a clone outside the project's
shared folders; in the working checkout it passed. ``record`` passed at
both levels against the figures of runs/signoff.csv. The one open row is
the macro overlap check's tool row, tried again on this layout with
sign-off 1.6d::

    fail overlap: 8 overlaps: u_lane_0 and u_part_0 at (27.6, 191.808), u_lane_1 and u_part_1 at (141.888, 191.808), ...

The project's lane check stands in for it and passed.

Figures
-------

================================ ================================ ================================
figure                           rast_part                        rast_top
================================ ================================ ================================
setup, SS (func)                 +23.6 ps (1.2: +28.8)            +30.0 ps (1.2: +24.3)
hold, FF (func and shift)        +8.41 ps (1.2: +9.2)             +8.35 ps (1.2: +8.65)
setup, SS (shift, with capture)  +4.168 ns                        +1.901 ns
fill rate, bench full_load       0.9923 blocks a cycle            0.9923 blocks a cycle
outline                          18,704 um2                       178,720 um2
static drop, VDD / VSS           0.15% / 0.14% (at most 0.4%)     1.70% / 1.84% (at most 2%)
sign-off power, TT, whole run    18.01 mW                         150.0 mW with the partitions
synthesized cells                23,744                           27,936
placed logic cells               27,141                           35,597 and 16 macros
utilization of the L, routed     54.2%                            n/a
timed endpoints, both modes      31,083                           47,988
mutants, all / control           96.7% / 90.0%                    96.7% / 100%
coverage, lines / branches       100% / 100%                      99.8% / 99.8%
SLVT share (final netlists)      14.4%                            9.1%
================================ ================================ ================================

The draws leave 20, 102 and 104 in the partition, proved equivalent in
runs/mutants-2.rst (102 under the MBIST start rule), and 22 in the top,
equivalent in functional mode only. SRAM timing and power rest on the kit's
typical-only views and are estimates.

Project checks of ``make signoff``
----------------------------------

::

    SCAN SHIFT PASS: 2 chains
    check_top_lanes: 8 of 8 lanes in their notches
    check_top_wells: 8395 n-well islands, 0 without a tap
    SCAN SHIFT PASS: 18 chains
    RESET XCHECK PASS
    6_final.v: 27141 logic cells, RVT 60.0%, LVT 25.6%, SLVT 14.4% (at most 32%) PASS
    6_final.v: 35597 logic cells, RVT 85.4%, LVT 5.5%, SLVT 9.1% (at most 32%) PASS
    FAIL FF flat hold slack -2.83 ps is negative
    part idle cells / full_load cells               1.3%  limit 15%  PASS
    top idle cells / full_load cells               14.3%  limit 15%  PASS
    chip idle cells / full_load cells               2.7%  limit 15%  PASS
    chip partial_load total / full_load total      38.4%  limit 42%  PASS
    power targets: 4 of 4 met

Flat timing reads +15.6 ps of setup at SS and -2.83 ps of hold at FF. Both
hold misses are vertex link port budgets read against a partition register
as reference (runs/top-shadow-1.rst). Paths across a partition boundary
pass with +62.1 ps of setup and +12.9 ps of hold.

Workload power at TT, in mW (estimates, gate-level runs of the bench on
the final netlists):

============= ============ ======= ====== =======
level         run          cells   SRAM   total
============= ============ ======= ====== =======
partitions    full_load    46.146  15.785 61.931
top           full_load    5.810   0      5.810
whole design  full_load    51.956  15.785 67.741
whole design  partial_load 17.810  8.169  25.979
whole design  idle         1.419   6.400  7.819
============= ============ ======= ====== =======

The top's idle share rose from 12.4% to 14.3% of its full load (0.829 of
5.810 mW), which leaves 0.7 points to the limit. It was not traced which
cells carry the rise.

Views
-----

``make views-check-final`` wrote the delivered set and failed on one rule::

    problem: lib_delta_ss: the top's tolerance 17 ps is below the partition arcs' change 19.390 ps
    problem: lib_delta_tt: the top's tolerance 11 ps is below the partition arcs' change 12.290 ps
    problem: lib_delta_ff: the top's tolerance 8 ps is below the partition arcs' change 8.240 ps
    VIEWS CHECK FAIL: 3 problems

The partition's layout views, which the top was laid out and signed off
with, are written on the flow's SPEF, and the delivered ones on sign-off's.
The largest changes are ``bist_done``'s output delay (9.67 ps at SS) and
``cov_ready``'s setup check (9.72 ps). Release 1.2's ECO wrote both on
sign-off's SPEF, but the main flow still writes the layout views before the
partition's sign-off run. Every other read passed: the top timed with the
delivered partition Liberty reads ``setup 30.057 (+0.011 from sign-off),
hold 25.313 (+0.000 from sign-off)`` at SS and within 0.011 ps of sign-off
in all 12 reads. The miss stands in signoff/pending as ``views-check``.

MBIST on the final netlists
---------------------------

``make bist-final`` passed clean (``BIST_FAIL_SRAM 00000000 as
expected``). ``make bist-final-faults`` passed all six cases (``6 passed,
0 failed``), each in exactly its BIST_FAIL_SRAM bit: partition 7's list0,
list1, cov0 and cov1 at 0x1000_0000, 0x2000_0000, 0x4000_0000 and
0x8000_0000, partition 0's cov0 at 0x0000_0004, and a stuck cell of
partition 5 at 0x0020_0000 with BIST_FAIL_PART 0x20. The bad cases failed as
they must (``bad_file``, ``bad_late``, ``bad_model``, ``bad_expect``,
``bad_sram``).

Mutant probes
-------------

``make mutant-probe`` passed: both base runs pass, mutant 25 fails the
``clock_gate`` run (``read of 020 (core register during rst_n in test
mode): no pslverr``) and mutant 8 fails the ``resets`` run (``the core
stopped 14 cycles after the last word of partition 0, and 13 after
partition 4``). ``make mutant-proofs`` was not run in full.

Exceptions by endpoint
----------------------

``make top-exceptions`` ended with ``0 exception sessions failed``. In each
of the four sessions (func and shift, SS and FF) every exception reached no
end inside one clock (``inside one clock 0``), and none of the crossings
between ``clk`` and ``pclk`` was left uncovered::

    top_exceptions func_SS endpoints 19403 moved 14067 reached 14067
    top_exceptions func_FF endpoints 19403 moved 14070 reached 14070
    top_exceptions shift_SS endpoints 28634 moved 6659 reached 6659
    top_exceptions shift_FF endpoints 28634 moved 6659 reached 6659
