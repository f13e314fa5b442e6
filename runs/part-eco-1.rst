Partition ECO: per-SRAM MBIST fail flags
========================================

The partition's part of the functional ECO (specification, section
"Functional ECO") runs on release 1.1's routed, filled partition, after the
base check (runs/eco-base-1.rst). The script is eco/part.tcl, and
``make eco-part`` runs it and then the flow's report and GDS steps on its
database. Everything here was run on 2026-12-22 at 8 threads.

The patch
---------

Synthesis had merged the four SRAMs' read checks into the one mismatch tree
of ``u_mbist.bist_fail``. eco/part_nodes.py walks that tree in the base
netlist and finds, for each SRAM, the nets whose leaves all belong to that
SRAM and which feed a gate that mixes SRAMs. It checks by evaluating the
cells' Liberty functions that those nets cover the SRAM's read bus once and
read 0 with every bit equal to ``check_value`` and 1 with one bit flipped.
The tree still held each SRAM's mismatch, in six nets::

    set mismatch_nets(list0) {_16342_ _16401_ _16404_}
    set mismatch_nets(list1) {_16400_}
    set mismatch_nets(cov0) {_07051_}
    set mismatch_nets(cov1) {_06942_}
    set control_net(keep) _15074_
    set control_net(check_valid) _16406_
    set control_net(check_cov) _07052_

So no compare logic had to be added. The patch is 22 cells: an OR3 for
list0's three nets, per SRAM an AND2 or AND3 with ``check_valid`` (and
``check_cov`` for the coverage SRAMs), an OA21 with the flag and the shared
reset-and-start term, the flag itself (an SDFH, named as the patched RTL's
register, ``u_mbist.bist_fail_sram[s]``), an inverter for its true value and
a BUFx4 at its pin. The flags hang on ``clknet_leaf_93``, the leaf of
``bist_fail``, and follow it on its scan chain, ahead of
``u_tri_setup.setup_e[44]``, which now shifts in from the last flag: the
chain grows by four. The four pins stand on free M5 tracks of the spine
edge, two tracks from the pins beside them: ``bist_fail_sram[0]`` left of
``bist_fail``, 1 between ``bist_fail`` and ``bist_done``, 2 right of
``bist_done`` and 3 right of ``bist_start``.

Each AND sits beside the gate that drives its mismatch net. The first try
put them beside the flags, and the longer stubs slowed
``u_mbist.bist_fail``'s own path to -32.4 ps in the ECO session (from
+20.0 ps), because ``_16400_`` went from 87 to 136 ps.

Place, route, repair
--------------------

Every start instance is locked, fill and decap cells are taken out in three
windows (277 cells, around the flags, the tap points and the pins) and the
new cells are legalized into them. The nets that gained a pin lose their
wires, and the incremental global route and detailed route join them. The
repair then runs with every start instance held (``dont_touch``), so it can
only size the new cells and buffer new and touched nets, at SS and FF with
the SDC's 27 and 8 ps. All nets on new cells are routed again from their
pins, and new fill closes the windows.

====================================== ============== ==============
ECO session (slow and fast corners)     before repair  after repair
====================================== ============== ==============
worst setup                             -124.17 ps     +19.91 ps
worst hold                              +9.13 ps       +9.15 ps
worst setup of the base, same session   +19.98 ps
====================================== ============== ==============

The worst setup before repair was the cov1 flag's path through the merged
tree and the long AND3 stub. The repair sized 11 new cells and added one
buffer. Detailed routing left no rule marker.

Two faults of the first full sign-off run were fixed on the way. Four
outputs had no output delay (``constrained`` failed): eco/rast_part_func.sdc
and eco/rast_part_shift.sdc give ``bist_fail_sram[*]`` the budget of
``bist_fail``, read after the base SDCs by the ECO's sign-off configuration,
views and ECO session. And 11 nets had partial parasitics: the new flags
were named without the escapes that the base's register names carry, so
the extracted SPEF and the netlist disagreed on the nets at their pins.

Sign-off
--------

``signoff run signoff/eco/rast_part.toml --out build/signoff/eco_rast_part``:
SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels and faults not
applicable). The bench, coverage and mutants ran on the patched RTL with the
ECO's bench (eco/20-bench.patch). ``[frozen]``::

    PASS  frozen       5 of 5 items passed
            pass outline: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: pins: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 4 changes
    figures: cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

Fill cells are not counted by ``[frozen]``; the 277 that were taken out
came back as new fill.

============================== =============== ===============
figure                          release 1.1     ECO
============================== =============== ===============
setup slack, func SS            +28.0 ps        +28.8 ps
hold slack, func FF             +9.233 ps       +9.233 ps
setup slack, shift SS           +4.150 ns       +4.152 ns
synthesized cells               23,884          24,313
placed cells                    27,468          27,490
timed endpoints                 31,051          31,083
power (full load, TT)           18.11 mW        18.12 mW
static IR drop                  0.15 %          0.15 %
mutants                         96.7 %          96.7 %
============================== =============== ===============

The worst setup path moved from ``cov_ready`` into
``u_stream_out.skid[0][38]`` (+28.0 ps) to
``u_list_ctl.item_tri[50]`` into ``u_tri_setup.s1_cross_low[1][15]``
(+28.8 ps). The worst hold path is the base's
(``u_tester.b_times[1][1][1]`` into ``u_tester.b_times[1][2][1]``, +9.2 ps
at FF). The synthesized count is the patched RTL's own synthesis, which is
the reference of ``equiv``; the layout keeps the base's netlist and adds 22
cells.

The new paths, timed in a session of our own on the run's final database,
SPEF and constraints: the flags' D inputs meet setup at SS by +88.0 ps or
more and their outputs by +212.9 ps; at FF the worst hold among them is
+22.0 ps (the second flag's SI), and the chain's hop from the last flag
into ``u_tri_setup.setup_e[44]`` holds by +9.3 ps.

The picture (runs/rast_part_eco.png) is drawn from the ECO's DEF.

Not covered here
----------------

The scan chain's new length is traced by the shift simulation of the final
netlists, not by this run. The ECO's hand-off views, MBIST on the final
netlists and the flat timing with the top are in the top's record and the
release record.
