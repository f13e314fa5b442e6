Top GDS: shapes past the die edge, and kit cells drawn twice
============================================================

Release 1.0 left two faults in the top's merged GDS. Its box starts 23 nm
below the die and ends 13 nm above it, and every kit cell and via cell that
the partition's GDS also defines holds each of its shapes twice. Both were
seen again on the rebuilt final stage (``build/top/final/rast_top.gds``,
written from the same routed database), and every figure below comes from
KLayout's Python module on that file and on copies under
``build/gds_work``.

What reaches past the die
-------------------------

The die is 480.688 x 371.8 um, and the core was the whole die, so the first
row sits on the bottom edge and the last row ends at 371.79 um, 10 nm under
the top edge. The GDS check (``scripts/views_gds.py --outline``) finds
38,288 shapes outside the die, all in the first and the last row::

    ERROR: gds rast_top_stock.gds: 38288 shapes of rast_top reach up to 23 nm outside its outline 0.000 0.000 480.688 371.800
    outside layer 50/0 cell VIA_VIA45_1_2_58_58 shapes 442 reach 23 nm at (2.4,-0.023;2.52,0.023) ...
    outside layer 50/0 cell rast_top shapes 442 reach 23 nm at (479.76,-0.023;479.88,371.543) ...
    outside layer 30/0 cell VIA_VIA34_1_2_58_52 shapes 442 reach 17 nm at (0.26,-0.017;0.34,0.017) ...
    outside layer 10/0 cell DECAPx10_ASAP7_75t_L shapes 750 reach 22 nm at (240.084,-0.022;241.272,0.022) ...
    outside layer 10/0 cell TAPCELL_ASAP7_75t_L shapes 42 reach 22 nm at (0,-0.022;0.108,0.022) ...
    outside layer 10/0 cell BUFx2_ASAP7_75t_R shapes 1 reach 22 nm at (25.056,-0.022;25.326,0.022)
    outside layer 19/0 cell VIA_via1_2_480654_18_1_13351_36_36 shapes 1 reach 9 nm at (0.018,-0.009;480.636,0.009)

There are three kinds of shape:

========================================================= ============== =========
shapes                                                    layers         past edge
========================================================= ============== =========
grid's via stacks on the edge rails, and the M5 straps    M3 to M5       23 nm
kit cells of the first and last row (gate cut)            10/0           22 nm
edge rails with their V1 array, and the M9 straps         M1, V1, M2, M9 9 nm
========================================================= ============== =========

The kit draws the gate cut of every cell 22 nm beyond its row, and the via
stacks put a 46 nm tall M5 landing on the 18 nm rail, so no rail or cell
may sit on the die edge. The first row holds 21 taps, decaps, fillers and
one buffer (``input40``, ``BUFx2_ASAP7_75t_R`` at x = 25.056 um), so the
finish stage can't simply clear it: the buffer and its rail must stay.

The fix is in the floorplan. The core now starts two rows (0.54 um) above
the die's bottom edge and ends 0.54 um under its top edge (``CORE_AREA`` in
the top's layout settings), as the partition's does. Two rows keep the
order of the VDD and VSS rails. The M6 straps are laid from the core's
bottom edge, so the grid script now sets their offset to keep them 0.513 um
above the die's edge as before.

We ran the floorplan stage (floorplan, taps, grid) with the fix in
``build/gds_work/fp``, streamed it with the stock merge and checked it. The
same stream of the release floorplan is the control:

================================ ======================== ========================
floorplan stage                  as released              with the fix
================================ ======================== ========================
rows                             1,377 (0 to 371.79 um)   1,373 (0.54 to 371.25 um)
GDS box (um)                     0 -0.023 480.688 371.813 0 0 480.688 371.800
shapes outside the die           19,301                   0
M1 and M2 rails                  1,378                    1,374
M5, M7, M8, M9 strap positions   446, 97, 28, 18          the same
M6 strap positions               174                      170 the same, 4 moved
================================ ======================== ========================

The vertical straps keep their places and end at the core, 0.5 um inside
the die. The grid laid its lowest M6 pair at 2.384 and 2.768 um (before
0.513 and 0.897 um) and its highest at 369.616 and 370.0 um (before
369.872 and 370.256 um).

