Top ECO: BIST_FAIL_SRAM from the spine to APB
=============================================

The top's part of the functional ECO (specification, section "Functional
ECO") runs on release 1.1's routed top, after the base check
(runs/eco-base-1.rst) and after the partition's ECO, whose abstract gives
the partitions their four new pins (runs/part-eco-1.rst). The script is
eco/top.tcl; ``make eco-top`` runs it and then the flow's report and GDS
steps, with the patched partition's GDS merged as the base merges release
1.1's. Everything here was run on 2026-12-22 at 8 threads.

The patch
---------

The top's changes are written as one module (eco/top_patch.sv) whose inputs
are the base's register outputs, port signals and the old next-state nets
of the registers whose function changes. Synthesized alone at SS it is 463
cells, 176 of them flops: 80 return bits of the spine (a stage that loads
only when its word differs holds the same value as one that loads every
cycle, so these load every cycle), 32 capture flops in ``bist_ctl``, 32 in
``perf``'s hold copy and 32 ``pclk`` snapshot flops. Its outputs take over
the next-state pins of ``u_perf.snapshot_stale`` (the stale term) and of
``u_apb_regs.prdata[31:0]``, ``pslverr``, ``pready_q``, ``read_waiting``,
``read_refreshed`` and ``ctrl_issued`` (the read of 0x024 and the ID).

The script reads the base from its DEF with the patched partition's LEF,
finds every net the patch needs by query, creates the cells with the
patched RTL's register names and SDFH flops in place of synthesis's
DFFHQN, and wires:

* each new flop beside a base register of the same word or bank (its
  sibling), clocked from a BUFx4f on the branch that the sibling starts
  from, so no base leaf gains a flop (18 such taps);
* the hold and snapshot copies each behind a new clock gate with the enable
  and test enable of the gate in front of the base's copies, and a BUFx12f
  after it;
* each group of new flops into the ``clk`` or ``pclk`` chain after the
  chain flop nearest to it, with ``scan_en`` through a buffer of its own
  and the chain's old successor behind a buffer (seven segments);
* the logic at the mean of the pins it shares small nets with, then
  legalized with every start instance locked.

The signal wires stay on M2 to M5. In a first run on M2 to M7 the new
wires beside the clock trunks raised a trunk net's wire capacitance from
17.5 to 21.7 fF, which moved every core leaf by about 8 ps and turned the
router's reading of ``vtx_ready``'s hold budget from +2.3 to -5.8 ps. With
the trunks' layers left alone, the shift is 0.5 ps.

Repair
------

Two rounds of repair on routed and extracted wires follow the first route.
Only new cells may change, and only new nets and nets that gained or lost
a pin may be buffered; every start instance and every other net is held.

================================== ============== ============== ==============
ECO session (slow and fast)        before repair  round 1        round 2
================================== ============== ============== ==============
worst setup                        -2246.6 ps     +17.76 ps      +17.76 ps
worst hold                         -19.32 ps      +1.69 ps       +1.69 ps
base, same session                 +17.76 ps      +2.33 ps
================================== ============== ============== ==============

The worst setup before repair was the capture's select, one unbuffered net
to 32 multiplexers. The first round added 107 buffers for slew and length,
sized 44 new cells and added 71 hold buffers; the second added 6. After it
the worst setup and hold are the base's own paths (``u_tri_asm.out_y`` into
``u_binner.y_min_c[26]``; ``vtx_ready``'s budget, which this session reads
against the late clock, runs/views-2.rst). Detailed routing left no rule
marker.

