Release 1.0
===========

Release 1.0 is commit f5d61c0. It was built from a clean checkout of that
commit with an empty build folder on the 15-core machine:

1. ``make signoff`` as one command, started 2026-12-21 16:14:52 and
   ended 18:37:44 with ``0 sign-off steps failed`` and exit 0, after
   8,573 s (2 h 23 min)
2. then ``make views``, ``make views-check``, ``make bist-final`` and
   ``make bist-final-fault`` in the same checkout, in the same shell
   command, from 18:37:44 to 18:43:08, each with exit 0 (``make views`` 44 s,
   ``make views-check`` 253 s, ``make bist-final`` 16 s, ``make
   bist-final-fault`` 11 s)

The power targets are part of ``make signoff`` (its last two steps). The
layout steps ran at their defaults of 8 threads a level.

Earlier attempts
----------------

Two earlier runs of the same command did not reach a verdict at the top:

* At commit 0ad4bf0, started 15:00, stopped after ten minutes by hand, so
  that the idle power row, met by then (runs/power-3.rst), left the pending
  list first (commit 9c0e033).
* At commit 9c0e033, started 15:09. The partition gave SIGNOFF PASS with the
  figures below. During the top's sign-off, three workload simulations
  (about 6.5 GB each) and the partition's ``--release`` run had been started
  by hand beside it to save time, the machine ran out of memory, and the
  kernel killed the timer of the routing check::

      ERROR routing      5 of 6 items passed, 903 s
              error rules: openroad exited with -9: ...; see build/signoff/rast_top/routing/tile17.log

  The run was stopped. Commit f5d61c0 then let ``make signoff`` run the
  three workload simulations side by side itself, once every other step
  has ended. Beside the release run only the partition's ``--release`` run
  ran, at 4 cores, started by hand once the partition's sign-off in
  ``make signoff`` had passed (16:56).

The layouts of both levels built at 9c0e033 were bit-identical to those of
the build of runs/top-signoff-3.rst (equal DEF checksums).

Verdicts
--------

::

    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: macros; not applicable: lock, frozen, antenna, rebuilt, faults

The lock comparison is not applicable in a checkout outside the project's
shared folders; ``signoff lock`` passed in the working checkout on the same
locked limits.

========================================= ============= =============
step of ``make signoff``                  ended         minutes
========================================= ============= =============
partition to GDS and views                16:26:40      12
partition sign-off                        16:50:56      24
top to GDS                                16:55:56      5
top sign-off                              17:58:35      63
project checks, flat timing               18:01:20      3
workload power, three side by side        18:37:44      36
========================================= ============= =============

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed on commit 404077d,
whose files differ from the release commit in records and documents only
(started 18:45, ended 19:06 with ``ci: every step passed``). It includes the
SLVT check's bad case.

Pending rows as they stand
--------------------------

``signoff/pending`` at the release commit holds one row::

    rast_top:macros        tool: the overlap check compares bounding boxes and reports each lane u_lane_N inside u_part_N's rectangle (8 overlaps), though every lane sits in its partition's notch, which the abstract leaves open (obstructions over the L only); the project's check (make top-check-lanes) finds all 8 lanes clear of the L's 213 obstructions (runs/top-signoff-3.rst)

The project's lane check, which stands in for it, is a step of
``make signoff`` and passed (below). Because a row is pending at the top,
``signoff run --release`` was run on the partition only, where nothing is
pending: ``signoff run signoff/rast_part.toml --release -j 4 --out
build/signoff/rast_part_release`` in the release checkout, started 16:56 and
ended 18:07, gave::

    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off summaries
------------------

Partition, with its figures::

    PASS  drc          3 of 3 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1402 s
    PASS  record       15 of 15 items passed, 0 s

    slack  setup/func/SS         0.027995 ns, cov_ready to u_stream_out.skid[0][38]$_DFFE_PP_/D
    slack  output_setup/func/SS  0.067287 ns, u_stream_out.cov_valid$_SDFFE_PP0P_/QN to cov_valid
    slack  hold/func/FF          0.009233 ns, u_tester.b_times[1][1][1]$_SDFF_PP0_/QN to u_tester.b_times[1][2][1]$_SDFF_PP0_/SI
    slack  setup/shift/SS        4.15 ns
    ir     drop/VDD 0.14971 % (at most 0.4), drop/VSS 0.13514 %
    mutants  all 96.667 % (29 of 30), control 90 % (18 of 20)
    coverage lines 100 % (607 of 607), branches 100 % (227 of 227)

