Unknown cov_valid on lane 2 in the four-state power runs
=========================================================

The four-state gate-level runs of ``partial_load`` and ``full_load`` in
"Workload power on the final layouts" reported ``cov_valid unknown after
reset`` on lane 2 and never finished. We traced the unknown to the top
netlist that those runs read, not to the design. In that netlist the tie
cell of ``u_part_2``'s ``part_id[2]`` sat on a net named ``scan_out[0]``,
apart from the port of that name. A Verilog netlist reads that name as the
port, so the tie and the last flop of scan chain 0 drive one net, and the
partition's strap is unknown whenever that flop holds 1 or is unknown.
The final netlists, written after the top's ECO renamed the net, are
clean, and both runs now pass in four states.

Reproduction
------------

A short run with the power runs' setup (the same cell models, SRAM models,
bench and netlists, in four states) stops after 1,500 ns, about 1,600
cycles, and reports the first unknown on each partition's ports after the
power-up reset. It is the new target ``power-watch-RUN`` in
``tools/power.mk``, with ``tb/unknown_watch.sv``::

    make -f tools/power.mk power-watch-partial_load POWER_THREADS=2 \
        POWER_BUILD=$PWD/build/h_xtrace/w_old \
        POWER_WATCH_NETLISTS="$PWD/build/power/final_4state/netlist/rast_top.v $PWD/build/power/final_4state/netlist/rast_part.v"

``build/power/final_4state`` holds the copy of the netlists that the
four-state attempts read. It was written from the top's layout before the
rename in ``flow/top/eco.tcl`` (commit 0592218). From the log::

    unknown part_id at 73.704 ns in unknown_watch.bench.dut.u_part_2.watch
    unknown stat_block at 986.568 ns in unknown_watch.bench.dut.u_part_2.watch
    unknown stat_active at 988.344 ns in unknown_watch.bench.dut.u_part_2.watch
    unknown cov_valid at 992.784 ns in unknown_watch.bench.dut.u_part_2.watch
    unknown tri_ready at 1059.384 ns in unknown_watch.bench.dut.u_part_2.watch
    unknown tri_valid at 1069.152 ns in unknown_watch.bench.dut.u_part_0.watch
    UNKNOWN WATCH FAIL: 4999 partition cycles with an unknown port

The whole ``partial_load`` run on the same netlists was stopped after 15
minutes with only the lane errors in its log, as in the earlier attempts.

Trace
-----

A probe generated from the partition netlist recorded, for every flop and
clock gate output of ``u_part_2``, when it was first unknown after the
release of ``rst_n``, and when a known output first became unknown. We ran
it on the old netlists and on a copy of them in which only the tie net was
renamed, each to 1,000 ns. At the release the two runs differ in two
signals only: ``part_id[2]`` and the strap register
``u_tri_setup.tile_part[2]``. Every partition's ``rst_n`` and every
register of ``u_part_2`` with a reset are known at the release in both.

========== ======================================================================
time (ns)  old netlist
========== ======================================================================
73.7       ``rst_n`` released. ``part_id[2]`` and ``tile_part[2]`` of ``u_part_2``
           are unknown.
781.4      The driver of ``scan_out[0]``, ``u_die_table.staging_table[490]``
           (the last flop of chain 0, in the staging copy, which has no reset)
           takes 1 at the first commit. The net stays unknown, since it is
           driven to 0 and to 1.
985.7      Partition 2 takes its first triangle. Stage 1 of setup subtracts
           ``64 * tile_part`` from the vertex columns, so the clip and the
           empty flag are unknown, and so are ``walking``, ``col`` and the edge
           values of the walker.
986.3      213 of the partition's clock gates are unknown, through enables
           taken from the walker.
987.5      Tester rows, write enable and mask, then ``dirty`` of ``cov_buf``.
992.8      ``beat_valid`` of ``cov_buf``, then ``cov_valid``, ``cov_last`` and
           ``cov_blank``.
