Top hand-off Liberty against sign-off
=====================================

Each level's hand-off Liberty is written by the router from the final
database, sign-off's SPEF of the corner and the committed functional
constraints without their ``set_driving_cell`` line, in one session a
corner. The session prints its worst slack before it writes the model. At
FF the top's session printed -8.36 ps of hold on the set in
``build/top/handoff``, where the standalone timer read +9.164 ps from the
delivered netlist, SPEF, Liberty and SDC (runs/views-1.rst). Note that
``build/top/handoff`` in the working build folder belongs to the top layout
before the inset rows (its netlist differs from
``build/signoff/rast_top/layout/final.v``). The release 1.1 build's own
session printed -10.87 ps on the same path. Both were traced on 2026-12-22,
in sessions of two threads, with scratch scripts and logs in ``build/h4``.
Nothing in the tree was changed.

The path
--------

Both figures are the hold check of the output port ``vtx_ready`` against
its port budget. The path passes no partition, so no arc of the partition's
Liberty is on it:

============ ============================================= =============================================
             Set in ``build/top/handoff`` (-8.36 ps)        Release 1.1 layout (-10.87 ps)
============ ============================================= =============================================
Start        ``u_wake.gate_open$_SDFF_PP1_``, clk rising,   the same, clock at 98.323 ps
             clock at its CLK pin 98.631 ps
End          output ``vtx_ready``, clk,                     the same, ``-min 0`` against
             ``-min 0`` against                             ``u_spine.stage_data[380]$_DFFE_PP_/CLK``
             ``u_spine.stage_data[123]$_DFFE_PP_/CLK``
Data arrival 367.624 ps (through seven hold buffers)        368.387 ps
Required     369.606 + 8 - 1.627 = 375.979 ps               372.873 + 8 - 1.619 = 379.255 ps
Slack        -8.355 ps                                      -10.867 ps
============ ============================================= =============================================

The required time is the reference register's late clock arrival plus the
8 ps hold uncertainty, less clock reconvergence pessimism::

     369.606  369.606   clock network delay (propagated)
       8.000  377.606   clock uncertainty
      -1.627  375.979   clock reconvergence pessimism
              375.979 ^ u_spine.stage_data[123]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.000  375.979   output external delay
              375.979   data required time
              -8.355   slack (VIOLATED)

Cause
-----

The committed SDC counts the port budgets from the mean clock arrival, so
each ``set_output_delay`` gets a ``-reference_pin`` to the register nearest
the mean. The router times a ``-min`` output delay against that register's
late arrival and takes off the common clock path's pessimism. Sign-off's
timer takes its early arrival. At FF the two arrivals of these registers are
48 ps apart (321.69 and 369.61 ps at ``u_spine.stage_data[123]``, 324.43 and
372.87 ps at ``u_spine.stage_data[380]``), which turns a hold of +36 ps into
-8 to -11 ps. The router reading sign-off's own applied constraints
(``build/signoff/rast_top/timing/func/FF/effective.sdc``, reference
``u_binner.queue_entry[4][44]$_DFFE_PP_/CLK``) on the same netlist, SPEF
and Liberty shows it plainly. It reports -11.473 ps, required 378.687 + 8 -
2.830 ps, where sign-off reports ``output hold ... 0.036248 vtx_ready`` with
328.003 + 8 ps.

The standalone timer's +9.2 ps did not come from the same constraints. It
read the delivered SDC, which holds the budgets as numbers taken from
sign-off's reference (early 328.003 ps for ``-min``, late 378.644 ps for
``-max`` at FF). With the delivered SDC the router agrees with sign-off.
Worst hold at FF, ``vtx_ready`` hold and the reference in ps:

=================== ====================================== =========== ============
Layout              Session and constraints                Worst hold  ``vtx_ready``
=================== ====================================== =========== ============
earlier top layout  router, committed SDC, no driver        -8.355      -8.355
                    (the Liberty session)
earlier top layout  router, delivered FF SDC, no driver     +9.20       +34.008
earlier top layout  timer, committed SDC, no driver         +9.165      +38.239
earlier top layout  timer, delivered FF SDC (views-check)   +9.165      +37.898
release 1.1         router, committed SDC, no driver        -10.867     -10.867
                    (the Liberty session)
release 1.1         router, committed SDC as it is          -10.864     -10.864
release 1.1         router, sign-off's applied constraints  -11.473     -11.473
release 1.1         router, delivered FF SDC                +8.62       +36.381
release 1.1         router, delivered FF SDC, no driver     +8.62       +32.384
release 1.1         timer, committed SDC, no driver         +8.628      +36.064
release 1.1         timer, delivered FF SDC (views-check)   +8.628      +36.248
release 1.1         sign-off run ``rast_top``               +8.628      +36.248
=================== ====================================== =========== ============

The worst hold of every reading that agrees with sign-off is a scan path
inside the top (``u_die_table.staging_table[619]``, +8.628 ps). The
figure of +0.4 ps "through the views" in the release record's flat timing
is the same port check, read by the router with the committed SDC.

The Liberty is right
--------------------

No port budget enters the model. The router wrote the top's FF Liberty of
the release layout twice, once from the committed SDC as the hand-off rule
does (printing -10.87 ps) and once from the delivered FF SDC without its
driving cell (printing +8.62 ps). Both files are the same byte for byte,
and both equal the release's delivered ``rast_top_ff.lib``. On the earlier
set the two writes also match each other. They differ from
``build/top/handoff/rast_top_ff.lib`` only in the supply pins, since that
layout's database no longer exists and its netlist was read instead.