A first whole sign-off run failed four checks, each fixed in the script
before the run below: 187,194 supply pins on no net (a database read from
DEF keeps no global connection rules, so the new cells and all new fill
were unpowered; grid and ir), 214 pins over the slew limit (the new flops'
SE pins on the base's scan enable nets; electrical), and 64 clock pins at
295 ps of slew (the new gates drove 32 flops each directly; clocks).

Sign-off
--------

``signoff run signoff/eco/rast_top.toml --out build/signoff/eco_rast_top``:
29 checks pass, ``macros`` is open on its tool row alone (the eight lanes
inside their partitions' bounding boxes, as in release 1.1), and ``record``
failed on two figures that the ECO moves (timed exceptions' endpoints
13,407 to 13,601, wire length 295,279 to 317,946 um). Those were recorded
again with ``--only exceptions,routing --record``, so a whole run now ends
OPEN on the tool row. ``levels`` passed on the partition's ECO run, and
``equiv`` (against the patched RTL synthesized again), ``rtl``,
``crossings`` (the hold copy of BIST_FAIL_SRAM is part of the qualified
payload), ``bench``, ``coverage``, ``mutants`` and ``gatesim`` all passed.
``[frozen]``::

    PASS  frozen       5 of 5 items passed
            pass outline: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 196 changes

The 196 are the 176 new flops, 18 clock taps and two clock gates with
their buffers. Figures: 683 cells added, 0 removed, 0 resized, 0 moved,
1,443 nets rerouted.

============================== =============== ===============
figure                          release 1.1     ECO
============================== =============== ===============
setup slack, func SS            +24.3 ps        +24.3 ps
hold slack, func FF             +8.6 ps         +6.4 ps
setup slack, shift SS           +2.165 ns       +2.161 ns
synthesized cells               26,478          26,772
placed cells                    34,341          35,024
registers                       8,759           8,935
timed endpoints                 47,188          48,074
power (sign-off's charge)       150.3 mW        150.6 mW
static IR drop (VDD)            1.72 %          1.73 %
mutants                         93.3 %          93.3 %
============================== =============== ===============

The worst setup path is release 1.1's. The worst hold moved from
``u_die_table.staging_table[530]`` into ``[619]`` (+8.6 ps) to the scan
hop from ``u_apb_regs.snap_drop[75]`` into ``snap_status[11]`` (+6.4 ps at
FF): the new snapshot gate hangs on the pclk leaf in front of the base's
snapshot gate, and that leaf's one more load delays ``snap_status``'s clock
by about 2 ps. It passes, with the 8 ps uncertainty in the SDC.

The picture (runs/rast_top_eco.png) is drawn from the ECO's DEF.

Partition views on sign-off's SPEF
----------------------------------

The hand-off check then found the partition's new output arc 15 ps later in
the hand-off Liberty (on sign-off's SPEF) than in the view that the top was
laid out and signed off with (on the flow's SPEF, which gave the four new
output nets 20 to 40% more capacitance). The change of the partition's arcs
between the two views came to 18.7 ps at SS against the top's 17 ps read-back
tolerance (integration notes, section "Slack tolerance"). The partition's
timing views for the top's ECO are now written on the partition ECO
sign-off's SPEF of each corner, so the top's ECO, its sign-off and the
hand-off read the same arcs, and the ECO and its sign-off were run again.
The release run (runs/release-1.2.rst) gives:

============================== ===============
figure                          ECO, final
============================== ===============
setup slack, func SS            +24.3 ps
hold slack, func FF             +8.65 ps
setup slack, shift SS           +2.160 ns
placed cells                    35,020
[frozen] cells added            679 (0 moved, removed or resized)
nets rerouted                   1,440
============================== ===============

The worst hold path is release 1.1's own again
(``u_die_table.staging_table[530]`` into ``[619]``, +8.65 ps at FF; +8.6 ps
in release 1.1), and the worst setup path is unchanged.

Not covered here
----------------

An own read of the new paths alone, on the run's database and SPEF with the
run's applied constraints, gave required times that sign-off's run does not
(setup required 479 ps at SS for a 888 ps clock), so its figures are not
used; the new paths are inside sign-off's worst figures above. Flat timing
of both patched levels, the hand-off views, MBIST on the final netlists and
the workload power are in the release record.
