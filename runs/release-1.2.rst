Release 1.2
===========

Release 1.2 is commit e9edc8b: release 1.1's layouts with the functional
ECO that makes MBIST name the failing SRAM (specification, section
"Functional ECO"). It was built from a clean clone of that commit with an
empty build folder on the 15-core machine:

1. ``make signoff`` as one command, started 2026-12-22 06:18:03 and ended
   07:26:02 with ``0 sign-off steps failed`` and exit 0 (68 min).
   It rebuilt release 1.1's layouts from the unchanged tree, held them to
   release 1.1's digests, ran both ECOs and the whole sign-off of each
   patched level, and the project's checks on the patched levels.
2. then, in the same checkout and one after the other,
   ``make eco-base-check-bad``, ``make eco-views-check`` (which writes the
   hand-off views first), ``make eco-bist-final``,
   ``make eco-bist-final-faults``, ``make eco-bist-final-bad``,
   ``make mutant-probe`` and ``make eco-mutant-probe``, from 07:26:02 to 07:46:31, each
   with exit 0.

Beside it, once its partition run had passed, the partition's release run
``signoff run signoff/eco/rast_part.toml --release -j 4 --out
build/signoff/eco_rast_part_release`` ran in the same checkout. The layout
steps ran at their default of 8 threads a level. An earlier clean build of
commit 396674c (06:14 to 06:38) gave the same layouts and sign-off figures;
its bench lacked the case that kills mutant 8, and the release was built
again with it. The commits after e9edc8b change records, documents, the CI
script (it installs ``patch``) and add the ``eco-top-exceptions`` target,
which none of the steps above read. ``make eco-top-exceptions`` ran in the
working checkout, on the same layout (below).

Base
----

The rebuilt base matched all four digests (runs/eco-base-1.rst)::

    base: same build/part/results/asap7/rast_part/base/6_final.v
    base: same build/part/final/rast_part.def
    base: same build/top/orfs/results/asap7/rast_top/base/6_final.v
    base: same build/top/final/rast_top.def
    base: all 4 files match release 1.1

and ``make eco-base-check-bad`` failed the changed copy as it must
(``base: CHANGED build/part/final/rast_part.def``).

Verdicts
--------

::

    SIGNOFF PASS rast_part: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rast_top (not signed off): 29 passed; open: macros; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS rast_part: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults    (--release)

The lock comparison is not applicable in a clone outside the project's
shared folders; in the working checkout it passed. The one open row is the
macro overlap check's tool row (``fail overlap: 8 overlaps: u_lane_0 and
u_part_0 ...``), for which the project's lane check stands in and passed.
``levels`` read the partition's ECO run (``rast_part
build/signoff/eco_rast_part/report.json says PASS``).

Both [frozen] tables passed against the rebuilt release 1.1 databases::

    rast_part  outline, placement, pins, clock_tree: 0 changes
               cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38
    rast_top   outline, placement, pins, clock_tree: 0 changes (196 allowed under except)
               cells_added=679 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1440

and so did both ECOs' goals (cells moved and removed at most 0).

Sign-off summaries
------------------

Partition::

    slack  setup/func/SS         0.028791 ns, u_list_ctl.item_tri[50]$_DFFE_PP_/QN to u_tri_setup.s1_cross_low[1][15]$_SDFFE_PP0P_/D
    slack  output_setup/func/SS  0.06541 ns, u_stream_out.cov_valid$_SDFFE_PP0P_/QN to cov_valid
    slack  hold/func/FF          0.009233 ns, u_tester.b_times[1][1][1]$_SDFF_PP0_/QN to u_tester.b_times[1][2][1]$_SDFF_PP0_/SI
    slack  setup/shift/SS        4.1518 ns, cov_ready to u_stream_out.skid[0][38]$_DFFE_PP_/D
    ir     drop/VDD 0.14971 % (at most 0.4), drop/VSS 0.13514 %
    mutants  all 96.667 % (29 of 30 caught, 1 other proved equivalent), control 90 % (18 of 20)
    coverage lines 100 % (616 of 616), branches 100 % (230 of 230)