Two faults are common where timing views are written: a fast view that takes
the slow clock-to-output when several corners share a session, and a model
that counts the clock port's driving cell into every arc. Neither applies
to the partition's views that the top was laid out with
(``build/part/views``) or to the hand-off Liberty of either level:

* Every view is written in a session of its own corner. The logs of the
  partition's layout views, of both levels' hand-off views and of the
  release build's read only that corner's kit files and SPEF. The FF view's
  clock-to-output is about half the SS one (``busy``, 287.6 ps against
  578.2 ps at the tables' first point). A session with SS and FF loaded
  refuses to write a model without a named corner, and with the FF corner
  named writes the same arcs within 0.01 ps, apart from the clock's minimum
  period, which takes the SS figure (325.294 ps off).
* Both views SDCs hold no ``set_driving_cell``, and the sign-off helper
  that they source sets none. A partition view written from the committed
  SDC with its driving cell is the same file, byte for byte, at SS, TT and
  FF on the layout's SPEF and at FF on sign-off's. This router does not
  count the driver into the model at all.

Models written in ``build/h4/models``, compared with the delivered files:

==================================================== =====================================
Model                                                Against the delivered view
==================================================== =====================================
partition SS, TT, FF, layout views rule              ``build/part/views``: identical
partition FF, hand-off rule                          ``build/part/handoff``: identical
partition FF, from the delivered FF SDC, no driver   identical
partition SS, TT, FF, with ``set_driving_cell``      identical
partition FF, SS and FF in one session               arcs within 0.01 ps, min period 325 ps
top FF, hand-off rule, release layout                release ``rast_top_ff.lib``: identical
top FF, from the delivered FF SDC, no driver         identical
==================================================== =====================================

A driver counted into the arcs would show as hold at the partition's pins
that reads better through the views than flat. The top was timed at FF in
the functional mode in the standalone timer, with the delivered FF SDC and
sign-off's SPEF of both levels, once with the partition's hand-off Liberty
and once flat with its netlist in all eight copies. Both reads give +8.628
ps, and the flat one finds the partition's own +9.233 ps inside each copy.
The worst hold through each partition pin was taken from the pin in the
view and from the pins on its inner side flat. Of the 1,448 pins with a
hold path (the clock and the 40 tied pins left out), the view reads better
than flat by 0.5 ps or more on 18 and by 2.64 ps at most
(``u_part_7/clk_en``, 134.898 against 132.258 ps). The router gives the
same picture on the boundary's worst ends. In ps:

================================== ================ =============================================
Partition pin                      Through the view Flat (end inside the copy)
================================== ================ =============================================
``u_part_1/stat_active`` (output)  36.518           36.533 (``u_spine.return_stage[1][1][3]``)
``u_part_3/scan_in[1]``            37.599           37.623 (``u_tri_in.entry[10][14]``)
``u_part_7/scan_in[1]``            38.021           38.027 (``u_tri_in.entry[10][14]``)
``u_part_7/scan_in[0]``            38.543           38.241 (``u_tri_setup.s2_cross[2][7]``)
``u_part_4/scan_in[0]``            38.879           38.330 (``u_tri_setup.s2_cross[2][7]``)
``u_part_3/scan_in[0]``            41.583           41.591 (``u_tri_setup.s2_cross[2][7]``)
``u_part_0/scan_in[0]``            52.424           50.967 (``u_tri_setup.s2_cross[2][7]``)
worst of the design                8.628            8.628
================================== ================ =============================================

Read by the router with the committed SDC instead, the flat session moves
the port budgets, because its mean arrival counts the partitions' registers
as well. The same input port paths then read about 14 ps less flat than
through the view (``u_part_3/u_tri_in.entry[10][14]`` 23.61 ps flat,
37.58 ps with the delivered SDC). That is why the release record's flat
timing shows such a gap, not the partition view.

The partition's session
-----------------------

The partition's FF Liberty session printed +1.94 ps of hold against
sign-off's +9.233 ps. That is the input path from ``scan_in[0]`` to
``u_tri_setup.s2_cross[2][7]$_SDFFE_PP0P_/SI``. The views SDC has no
driver on ``scan_in[0]``, so the input loses the driver's 5.0 ps and
reaches the first hold buffer with a sharp edge (3.9 ps faster there). With
the committed SDC as it is, the same path reads +9.771 ps, the session
prints +9.252 ps on sign-off's worst path, and it writes the same file.

What a fix would be
-------------------

The delivered Liberty needs no change, and none was made. What misleads is
the slack that the hand-off Liberty rules of both levels print into make's
output, which is not a read-back. Those rules could read their corner's
delivered SDC without its driving cell in place of the layout's views SDC.
The Liberty is the same byte for byte, and the top's session would then
print +8.62 ps at FF. The partition's would still print less than sign-off
(+6.66 ps) because of the missing input driver. The simpler way is to stop
printing slack there and leave the comparison to ``make views-check``. The
rules of the layout's views stay as they are.

Not run or open
---------------

* The hand-off Liberty rules still print the misleading slack. They were
  not changed here.
* ``build/top/handoff`` in the working build folder still holds the set of
  the earlier top layout. ``make views`` would write the release layout's
  set there. It was not run.
* The router's reading of output budgets against the reference's late
  arrival also applies to the top's layout flow, which reads the committed
  SDC. Its effect on the output ports' hold repair was not looked at.
* Which of the two readings is right physically is not settled here.
  Sign-off's is the one that the project is judged by.
* The comparison through the views and flat covers hold at FF in the
  functional mode, not setup at SS or the shift mode. The 40 tied partition
  pins have no path in either read.