Top::

    OPEN  macros       10 of 11 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  lvs          7 of 7 items passed, 1375 s
    PASS  drc          3 of 3 items passed, 3756 s
    PASS  levels       1 of 1 items passed, 0 s

    slack  setup/func/SS         0.007701 ns, u_tri_asm.out_y[1]$_DFFE_PP_/QN to u_binner.y_min_c[9]$_DFFE_PP_/D
    slack  output_setup/func/SS  0.12448 ns, u_wake.gate_open$_SDFF_PP1_/QN to vtx_ready
    slack  hold/func/FF          0.009164 ns, u_die_table.staging_table[327]$_DFFE_PP_/QN to u_die_table.staging_table[419]$_DFFE_PP_/SI
    slack  setup/shift/SS        3.0111 ns
    ir     drop/VDD 1.6856 % (at most 2), 11.8 mV at clkbuf_3_0__f_clk_logic_4; drop/VSS 1.7024 %
    mutants  all 90 % (27 of 30), control 100 % (20 of 20)
    coverage lines 99.84 % (1250 of 1252), branches 99.808 % (520 of 521); not rtl/top/bist_ctl.sv:125-126

Figures of both runs, as the README's table gives them:

================================ ================================ ================================
figure                           rast_part                        rast_top
================================ ================================ ================================
setup, SS (func)                 +28.0 ps                         +7.7 ps
hold, FF (func and shift)        +9.2 ps                          +9.2 ps
fill rate, bench full_load       0.9923 blocks a cycle            0.9923 blocks a cycle
outline (goal)                   18,704 um2 (at most 18,704)      178,720 um2 (at most 178,800)
static drop, VDD / VSS           0.15% / 0.14% (at most 0.4%)     1.69% / 1.70% (at most 2%)
full-load power, TT              18.11 mW                         150.4 mW with the partitions
synthesized cells                23,884                           26,478
placed cells                     27,468                           33,895 and 16 macros
mutants, all / control           96.7% / 90.0%                    90.0% / 100%
coverage, lines / branches       100% / 100%                      99.8% / 99.8%
================================ ================================ ================================

The DRC deck ran on 40 of the partition's 198 windows and on 373 of the
top's 1,862, as sign-off draws them; markers in the rules that stock blocks
break too are not judged. Drop and power rest on the specification's SRAM
figures and are estimates.

Three mutants survive at the top, all in test-mode or reset logic::

    survivor 8 (all): rtl/top/spine.sv:53: u_spine.stage_clk_en[12] stuck at 0 in 'if (!rst_n) begin'
    survivor 22 (all): rtl/common/clk_gate.sv:10: u_part_4.u_root_gate.test_enable stuck at 0 at pin SE
    survivor 25 (all): rtl/common/rst_sync.sv:21: u_core_reset.arst_n stuck at 1 in 'test_mode ? arst_n : stages[1]'

and three at the partition (``u_tester.t1_col_offset`` reset value stuck and
inverted, and ``u_cov_buf.flush`` stuck at 0 in ``u_list_ctl``). No better
test for them was written in this release.

The project's checks
--------------------

Each a step of ``make signoff``, on the final netlists and layouts:

=================================== ==================================================
check                               result
=================================== ==================================================
partition scan flush                SCAN TRACE PASS, 4,604 shift cycles
lanes in their notches              8 of 8 lanes in their notches
wells of the merged GDS             8,397 n-well islands, 0 without a tap (3,309 in the
                                    top, 636 in each partition)
top scan flush                      SCAN TRACE PASS, 14,012 shift cycles
four-state reset check              RESET XCHECK PASS
SLVT share                          partition 13.2% of 27,468 cells, top 9.4% of
                                    33,895, at most 32%
flat timing                         SS setup +2.00 ps through the views and flat;
                                    FF hold +2.42 ps through the views, +8.86 ps flat
workload power targets              power targets: 4 of 4 met (below)
=================================== ==================================================

After ``make signoff``, the floorplan check was run by hand on the routed
partition (``python3 scripts/check_floorplan.py --def
build/part/final/rast_part.def --stage routed``): 18 passed, 0 failed, with
54.3% of the L used (allowed 52.0 to 56.0% when routed), 4,596 scan flops on
two chains of 2,298, and SLVT at 13.2%.

Flat timing reads both netlists with the flow's parasitics, not sign-off's
extraction, so its slack differs from sign-off's. Its worst setup paths
across a partition boundary keep +72.5 ps, and its worst hold paths there
+23.9 ps (flat, a scan input inside partition 7).

Hand-off views, read back
-------------------------

