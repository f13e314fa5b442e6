Release 1.1
===========

Release 1.1 is commit 649805e. It was built from a clean clone of that
commit with an empty build folder on the 15-core machine:

1. ``make signoff`` as one command, started 2026-12-22 00:00:17 and ended
   01:04:29 with ``0 sign-off steps failed`` and exit 0 (64 min)
2. then, in the same checkout and one after the other, ``make views``,
   ``make views-check``, ``make views-check-bad``, ``make views-gds-bad``,
   ``make bist-final``, ``make bist-final-faults``, ``make bist-final-bad``,
   ``make top-exceptions`` and ``make mutant-probe``, from 01:04:29 to
   01:23:32, each with exit 0

Beside ``make signoff``, once its partition run had passed, the partition's
release run ``signoff run signoff/rast_part.toml --release -j 4 --out
build/signoff/rast_part_release`` ran in the same checkout (00:20 to 01:02),
and CI ran in another clone (below). The layout steps ran at their default
of 8 threads a level. The commits after 649805e change records, documents,
pictures, the reason text of the pending row and the mutant proof scripts,
none of which the build or the checks above read, apart from the reason
text, which sign-off only prints.

Verdicts
--------

::

    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: macros; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults    (--release)

The lock comparison is not applicable in a clone outside the project's
shared folders. In the working checkout the lock check passed in the whole
sign-off runs of both levels that recorded the figures. The one open row is the tool row of the macro
overlap check, tried again with sign-off 1.6d in this run::

    fail overlap: 8 overlaps: u_lane_0 and u_part_0 at (27.6, 191.808), u_lane_1 and u_part_1 at (141.888, 191.808), ...

The project's lane check, which stands in for it, passed in ``make
signoff`` (``check_top_lanes: 8 of 8 lanes in their notches``).

Every figure of both runs lies within 2% of ``runs/signoff.csv``
(``record`` passes at both levels), so the layouts are those of the
recording runs in the working checkout.

Sign-off summaries
------------------

Partition::

    slack  setup/func/SS         0.027995 ns, cov_ready to u_stream_out.skid[0][38]$_DFFE_PP_/D
    slack  output_setup/func/SS  0.067287 ns, u_stream_out.cov_valid$_SDFFE_PP0P_/QN to cov_valid
    slack  hold/func/FF          0.009233 ns, u_tester.b_times[1][1][1]$_SDFF_PP0_/QN to u_tester.b_times[1][2][1]$_SDFF_PP0_/SI
    slack  setup/shift/SS        4.15 ns
    ir     drop/VDD 0.14971 % (at most 0.4), drop/VSS 0.13514 %
    mutants  all 96.667 % (29 of 30), control 90 % (18 of 20)
    coverage lines 100 % (607 of 607), branches 100 % (227 of 227)

Top::

    OPEN  macros       10 of 11 items passed
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  levels       1 of 1 items passed (rast_part report says PASS)

    slack  setup/func/SS         0.024306 ns, u_tri_asm.out_y[1]$_DFFE_PP_/QN to u_binner.y_min_c[26]$_DFFE_PP_/D
    slack  output_setup/func/SS  0.10902 ns, u_core_reset.stages[1]$_DFF_PN0_/QN to vtx_ready
    slack  hold/func/FF          0.008628 ns, u_die_table.staging_table[530]$_DFFE_PP_/QN to u_die_table.staging_table[619]$_DFFE_PP_/SI
    slack  setup/shift/SS        2.1652 ns, scan_en to u_apb_regs.shadow_cos[1]$_DFFE_PP_/SE
    slack  removal/shift/FF      0.085024 ns, rst_n to u_core_reset.stages[0]$_DFF_PN0_/RESETN
    ir     drop/VDD 1.7184 % (at most 2), 12 mV; drop/VSS 1.6173 %
    mutants  all 93.333 % (28 of 30), control 100 % (20 of 20)
    coverage lines 99.84 % (1250 of 1252), branches 99.808 % (520 of 521); not rtl/top/bist_ctl.sv:125-126

The shift mode leaves ``scan_en`` free and so times the stuck-at capture
too (runs/top-capture-1.rst). Both levels pass it.

Figures
-------

================================ ================================ ================================
figure                           rast_part                        rast_top
================================ ================================ ================================
setup, SS (func)                 +28.0 ps                         +24.3 ps
hold, FF (func and shift)        +9.2 ps                          +8.6 ps
setup, SS (shift, with capture)  +4.150 ns                        +2.165 ns
fill rate, bench full_load       0.9923 blocks a cycle            0.9923 blocks a cycle
outline (goal)                   18,704 um2 (at most 18,704)      178,720 um2 (at most 178,800)
static drop, VDD / VSS           0.15% / 0.14% (at most 0.4%)     1.72% / 1.62% (at most 2%)
sign-off power, TT, whole run    18.11 mW                         150.3 mW with the partitions
synthesized cells                23,884                           26,478
placed cells                     27,468                           34,341 and 16 macros
timed endpoints, both modes      31,051                           47,188
mutants, all / control           96.7% / 90.0%                    93.3% / 100%
SLVT share (final netlists)      13.2%                            9.3%
================================ ================================ ================================

The partition is the layout of release 1.0, unchanged (its synthesized
netlist and every saved stage are identical). The top is new from the
placement on, since its rows now stop two rows short of the die's bottom
and top edges (runs/top-route-3.rst). SRAM timing and power rest on the
kit's typical-only views and are estimates.