Top::

    slack  setup/func/SS         0.024306 ns, u_tri_asm.out_y[1]$_DFFE_PP_/QN to u_binner.y_min_c[26]$_DFFE_PP_/D
    slack  output_setup/func/SS  0.065246 ns, u_core_reset.stages[1]$_DFF_PN0_/QN to vtx_ready
    slack  hold/func/FF          0.008651 ns, u_die_table.staging_table[530]$_DFFE_PP_/QN to u_die_table.staging_table[619]$_DFFE_PP_/SI
    slack  setup/shift/SS        2.1597 ns, scan_en to u_apb_regs.shadow_cos[1]$_DFFE_PP_/SE
    ir     drop/VDD 1.726 % (at most 2), 12.1 mV; drop/VSS 1.6224 %
    mutants  all 96.667 % (29 of 30 caught, 1 other proved equivalent), control 100 % (20 of 20)
    coverage lines 99.842 % (1266 of 1268), branches 99.81 % (524 of 525); not rtl/top/bist_ctl.sv:137 (the patched copy's default state)

The mutants are the draws on the patched RTL. The partition's survivors
(20, 102 and 104) and the top's (22) are release 1.1's, on modules that the
ECO does not change: 20, 104 and 102 are proved equivalent, 102 under the
MBIST start rule, and 22 in functional mode only (runs/mutants-2.rst). The
ECO's bench catches mutant 8 in its ``resets`` run.

Figures
-------

================================ ================================ ================================
figure                           rast_part                        rast_top
================================ ================================ ================================
setup, SS (func)                 +28.8 ps (1.1: +28.0)            +24.3 ps (1.1: +24.3)
hold, FF (func and shift)        +9.2 ps (1.1: +9.2)              +8.65 ps (1.1: +8.6)
setup, SS (shift, with capture)  +4.152 ns                        +2.160 ns
fill rate, bench full_load       0.9923 blocks a cycle            0.9923 blocks a cycle
outline (goal)                   18,704 um2 (at most 18,704)      178,720 um2 (at most 178,800)
static drop, VDD / VSS           0.15% / 0.14% (at most 0.4%)     1.73% / 1.62% (at most 2%)
sign-off power, TT, whole run    18.12 mW                         150.6 mW with the partitions
synthesized cells (patched RTL)  24,313                           26,749
placed cells                     27,490                           35,020 and 16 macros
ECO cells added                  22                               679
timed endpoints, both modes      31,083                           48,074
mutants, all / control           96.7% / 90.0%                    96.7% / 100%
SLVT share (final netlists)      13.2%                            9.1%
================================ ================================ ================================

The synthesized counts are the patched RTL's own synthesis, the reference
of ``equiv``. The layouts are release 1.1's netlists with the ECO's cells
added. SRAM timing and power rest on the kit's typical-only views and are
estimates.

Project checks of ``make signoff``
----------------------------------

::

    SCAN SHIFT PASS: 2 chains                      (partition: 2298 and 2302 flops, release 1.1 2298 and 2298)
    SCAN SHIFT PASS: 18 chains                     (top: clk chain 7146 flops, was 7002; pclk chain 1775, was 1743)
    check_top_lanes: 8 of 8 lanes in their notches
    check_top_wells: 8395 n-well islands, 0 without a tap
    RESET XCHECK PASS
    6_final.v: 27490 logic cells, RVT 60.7%, LVT 26.1%, SLVT 13.2% (at most 32%) PASS
    6_final.v: 35020 logic cells, RVT 85.6%, LVT 5.3%, SLVT 9.1% (at most 32%) PASS
    PASS flat worst setup and hold slack is not negative
    part idle cells / full_load cells               1.2%  limit 15%  PASS
    top idle cells / full_load cells               12.4%  limit 15%  PASS
    chip idle cells / full_load cells               2.3%  limit 15%  PASS
    chip partial_load total / full_load total      38.0%  limit 42%  PASS
    power targets: 4 of 4 met

Flat timing of both patched levels at once: setup +7.3 ps at SS flat (+17.8
ps through the partition views), hold +8.4 ps at FF flat (-0.6 ps through
the views). Both worst paths through the views and the flat setup are the
``vtx_ready`` port budget. Through the views the router reads its hold
against the reference register's late clock arrival (runs/views-2.rst),
where sign-off reads +35.4 ps of output hold; the flat setup of +7.3 ps
(release 1.1's flat worst was +15.7 ps inside a partition, and
``vtx_ready`` was not among its worst ten) was not traced. The flat check
judges the flat figures, and both are positive. The worst paths across a
partition boundary have +62.5 ps of setup and +23.7 ps of hold.

Workload power at TT, in mW (estimates, gate-level runs of the ECO's bench
on the patched final netlists):

============= ============ ======= ====== =======
level         run          cells   SRAM   total
============= ============ ======= ====== =======
partitions    full_load    46.962  15.785 62.747
top           full_load    5.473   0      5.473
whole design  full_load    52.436  15.785 68.220
whole design  partial_load 17.742  8.169  25.910
whole design  idle         1.224   6.400  7.624
============= ============ ======= ====== =======

Full load is 68.2 mW (release 1.1: 67.9 mW); the top's cells draw 0.25 mW
more, most of it the spine's 80 new return bits, which load every cycle.
Sign-off judges the static drop at its own power charge of 150.6 mW, 2.2
times full load and above the 85.3 mW of 1.25 times it.

Views
-----

``make eco-views-check`` wrote the delivered set of each patched level into
``build/eco/part/handoff`` and ``build/eco/top/handoff`` and ended with
``VIEWS CHECK PASS``. The partition's layout views and hand-off views are
now written on the same SPEF, so the change of its arcs between them is
0.000 ps at every corner (it was 18.7 ps at SS on the flow's SPEF, over the
top's 17 ps tolerance, runs/top-eco-1.rst). The standalone timer agreed with sign-off within 0.001 ps in all 12
reads, for example ``rast_top netlist, SPEF, func SDC at SS ... setup
24.306 (+0.000 from sign-off), hold 21.865 (+0.000 from sign-off)`` and
``rast_part ... func SDC at FF ... hold 9.233 (+0.000 from sign-off)``.

MBIST on the final netlists
---------------------------

``make eco-bist-final`` passed clean (``BIST_FAIL_SRAM 00000000 as
expected``). ``make eco-bist-final-faults`` passed every case, each
reported in exactly its BIST_FAIL_SRAM bit and its BIST_FAIL_PART bit:

==================== ============== ===============
stuck bit            BIST_FAIL_SRAM BIST_FAIL_PART
==================== ============== ===============
partition 7 list0    0x1000_0000    0x80
partition 7 list1    0x2000_0000    0x80
partition 7 cov0     0x4000_0000    0x80
partition 7 cov1     0x8000_0000    0x80
partition 0 cov0     0x0000_0004    0x01
partition 5 list1    0x0020_0000    0x20
==================== ============== ===============

``make eco-bist-final-bad`` saw all five bad runs fail with their own
messages, among them a case that expects list0 where cov1 is stuck
(``MBIST FAIL: BIST_FAIL_SRAM after MBIST 80000000, expected 10000000``).
Each run plants one stuck SRAM; several at once are covered by the RTL
bench only.

Other checks
------------

``make mutant-probe`` passed (release 1.1's bench catches mutant 25), and
``make eco-mutant-probe`` passed: the ECO's ``resets`` run passes on the
patched copy and fails with mutant 8 on it. ``make eco-top-exceptions`` on
the patched top (working checkout, same layout) ended with ``0 exception
sessions failed``: no exception reaches an end inside one clock, and every
partition and lane reset pin has a timed path (``reset pins 16 timed paths
32``).

Not run
-------

``make mutant-proofs`` was not run as part of the release: it takes about
80 minutes and fails on mutant 8's queue lemma, which gave no verdict in
1,800 s (runs/mutants-2.rst). Release 1.1's own sign-off configurations
were not run on this build, since release 1.2's layouts are the patched
ones; release 1.1 stays buildable from commit 649805e. The views' bad cases
(``views-check-bad``, ``views-gds-bad``) were run on release 1.1's set
only.