The rows are made by the floorplan, so the fix shows only after a full
layout from the floorplan on. Placement, the scan stitching that follows
it, the clock tree, both routes and the ECO are all redone, so the top's
netlist and routing will change and its timing must be closed again. The
four rows taken out hold 64 taps, 1,676 decaps, 10 fillers and three logic
cells of the rebuilt layout (``input35``, ``input40`` and
``load_slew14076``). The finish stage alone could not take out the rows or
move their logic cells without a route change of its own. The full layout with the fix was
not run here.

One definition of each cell
---------------------------

The stock merge reads the top's DEF, then the kit's GDS files, then the
partition's GDS into one layout, and a cell read twice keeps the shapes of
both reads. The partition's GDS defines 305 kit cells (301 at release 1.0)
and 9 via cells that the top's DEF also makes, so each of them was drawn
twice. The copies are exact (each of the 314 cells holds each shape exactly
twice, and the XOR against one copy is empty on every layer).

The final stage now gives the merge a copy of the partition's GDS,
``build/top/final/rast_part_merge.gds``, written by
``scripts/gds_references.py`` between the flow's report step and its merge.
In the copy every kit cell and every via cell of the top's final DEF is an
empty structure, so the partition's instances refer to the one definition
that the merge already holds. A partition cell under a kit name that
differs from the kit stops the step. The partition's own cells, its
hierarchy and its other 6 via cells stay as drawn. We ran the stock merge
with such a copy on the rebuilt final DEF in ``build/gds_work/orfs``:

==================================== ================== ==================
merged top GDS                       stock merge        merge with the copy
==================================== ================== ==================
file size                            102,419,748 bytes  100,255,536 bytes
cells (structures)                   394 (391)          394 (391)
shapes in kit cells                  73,540             40,447
shapes in via cells                  21,151             21,119
shapes in all cells                  771,954            738,829
kit cells unlike the kit's GDS       305 of 357         0 of 357
partition cells unlike its GDS       9 of 18            0 of 18
shape of a kit cell held twice       in 305 cells       none
==================================== ================== ==================

Every cell other than the kit and via cells, ``rast_top`` and ``rast_part``
included, is the same in both files (shapes, labels and instances). The
flattened geometry is therefore unchanged, and so are the shapes that DRC
and LVS read.

Checks
------

The GDS step of ``make views-check`` reads both levels with
``--outline``, ``--kit`` and ``--block`` and fails with an ``ERROR`` line
when a shape of a level lies outside its LEF outline (any layer, labels
included, at any depth), when a structure is defined twice in the stream,
when a kit cell differs from the kit's GDS or a partition cell from the
partition's GDS (shape count per layer, XOR, labels, instances), or when a
cell of the design's own holds a shape twice. The kit itself draws a few
shapes twice in 70 of its cells, so kit and partition cells are held to
their own GDS instead of that last rule.

``make views-gds-bad`` plants each fault in a copy of the top's GDS and
needs the GDS step to fail on it with its own message, which the top's GDS
must not show. On the merge copy of the rebuilt top all three failed as
they must (47 s)::

    ERROR: gds .../outside.gds: 38289 shapes of rast_top reach up to 1023 nm outside its outline 0.000 0.000 480.688 371.800
    ERROR: gds .../shapes.gds: kit cell BUFx2_ASAP7_75t_R differs from .../asap7sc7p5t_28_R_220121a.gds: layer 1/0 2 shapes against 1, ...
    ERROR: gds .../structure.gds: structure BUFx2_ASAP7_75t_R is defined 2 times

The real faults failed the GDS step as well. On the stock merge it reports
the 38,288 shapes outside and 305 kit and 9 partition cells unlike their own
GDS. On the merge with the copy only the shapes outside remain, since the
layout itself is unchanged.

The full layout
---------------

The full top layout with the fix, and the timing closure that it needed,
are recorded in runs/top-route-3.rst. On its final GDS the GDS step reads
``outline rast_top 0.000 0.000 480.688 371.800, no shape outside``, 401
structures with none defined twice, and 367 kit and 18 partition cells equal
to their own GDS.

Not run here
------------

* The judge of ``make views-check`` (``scripts/check_views.py``) on the
  new GDS log. Its ``ERROR`` lines and exit status fail the GDS step there.
* The top's LEF abstract did not exist in this build, so the outline
  checks here read the DIEAREA of the final DEF, which is the same
  rectangle as the release abstract's size.
