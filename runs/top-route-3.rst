Top layout with the rows inset from the die edge
================================================

The rows of the top ran to the die's bottom and top edges, so the kit's
cells and the grid's via stacks on the edge rails put 38,288 shapes up to
23 nm outside the outline (runs/top-gds-1.rst). The core now starts two rows
above the bottom edge and ends two rows under the top edge
(``CORE_EDGE = 0.54``), and the M6 straps keep their place on the die. Four
rows go, with 64 taps, 1,676 decaps, 10 fillers and three logic cells, and
the whole layout is new from the placement on. The release 1.0 layout had
+7.7 ps of setup at SS, so the new placement had to be closed again. Every
attempt ran ``make top-final`` at 8 threads from the floorplan, in a scratch
copy of the checkout.

Attempts
--------

========================== ===================== ======================== =========================
change                     global route gate     route and ECO            sign-off (slack groups)
========================== ===================== ======================== =========================
inset core alone           4 markers, -22.8 ps   only with the gate eased  setup -13.5 ps at SS
+ useful skew, binner      3 markers, -57.7 ps   not started               not run
+ busy register, vertex    2 markers, +10.8 ps   0 and 0 rule markers      setup +24.3 ps, hold +8.6 ps
========================== ===================== ======================== =========================

The gate before detailed routing allows 3 overflow markers and 20 ps of
setup miss (flow/top/config.mk) and was not changed. The first attempt
passed it only with the limits eased on the command line, as a trial, and
its sign-off failed setup at SS on 33 ends::

    fail setup/func/SS: -0.013533 ns (at least 0), u_tri_asm.out_y[1]$_DFFE_PP_/QN to u_binner.y_min_c[26]$_DFFE_PP_/D; 33 of 19003 endpoints miss

That path is the top's longest in release 1.0 too (+7.7 ps there). It has
about 0.82 ns of logic, and its capture clock, behind another clock gate,
arrived 99 ps before its launch clock (85 ps in release 1.0), while every
path out of ``y_min_c`` keeps over 290 ps. The clock tree step now puts
two delay stages ahead of the clock pins of the two gates of that bank
(flow/top/cts.tcl, "Useful skew into the binner's bounds").

That cured the binner, but the gate then read -57.7 ps on
``core_busy_wake``. The register gathers the core's busy terms and was
clocked on the early wake tap (193 ps), while its inputs come from logic
tap registers at 580 to 650 ps, and its OR tree runs from the left margin
into the spine and back through long repeater chains. Release 1.0 placed
that tree differently and it fit. ``core_busy_wake`` now joins
``vertex_wake`` on the vertex tap (350 ps), which gives its inputs about
150 ps more. It still reaches the falling stage within the half cycle, as
``vertex_wake`` does, and sign-off times that path.

With both changes the gate passes with 2 markers of one track and +10.8 ps,
detailed routing and the ECO end with no rule marker, and sign-off passes
slack, electrical, clocks, crossings, sdc and constrained with +24.3 ps of
setup at SS (the binner path) and +8.6 ps of hold at FF. The same build in
the checkout gave the same gate figures, and the whole sign-off of that
layout is in runs/release-1.1.rst.

The final GDS has no shape outside the die (box 0, 0 to 480.688,
371.8 um), and the GDS step of ``make views-check`` reads no kit or via cell
defined twice.