1059.4     ``tri_ready`` and ``busy`` reach the binner, and from 1069 ns the
           other partitions' ``tri_valid`` and ``clk_en`` are unknown too.
========== ======================================================================

Once the unknowns spread through the binner the simulation crawls: a probe
run meant to stop at 20 us had not reached it after 15 minutes. In the
renamed copy no known register or clock gate output of ``u_part_2``
becomes unknown after 80 ns.

Verdict
-------

The unknown is not a design fault, nor the simulator's pessimism at a gated
clock. In the top's global-route DEF (the database before the ECO) the net
named ``scan_out[0]`` joins only the tie cell ``_46014_`` and ``u_part_2``
``part_id[2]``, while the port sits on net ``_08328_``. The two are joined
only in the written Verilog. Since commit 0592218 the ECO renames every
net that keeps a port's name while the port is on another net ("Top global
route closed" quotes its log line). The final top netlist has
``scan_out_0_tie``, and no port in it or in the partition netlist is also
driven by a cell.

The clock gates follow the data here. A second probe sampled every clock
gate output (319 at the top, 557 in each partition, 4,775 in all) in the
high phase of ``clk`` from the release on. On the old netlists every gate
was known at the release, and the first unknown one came 0.67 ns after the
walker state. On the final netlists none was unknown in 7,976 cycles of
``partial_load`` and 18,821 of ``full_load``.

The spine's partition reset plays no part. In four states its two stages
hold 0 from the second edge of the 40-cycle power-up reset, and every
partition's ``rst_n`` was known at the release. The fix in commit efea54d
concerns runs from a drawn start state, where those stages can hold 1 at
the first edges.

Results
-------

Whole runs are the bench's own, which passes only with ``BENCH PASS``.

================================== ================= ============================== ==================================
top netlist                        partition         watch, 1,500 ns                whole runs
================================== ================= ============================== ==================================
before the rename                  final             FAIL, ``u_part_2`` from 73.7   ``partial_load`` stopped at 15 min
before the rename, tie renamed     final             PASS                           ``partial_load``, ``full_load`` pass
final (after the ECO)              final             PASS in all three workloads    all three pass, 3.1 to 5.3 s each
synthesized from commit efea54d    final             PASS in ``partial_load``       all three pass, 5.9 to 42 s each
================================== ================= ============================== ==================================

The RTL bench in four states passes ``partial_load``, ``full_load``,
``idle`` and ``resets`` at commit efea54d, and ``partial_load`` and
``full_load`` at commit 3fd441d, before the spine change. The synthesized
top of commit efea54d has neither scan chains nor a layout.

The watch was seen to fail on a bad input. ``make power-watch-bad`` joins
the tie net of the final top netlist to the port again and must fail on
``part_id`` of ``u_part_2``. It did, with the same lines as above at
1,200 ns.

The runs above were made at 2 threads from an export of commit 1801b75
with the two new files, because the working copy held other, uncommitted
bench changes. Only the 15-minute run used the working copy's bench. The
final netlists are those of ``build/power/final/netlist``, equal to
sign-off's ``final.v`` of each level.

Not run and open
----------------

* The four-state runs wrote no activity, and the power figures of "Workload
  power on the final layouts" still come from the two-state runs.
* The top's placed and clock-tree DEFs still hold the net ``scan_out[0]``
  apart from its port (read from the DEFs, not simulated). A netlist written
  from them, such as the power runs' default ``POWER_TOP_DEF`` or the scan
  flush's default ``TOP_SCAN_DB``, would join them again. Renaming the net
  where the stitch in ``flow/top/scan.tcl`` takes the port off the tie would
  clear every database after it.
* The project's four-state reset check watches no strap and keeps the
  vertex link idle, so it could not have seen this unknown, which needs a
  triangle to reach the partition's outputs. The watch checks the partition
  ports only, not the top's own, and for 1,500 ns.
* The per-flop and clock gate probes were generated from the netlists for
  this trace and are not kept.