``make views`` wrote, for each level under ``build/part/views`` and
``build/top/views``: the final GDS, the abstract LEF, SS, TT and FF Liberty
(each corner in a session of its own), the final netlist, the flow's SPEF
and the func and shift SDCs. ``make views-check`` read them back::

    rast_part LEF and SS Liberty          layout tool    187 LEF pins, 187 Liberty pins, 187 ports in rast_part.v
    ser_lane LEF and SS Liberty           layout tool    72 LEF pins, 72 Liberty pins, 72 ports in ser_lane.sv
    top netlist with SS views             layout tool    linked rast_top with 276 masters and 33911 instances
    rast_top LEF and SS Liberty           layout tool    205 LEF pins, 205 Liberty pins, 205 ports in rast_top.v
    rast_part netlist, SPEF, func SDC     static timing  spef unannotated drivers 0, drivers without load 12, setup slack 20.3, hold slack 23.7
    rast_part netlist, SPEF, shift SDC    static timing  ..., setup slack 4792.8, hold slack 98.0, 5493 unconstrained endpoints (behind clock gates held open)
    rast_top netlist, SPEF, func SDC      static timing  ..., setup slack 4.1, hold slack 22.8, 16 output ports missing set_output_delay (analog ports), 16 unconstrained endpoints (analog ports)
    rast_top netlist, SPEF, shift SDC     static timing  ..., setup slack 2954.1, hold slack -153.5, ..., 15776 unconstrained endpoints (behind clock gates held open)
    rast_part GDS                         KLayout        323 cells, 37 layers, box 0.000 0.000 106.272 176.000 um
    rast_top GDS                          KLayout        394 cells, 49 layers, box 0.000 -0.023 480.688 371.813 um
    rast_top GDS against its LEF          KLayout        LEF 480.688 x 371.8 um, shapes reach 23 nm outside it
    both netlists                         simulator      1273 clk and 112 pclk cycles checked, 4 of them first cycles after a release, 26 APB reads, 0 unknown values
    VIEWS CHECK PASS

(TT and FF rows as for SS; ``...`` shortens repeated fields.) The read-back
records slack and does not judge it. The top's shift-mode hold of
-153.5 ps is ``vtx_valid`` to ``u_wake.vertex_wake``, whose port budget
the standalone timer references to an early wake-tap register, not to the
mean arrival that sign-off uses; sign-off passes the shift mode (the
Cerussite-RAST design specification, section "Open points").

Two gaps against the hand-off list: the views carry the flow's SPEF of each
level, not the per-corner SPEF of sign-off's extraction (which stays under
``build/signoff/NAME/parasitics``), and the top's GDS reaches 23 nm below
its LEF outline.

MBIST on the final netlists
---------------------------

``make bist-final`` starts MBIST over APB on the final top netlist with
the final partition netlists, tests all 32 SRAMs and reads the status back
over APB::

    MBIST started at 198.5 ns, last read as running at 2518.5 ns, BIST_DONE read at 2578.5 ns, STATUS 0000ff08
    BIST_FAIL 0, BIST_FAIL_PART 00 as expected
    MBIST PASS

``make bist-final-fault`` plants a stuck bit from
``tests/cases/bist/stuck_cell.txt`` in one SRAM model::

    stuck cell: partition 5, list1, word 171, bit 92 at 0
    MBIST started at 198.5 ns, last read as running at 2518.5 ns, BIST_DONE read at 2578.5 ns, STATUS 0020ff18
    BIST_FAIL 1, BIST_FAIL_PART 20 as expected
    MBIST PASS

The bench writes the stuck bit into the model's array directly and checks
the failing partition, not which of its four SRAMs failed.

Workload power
--------------

The last two steps of ``make signoff``, in four states, on the final
netlists and extracted parasitics, at TT. The three simulations ran side
by side (full_load 1,624 s, partial_load 389 s, idle 187 s, each ended with
``BENCH PASS``)::

    level  run              sequential combinational         clock         cells          sram         total  (mW, TT)
    part   full_load            18.048         7.371        21.490        46.910        15.785        62.694
    part   partial_load          5.166         3.226         5.262        13.654         8.169        21.823
    part   idle                  0.065         0.415         0.063         0.543         6.400         6.944
    top    full_load             1.300         0.221         3.829         5.350         0.000         5.350
    top    partial_load          0.835         0.258         2.814         3.907         0.000         3.907
    top    idle                  0.042         0.017         0.610         0.668         0.000         0.668
    chip   full_load            19.348         7.592        25.320        52.260        15.785        68.045
    chip   partial_load          6.001         3.483         8.077        17.561         8.169        25.730
    chip   idle                  0.106         0.432         0.673         1.212         6.400         7.612
    estimates: typical-only SRAM figures
    part idle cells / full_load cells               1.2%  limit 15%  PASS
    top idle cells / full_load cells               12.5%  limit 15%  PASS
    chip idle cells / full_load cells               2.3%  limit 15%  PASS
    part partial_load total / full_load total      34.8%  (recorded, not judged)
    top partial_load total / full_load total       73.0%  (recorded, not judged)
    chip partial_load total / full_load total      37.8%  limit 42%  PASS
    power targets: 4 of 4 met

*part* is the sum of the eight partitions and *chip* the whole design. The
figures equal those of runs/power-3.rst, which has their breakdown.

What was not run
----------------

* ``signoff run --release`` at the top, since a row is pending there.
* No better tests were written for the six surviving mutants above.
* No capture mode is timed (the Cerussite-RAST design specification,
  section "Open points").
* Power and drop rest on the specification's SRAM figures, and every SRAM
  path at SS and FF on the kit's typical-only SRAM Liberty: these figures
  are estimates.
* The lane is a black box with the project's views and model; nothing here
  checks a real lane against them.
