Top sign-off figures of the final layout
========================================

The fixes of runs/top-signoff-2.rst changed the top's layout, so its main
figures moved by more than the 2% that sign-off's record check allows
against ``runs/signoff.csv``. This run renewed them before the release run.

Both levels were built from a clean checkout of commit c8e8bd4 with
``make part-final part-views top-final`` at 8 layout threads, in 15
minutes. The top's sign-off then ran in two parts with ``--record`` and
``--only``, so that DRC, the longest check, was left to the release run:

1. every check that the layout or the netlist decides except DRC
   (``signoff run signoff/rast_top.toml --record --only
   size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,bench,gatesim``,
   19 minutes)
2. the partition's whole sign-off (SIGNOFF PASS, 28 passed, the figures of
   runs/part-signoff-3.rst), then the checks that give recorded figures
   again (``--record --only
   size,placement,routing,slack,constrained,exceptions,power,bench``,
   15 minutes)

The second part was needed because the top counts each partition with the
power of the partition's own sign-off run. With that run missing in the
first part, the top's power came out at 5.49 mW, its own cells only, and
the drop at 0.82%. Those two figures were not recorded.

From the first part::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  bench        16 of 16 items passed, 352 s
    OPEN  macros       10 of 11 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 523 s
    PASS  crossings    12 of 12 items passed, 526 s
    PASS  slack        45 of 45 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 773 s
    PASS  clocks       16 of 16 items passed, 825 s
    PASS  routing      6 of 6 items passed, 1028 s
    PASS  gatesim      24 of 24 items passed, 1113 s
    SIGNOFF PARTIAL rast_top (not signed off): 21 passed; open: macros; not applicable: antenna, record; not run: lock, design, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults

    slack  setup/func/SS   0.007701 ns, u_tri_asm.out_y[1]$_DFFE_PP_/QN to u_binner.y_min_c[9]$_DFFE_PP_/D
    slack  setup/func/FF   0.21809 ns, u_wake.vertex_wake$_DFF_P_/QN to u_wake.enable_fall$_SDFF_NP1_/D
    slack  hold/func/FF    0.009164 ns, u_die_table.staging_table[327]$_DFFE_PP_/QN to u_die_table.staging_table[419]$_DFFE_PP_/SI
    slack  setup/shift/SS  3.0111 ns, apb_paddr[4] to u_apb_regs.prdata[10]$_SDFF_PP0_/D
    clocks port_skew/func/SS/clk   0.0053481 ns (at most 0.0444); 0 of 113 port registers over
    clocks slew/func/TT    24.975 ps (at most 60)
    size   cells   26453 cells (at most 51000), buffers and ties aside

From the second part, after the partition's run::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  slack        45 of 45 items passed, 182 s
    PASS  power        4 of 4 items passed, 406 s
    PASS  exceptions   3 of 3 items passed, 566 s
    PASS  constrained  19 of 19 items passed, 567 s
    PASS  routing      6 of 6 items passed, 884 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL rast_top (not signed off): 8 passed; not applicable: record; not run: ...

    power  total   150.4 mW on the run test=full_load, mode func, corner TT

Of the 150.4 mW, 144.9 mW is the eight partitions at their own run's
figure and 5.49 mW the top's own cells (4.00 mW of it clock). Both rest on
the SRAM power of the specification and are estimates. The figures were
committed in ``runs/signoff.csv`` with commit 0ad4bf0.

The tool row
------------

The macro check was tried again with sign-off 1.6d. It still compares
bounding boxes and reports the eight lanes inside their partitions'
rectangles::

    fail overlap: 8 overlaps: u_lane_0 and u_part_0 at (27.6, 191.808), u_lane_1 and u_part_1 at (141.888, 191.808), ...

Each lane stands in its partition's notch, which the partition abstract
leaves open, and the project's lane check (``make top-check-lanes``) finds
all eight clear of the L's obstructions. The row ``rast_top:macros`` stays
on the pending list as a tool row.

Figures
-------

=============================== ===========================================
figure                          this run
=============================== ===========================================
setup, SS, func                 +7.7 ps (``u_tri_asm.out_y`` to ``u_binner``)
hold, FF, func and shift        +9.2 ps (scan path in ``u_die_table``)
setup, SS, shift                +3.01 ns
clock slew, TT                  25.0 ps
port skew, clk, func, SS        5.3 ps (at most 44.4 ps)
synthesized cells               26,478 (26,453 without buffers and ties)
placed cells                    33,895, 16 macros
wire length                     291,658 um
timed endpoints                 38,124, 9,886 under the 16 exceptions
full-load power, TT             150.4 mW (estimate), top cells 5.49 mW
=============================== ===========================================