Project checks of ``make signoff``
----------------------------------

::

    SCAN SHIFT PASS: 2 chains                      (partition)
    SCAN SHIFT PASS: 18 chains                     (top)
    check_top_lanes: 8 of 8 lanes in their notches
    check_top_wells: 8395 n-well islands, 0 without a tap
    RESET XCHECK PASS
    6_final.v: 27468 logic cells, ... SLVT 13.2% (at most 32%) PASS
    6_final.v: 34341 logic cells, ... SLVT 9.3% (at most 32%) PASS
    PASS flat worst setup and hold slack is not negative
    part idle cells / full_load cells               1.2%  limit 15%  PASS
    top idle cells / full_load cells               12.9%  limit 15%  PASS
    chip idle cells / full_load cells               2.3%  limit 15%  PASS
    chip partial_load total / full_load total      37.8%  limit 42%  PASS

Flat timing of both levels at once: setup +15.7 ps at SS flat (+17.8 ps
through the partition views), hold +8.3 ps at FF flat (+0.4 ps through the
views). The worst paths across a partition boundary have +60.3 ps of setup
and +23.2 ps of hold.

Workload power at TT, in mW (estimates, gate-level runs of the testbench on
the final netlists):

============= ============ ======= ====== =======
level         run          cells   SRAM   total
============= ============ ======= ====== =======
partitions    full_load    46.910  15.785 62.694
top           full_load    5.227   0      5.227
whole design  full_load    52.137  15.785 67.922
whole design  partial_load 17.524  8.169  25.693
whole design  idle         1.218   6.400  7.618
============= ============ ======= ====== =======

Full load, the testbench run with all eight partitions streaming dense
tiles, is 67.9 mW. Sign-off judges the static drop at its own power charge
of the whole full-load run, 150.3 mW, which is 2.2 times that and above
the 84.9 mW of 1.25 times full load.

Views
-----

``make views`` (296 s) wrote the delivered set of each level into
``build/part/handoff`` and ``build/top/handoff``. ``make views-check``
(152 s) ended with ``VIEWS CHECK PASS``. The standalone timer, reading the
delivered netlist, SPEF, Liberty and SDC of each mode and corner, agreed
with sign-off in all 12 reads within 0.001 ps, for example at the top::

    rast_top netlist, SPEF, func SDC at SS    ... setup 24.306 (+0.000 from sign-off), hold 21.865 (+0.000 from sign-off)
    rast_top netlist, SPEF, shift SDC at FF   ... hold into u_wake.vertex_wake* 131.201, hold into u_wake_reset* 203.736, ... 16 unconstrained endpoints (analog ports), ... hold 8.628 (+0.000 from sign-off)

Only the lane's 16 serial ports are unconstrained, and no endpoint of the
partition is. The GDS step read::

    views: gds .../rast_top.gds structures 401, 0 defined more than once
    views: gds .../rast_top.gds outline rast_top 0.000 0.000 480.688 371.800, no shape outside
    views: gds .../rast_top.gds kit cells compared 367, block cells compared 18, 0 differ
    views: gds .../rast_top.gds cells holding a shape twice 0

``make views-check-bad`` (26 s) and ``make views-gds-bad`` (49 s) saw every
bad input fail with its own problem, as in runs/views-1.rst and
runs/top-gds-1.rst.

MBIST on the final netlists
---------------------------

``make bist-final`` passed clean (``BIST_FAIL 0, BIST_FAIL_PART 00 as
expected``). ``make bist-final-faults`` passed all six cases, a stuck bit
in each of the four SRAMs of partition 7, in ``cov0`` of partition 0 and
release 1.0's case in ``list1`` of partition 5, each reported in
BIST_FAIL_PART for its partition (0x80, 0x01 and 0x20), with the SRAM
probe confirming that MBIST read the stuck word through the planted SRAM.
``make bist-final-bad`` saw all four bad runs fail with their own
messages. The interface reports the failing partition only, so the SRAM is
not reported by the block (runs/mbist-faults-1.rst).

Other checks in the release checkout
------------------------------------

``make top-exceptions`` on the release layout (6 min) ended with ``0
exception sessions failed``. No exception reaches an end inside one clock
in any of the four sessions, every partition and lane reset pin has a timed
path in the functional mode, and no end between the two clocks lacks an
exception. The counts are those of runs/top-exceptions-3.rst but for the
shift mode's ``test_mode`` case analysis, which reaches 2,267 ends at SS
here (2,236 on the layout of that record)::

    top_exceptions func_SS exception 8 rast_top_func.sdc:92 moved 0 reached 1 inside one clock 0
    top_exceptions func_SS reset pins 16 timed paths 32
    0 exception sessions failed

``make mutant-probe`` passed: the ``clock_gate`` run passes on the RTL and
fails on the copy with mutant 25::

    clock_gate     FAIL     0.5 s  ERROR read of 020 (core register during rst_n in test mode): no pslverr

CI
--

``.ci/run`` in a fresh clone of 649805e with an empty HOME passed in
823 s (``ci: every step passed``), run beside the release build.

Not run
-------

* The proofs of ``make mutant-proofs`` were not run in the release
  checkout. Their last call of the whole list, in the working checkout
  (runs/mutants-1.rst), passed every proof but the list controller's half
  of mutant 102, which gave no verdict in 1,200 s and so fails the target.
* ``signoff run --release`` at the top, which can't pass while the tool row
  is open.
* Capture at speed is not timed in any mode.
