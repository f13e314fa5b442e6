Cerussite-RAST design review
============================

The plan of Cerussite-RAST was reviewed before design work started, by
reviewers who had no part in it and who worked from the requirements and the
plan alone. They worked concrete cases through it, recomputed its budgets,
and reported only faults that they could show with a failing case. The plan
was fixed as the table below says, and the fixed plan then went through a
second review. After the first full pass the plan gained a root clock gate
for the top (Amendment A), and the amended plan was reviewed once more in the
same way.

The first review grouped its findings into ordinary operation (R-O), limits,
errors and mode changes (R-L), and budgets (R-B). The second review gave four
cases, R2-1 to R2-4, and the review of Amendment A five, RA-1 to RA-5. The
last column names the test, unit testbench or flow run that covers each case.
A case counts as covered only once that run has passed, and the state of all
runs is kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-O1
     - The walker loads T2 right after a one-block T1, and the second tester
       stage tests T1's row sums against T2's column offsets. A T1 edge at
       x = 4 px facing left, against a T2 edge facing right, covers all eight
       columns instead of four.
     - Medium
     - Each offset that a tester stage uses belongs to the block in that
       stage. The walker hands each block to the tester together with A and
       B of its triangle, and the tester forms the offsets in registers of
       its stages.
     - ``fill_rule`` test (back-to-back one-block triangles with opposite
       edge directions), raster unit testbench
   * - R-O2
     - The lane holds ``cov_ready`` low for 200 cycles after word 5 of tile
       N-1 in buffer Y. Tile N+1's triangles, also for Y, OR into words 6 to
       63, and the clear on read then deletes them. A one-triangle tile N
       does the same 5 cycles into the stream without any backpressure.
     - High
     - A buffer is free when the clear of its word 63 has landed. The walker
       holds an item whose buffer is not free, and setup and list reads stall
       behind it.
     - ``backpressure`` test
   * - R-O3
     - A redistribution trace 2,000 px long and 3 px wide arrives as two long
       triangles and is dropped, and so is a 150 px triangle across three
       tiles, because the 120 px limit came only from holding E in 24 bits.
     - High
     - E is exact in setup and walker and saturated before the tester, with
       the widths derived in the Cerussite-RAST design specification
       (section "Budgets"). The extent limit is 1,024 px.
     - ``fill_rule`` test (1,000 px sliver exact, 1,024 px kept, 1,025 px
       dropped), ``random`` test
   * - R-O4
     - In the partial load every starved partition takes each close, swaps
       buffers and streams 64 zero words. It is awake about half the time
       with its SRAMs reading and clearing, which breaks the 42% budget.
     - Medium
     - A tile with no writes goes to the lane as one beat with ``cov_blank``
       and ``cov_last``, and its SRAM stays disabled.
     - ``partial_load`` and ``idle`` tests, partial-load and idle power,
       first full pass
   * - R-O5
     - Counting only the cycles in which the read list holds triangles, two
       64-block triangles read in 2 cycles add 128 blocks over 2 cycles, so
       the fill figure can exceed 1 and hides stalls.
     - Medium
     - A cycle is active while a triangle of the partition is in its list,
       setup or walker. Lane stalls are counted apart in STALL.
     - ``full_load`` test, ``FIGURE fill_blocks_per_cycle`` with the lane
       always ready
   * - R-L1
     - ``clk_en`` reset to 0 and rose only ahead of a beat, but a beat waited
       for ``tri_ready``, which needed the clear, which needed a clock. At
       power-up ``tri_ready`` stays unknown, ``rst_n`` alone deadlocks the
       block, and MBIST on an idle partition never ends.
     - High
     - The enable of the root gate includes the partition reset, the clear
       and MBIST. ``clk_en`` resets to 1, ``busy`` is high through reset,
       clear and MBIST, and unit gates are open during reset.
     - Four-state reset simulation, ``resets`` test, ``mbist`` test
   * - R-L2
     - A partition with no triangles in a group, or a tile of exactly 256
       triangles whose close arrives alone after a pass, claims a buffer
       that no write finishes. The lane loses a tile, later tiles land one
       place off, and within three groups the block deadlocks.
     - High
     - A close travels the pipeline as a tile-end token with its buffer, a
       pass handover sends a pass-end token, and each close gives the lane
       one tile.
     - ``overflow`` test (256, 257 and 512 triangles, empty group),
       ``partial_load`` test
   * - R-L3
     - A start arrives while partition 2 streams tile T-1 and reads list A.
       The lane gets garbage, list A's 200 triangles are overwritten, and
       afterwards ``list_ctl`` reads 200 zero entries.
     - High
     - MBIST starts only with the core idle and is otherwise refused with
       ``apb_pslverr`` and BIST_REFUSED. It holds ``vtx_ready`` low and keeps
       the root gates open. Afterwards the list, input and stream logic
       restart empty and both coverage buffers are cleared before
       ``tri_ready`` rises.
     - ``mbist`` test
   * - R-L4
     - A commit that waits for a triangle boundary while the host pauses can
       copy a shadow that APB is rewriting, or one that ``presetn`` alone has
       just cleared, so vertices collapse onto their offsets with no error.
       After ``rst_n`` alone the copy in the core was cleared while APB
       showed it loaded.
     - Medium
     - The shadow has no reset. The core captures it into a staging copy
       within 8 cycles of the request and applies it at the next triangle
       boundary, and table writes wait while a capture is pending.
       ``presetn`` alone leaves the table of the core unchanged, and after
       ``rst_n`` alone the core reloads the committed table before
       ``vtx_ready`` rises.
     - ``apb`` test (commit during traffic), ``resets`` test (first vertex
       after ``rst_n``, commit interrupted by ``presetn``)
   * - R-L5
     - Eight dropped triangles 2.7 ns apart, sampled every 10 ns in the APB
       domain, are counted as one or two, and ``stat_block`` can't be counted
       at all. A request and acknowledge read would hang during ``rst_n``
       alone.
     - Medium
     - Counters and sticky bits live in the core domain. APB reads ``pclk``
       snapshots carried by a handshake synchronizer, and core registers
       return ``apb_pslverr`` while the core is in reset.
     - ``errors`` test (eight drops, each counted), ``resets`` test (core
       register read while ``rst_n`` is asserted)
   * - R-B1
     - With one feed point per bump, the current of each bump enters M9 at a
       single node. With 96 mW of SRAM on 0.149 mm2 and the cells on top, the
       top's share of the drop at full load fails.
     - High
     - Each bump is given to sign-off as points spread over its pad on the
       M9 straps, with bumps on a 50 um grid and VDD and VSS in a
       checkerboard. The drop is split between the partition and the top as
       in the Cerussite-RAST design specification (section "Budgets"). M8
       and M9 straps are widened where the power of the first layout needs
       it.
     - Partition IR check (0.40%, runs/part-signoff-2.rst) and top IR check
       with the 63 bumps as 315 feed points (1.91% against 2.0%,
       runs/top-signoff-1.rst)
   * - R-B2
     - The SRAM Liberty files of the kit charge 1.345 pJ on each clock edge,
       about 3 mW a clock pin at 1.125 GHz, and the SRAM figures are added on
       top. A partition then reads about 30 mW of SRAM instead of 12 mW.
     - High
     - The flow and sign-off read build-time copies of both SRAM Liberty
       files without internal power, with timing and pins unchanged, and
       sign-off adds 4.0 and 2.0 mW. Results are marked as estimates.
     - Partition power check, first full pass (macro power equal to the SRAM
       figures)
   * - R-B3
     - With the broadcast registers at the foot of the leg, the 1,152 offset
       bits and 72 bits of block value need 75% of the usable M3 and M5
       tracks across its 46 um, and 86% beside the coverage SRAMs.
     - Medium
     - Only A, B and the block values (about 220 bits) cross into the leg.
       The walker, the offset expansion and the broadcast registers sit at
       the centre of the tester array.
     - Partition global route congestion map, first full pass
   * - R-B4
     - Sized at synthesis to 54%, the L reaches 57% at placement after the
       scan swap and 60 to 65% when routed, while sign-off's figure over the
       rectangle reads lower still.
     - Medium
     - The outline is set from the scan netlist with the tree and repair
       growth allowed, so that the routed L is at 54%. The project's
       floorplan check measures utilization over the L.
     - Floorplan check in CI, partition routed utilization, first full pass
   * - R-B5
     - Top registers launch ``tri_data`` and the other inputs from the tap at
       the partition clock pin, and the partition captures them about 120 ps
       later at FF. Some 816 bits miss hold by about 100 ps, which needs
       3,000 to 4,000 delay cells in a 12 um spine.
     - Medium
     - The boundary registers of the spine are clocked from taps delayed by
       the partition insertion delay, read from its timing view. Only
       ``clk_en`` stays on the pin tap.
     - Top hold at FF +9.4 ps in both modes (runs/top-signoff-1.rst), 1,561
       hold buffers at global route, and flat hold at FF +9.8 ps
       (runs/top-route-2.rst)
   * - R2-1
     - Two closes go to an idle partition three cycles apart. ``busy`` rises
       and falls for the blank tile of the first close, the binner takes
       that as the answer to both beats, and it lowers ``clk_en`` while the
       second close is still in the spine, so its tile is lost.
     - High
     - The binner holds ``clk_en`` for a fixed number of cycles after each
       beat to a partition (Cerussite-RAST design specification, section
       "Clock gating and ``clk_en``"), and only then applies the two-cycle
       busy-low test. ``busy`` is not used to acknowledge single beats.
     - ``clock_gate`` test, ``idle`` test
   * - R2-2
     - Before ``rst_n`` alone, software writes part of a new table without
       committing. A reload from the shadow would make those values active,
       and a staging copy with a reset would give the identity, so vertices
       after the reset land in the wrong place with no error. A commit cut
       off by the reset would also be lost.
     - High
     - The staging copy has no reset, and after ``rst_n`` alone the active
       table is reloaded from it, not from the shadow. An interrupted commit
       request stays pending and is captured again after the reset.
     - ``resets`` test (vertex in the first cycle after ``rst_n``, table
       committed before the first phase expected)
   * - R2-3
     - Partition 3 streams the last words of a tile from buffer Y under
       backpressure when the close of an empty group arrives for Y. Only
       triangles were held, so the tile-end token reaches the write stage
       while Y still streams, and the blank tile is lost or sent inside the
       other tile.
     - High
     - The walker holds the first item of each tile, triangle or tile-end
       token, until its buffer is free. The buffer of an empty tile is freed
       when its ``cov_blank`` beat is accepted.
     - ``clock_gate`` test, ``backpressure`` test (three empty groups under
       a stalled lane), ``overflow`` test (empty group)
   * - R2-4
     - ``presetn`` alone resets the ``pclk`` snapshots. A core register read
       in the first ``pclk`` cycle after the reset ends returns the
       reset value of the snapshot instead of the count of the core, because
       reads completed without waiting.
     - Medium
     - A snapshot-valid flag is set by the first complete refresh, and reads
       of core registers wait with ``apb_pready`` low until then. They
       return ``apb_pslverr`` while the core is in reset.
     - ``resets`` test (core register read in the first ``pclk`` cycle
       after ``presetn``)
   * - RA-1
     - The gate closes with the ready register of ``vtx_in`` at 1 and the port
       held at 0 by the gate-open flag. The host keeps v0 on the link across
       the wake. At the first core edge ``vtx_in`` writes v0 while the port
       still reads 0, and the host transfers v0 again a cycle later.
       ``tri_asm`` forms (v0, v0, v1), every later triangle of the group is
       wrong, and a close taken twice puts all eight lanes a tile out of
       step.
     - High
     - ``vtx_in`` writes only with the qualified ready that the port shows,
       which is its ready register ANDed with ``gate_open``. ``gate_open`` is
       1 only when the next edge reaches the core.
     - ``clock_gate`` test (a vertex and a close held across a wake, vertices
       offered around the cycle in which the gate closes). It failed on an
       RTL copy without the fix (commit 7e22095) and passes in the
       top's sign-off bench run of release 1.0 (runs/release-1.0.rst)
   * - RA-2
     - With the acknowledge on the ungated side, a COMMIT at idle is
       acknowledged at the wake edge before the first core edge, the staging
       copy is never captured, and the commit is lost without an error, as
       is a CLEAR. With the acknowledge gated but the wake term dropped at
       accept, the hold count runs out before the request returns to zero 25
       to 37 cycles later, the acknowledge stays at 1, and the next CTRL
       write waits forever.
     - High
     - Acknowledge and accept stay on ``core_clk``, and only the request
       synchronizers are ungated. The wake covers each handshake from its
       synchronized request until its acknowledge has fallen.
     - ``clock_gate`` test (COMMIT, CLEAR and a core register read with the
       core stopped, two CTRL writes about 1 us apart). It failed on an
       RTL copy without the fix (commit 7e22095), and passes in the top's
       sign-off bench run of release 1.0 (runs/release-1.0.rst)
   * - RA-3
     - The port budgets count from the mean clock arrival, 498 ps at SS on
       the final layout and about 533 ps behind the gate. A wake register
       clocked at the pin then sees ``vtx_valid`` at about 1,040 ps against
       about 860 ps required, near -180 ps (the review's estimate of the
       mean gave -280 ps), and the gate-open flag into ``vtx_ready`` misses
       hold at FF by about 330 ps.
     - High
     - The wake registers stand on an ungated wake tap inside the window
       derived in the Cerussite-RAST design specification (section "Wake
       path timing"), and hand the enable to the gate through a falling-edge
       register beside it. Registers crossing between the wake tap and
       ``core_clk`` are padded for hold at FF.
     - Top setup at SS and hold at FF in both modes, and flat timing, on the
       final layout. The top signs off with +7.7 ps of setup at SS and
       +9.2 ps of hold at FF, and no wake path is among the worst
       (runs/top-signoff-3.rst, runs/release-1.0.rst)
   * - RA-4
     - Without a delay, a lane leads the mean arrival of its partition by
       254 ps at SS and 143 ps at FF. ``cov_ready`` then reaches the partition 104
       ps (SS) and 48 ps (FF) before the mean, against the 0 ps minimum
       input delay that the partition closed hold with. Coverage setup
       leaves about 0.17 ns inside the partition instead of 0.46 ns, and the
       lane reset from the spine loses as much.
     - Medium
     - The lanes get a separate ungated trunk and H-tree without a delay
       chain. The coverage budgets of the partition are derived with the
       lead, the gate delay and OCV on both whole paths (Cerussite-RAST
       design specification, section "Lane clock and coverage budgets"), and
       the partition is signed off again with them.
     - Partition sign-off with the new budgets, SIGNOFF PASS with +28.0 ps
       of setup from ``cov_ready`` and +67.3 ps on the coverage outputs
       (runs/part-signoff-3.rst). The top's sign-off times the coverage link
       and the lane reset with the real arrivals of both clocks, and all of
       them pass (runs/top-signoff-3.rst). The ``clock_gate`` test (a lane
       drains a stalled tile while the core is stopped) passes in the top's
       sign-off bench run of release 1.0 (runs/release-1.0.rst). Flat timing
       covers the lane pins only through the lane's views
   * - RA-5
     - A reserved beat at idle sets ERROR.BAD_KIND without moving a counter,
       so a refresh started only by counters never runs and every later poll
       of ERROR reads 0. BIST_DONE, TABLE_VALID, BUSY and CORE_IDLE go stale
       the same way.
     - Medium
     - ``snapshot_stale`` is set by any change of a counter, ERROR or a core
       STATUS bit, and keeps the gate open until a refresh has copied it.
       Reads are served from the snapshot, and a read that finds it stale
       waits for the next refresh.
     - ``clock_gate`` test (a reserved beat at idle with ERROR read 200
       cycles later, STATUS after MBIST from idle and after a COMMIT at
       idle). It failed on an RTL copy without the fix (commit 7e22095),
       and passes in the top's sign-off bench run of release 1.0
       (runs/release-1.0.rst)

The ``clock_gate`` test also takes ``rst_n`` alone and ``presetn`` alone with
the gate shut, each with an access in the first cycle after it, and scan
shift and test mode with the gate enable low. No finding names these cases.

The first review also noted that the behavioral models of both SRAMs in the
platform don't match their LEF and Liberty. The 64 x 64 model is single-port
with OR-only writes, and it can't clear a word. The project writes its own
models of both, which all tests and the partition smoke testbench use.


Amendment B
-----------

After release 1.1 the plan gained Amendment B, which makes MBIST name the
failing SRAM and makes that change as a functional ECO on the release 1.1
layouts. One more review of the same kind went over the requirements, the
plan with Amendment B and the release 1.1 design. It stopped after four
serious faults, RB-1 to RB-4, and the amendment was fixed as below. The last
column names the ECO's runs that cover each case, all of which passed in
release 1.2's run (runs/release-1.2.rst). Release 1.3 has the change in the
sources and lays the design out anew, so the ECO's rows stand as the record
of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - The new fail bits go straight from the partitions to ``bist_ctl`` in
       the left margin and skip the spine's return stages, through which
       every other partition output, ``bist_fail`` included, returns. The
       bits of partitions 3 and 7 cross about 400 um in one cycle and need
       about 340 ps outside the partition (about 260 ps of wire, 30 ps of
       setup and 50 ps because the capture register's tap leads the mean
       arrival of the partition), against the 300 ps output budget and the
       top's +24.3 ps of setup slack.
     - High
     - The return stages widen from 7 to 11 bits, and ``bist_ctl`` captures
       the four bits of each partition from the same stage and in the same
       cycle as ``bist_fail_seen``.
     - Top setup at SS and the partition's output budget in the ECO
       sign-offs, and flat timing (runs/part-eco-1.rst, runs/top-eco-1.rst,
       runs/release-1.2.rst)
   * - RB-2
     - The flow's repair stages cannot serve as the ECO stage. The partition
       repairs hold only inside its clock tree step. The repair script at
       the end of the top's route stage, run again on the release 1.1
       database, inserts its 12 reset and 4 ``scan_en`` delay cells a second
       time under the same names, repairs no hold and detail-places the
       whole die, which moves signed-off cells. The new scan and capture
       paths are left without hold repair at FF, where the worst hold of
       both levels (+9.2 and +8.6 ps) already lies.
     - High
     - An ECO script per level fixes every start instance, legalizes only
       the new cells, and repairs setup and hold on the new and touched nets
       at SS and FF (Cerussite-RAST design specification, section
       "Functional ECO").
     - [frozen] placement with no start cell moved, and hold at FF in both
       modes, in each level's ECO sign-off (runs/part-eco-1.rst,
       runs/top-eco-1.rst)
   * - RB-3
     - The snapshot's payload is the hold copy in ``perf``, which a refresh
       loads and holds until the acknowledge. With only capture flops and
       ``pclk`` copies added, a refresh that overlaps the end of MBIST gives
       a snapshot with STATUS from the hold copy (BIST_DONE 0,
       BIST_FAIL_PART 0) and the new BIST_FAIL_SRAM bits. BIST_FAIL_PART bit
       p is then not the OR of its four bits, and bits that change at the
       ``pclk`` edge can go metastable. The crossings check of sign-off does
       not judge data stability.
     - Medium
     - The 32 bits join the hold copy, and the ``pclk`` copies load from it.
     - The bench case that ends MBIST during a refresh and reads STATUS and
       BIST_FAIL_SRAM from one snapshot (``+test=mbist`` in the ECO's
       testbench), and the crossings check (runs/top-eco-1.rst)
   * - RB-4
     - Rebuilding the base from the repository's history breaks the ECO rule
       of the requirements, which keeps the frozen design's RTL and scripts
       in the tree and makes every change a patch. Taking release 1.1 from
       its commit means changing ``rtl/`` in place, fails in a checkout
       without history, and nothing shows that the rebuilt base is the
       signed-off one, because [frozen] compares only with the rebuild.
     - Medium
     - Release 1.1's files stay in the tree unchanged, and the RTL and test
       changes are patches in ``eco/``. A digest of each level's release 1.1
       final netlist and DEF is committed and checked before the ECO starts.
     - The digest check of the base, seen to fail on a changed base
       (runs/eco-base-1.rst), and the [frozen] table of the ECO sign-off

The same review found these parts of Amendment B sound: the clear rules on
reset and on accepted and refused starts, the stale and wake terms, reads
during and after each reset, scan polarity with four added flops, the
address 0x024, and the partition's utilization with the new cells (inside
52 to 56%).
