Cerussite-RAST design specification
===================================

Cerussite-RAST is the rasterizer of the panel writer. The host streams
die-relative triangle vertices, and the rasterizer returns a 1-bit coverage
image, tile by tile, on eight serializer lanes that drive the modulator. The
top level moves each vertex into panel coordinates with the measured offset
and rotation of its die, assembles triangles and bins them to eight identical
partitions. Each partition owns every eighth 64 x 64 pixel tile column. It
keeps the triangles of its current tile in a ping-pong list and walks the
bounding box of each triangle one 8 x 8 pixel block per cycle. The coverage
is ORed into a buffer, and the finished tile is streamed to the lane while
the next tile fills the other buffer.

The design is built in ASAP7 for 1.125 GHz (0.888 ns) at the slow corner (SS,
0.63 V, 100 C). It has one top level and eight copies of one hardened
partition, with 32 SRAMs and about 233,000 cells (estimate). What is visible
at the ports and in the APB registers is defined in the Cerussite-RAST
interface specification, which this document cites by section and does not
repeat. The edge function, the top-left rule and incremental stepping come
from the reference on tile-based triangle scan (Tile型三角形多向并行扫描算法的设计,
"Design of a tile-based multi-direction parallel triangle scan algorithm",
Computer Engineering and Design, 2020, issue 8), sections 2.1 and 2.2. We
don't use its two-direction scan, because a plain left-to-right walk of the
clipped box keeps our block step a single-cycle recurrence.

Figures marked (estimate) are first estimates. Measured figures are recorded
in ``runs/`` with the run that made them, and they replace the estimates here
under the same names.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Top level
     - ``rast_top``
     - Spine logic, partitions ``u_part_0`` to ``u_part_7``, lanes
       ``u_lane_0`` to ``u_lane_7``
   * - Partition
     - ``rast_part``
     - Hardened once and placed eight times. ``part_id[2:0]`` is tied at the
       top
   * - Serializer lane
     - ``ser_lane``
     - Black box. We write its LEF, Liberty and behavioral model
   * - Core clock
     - ``clk``
     - 0.888 ns in ``func``, 10 ns in ``shift``
   * - Gated core clock
     - ``core_clk``
     - ``clk`` through the top's root gate ``u_core_gate``. It clocks
       the partitions and all top registers except the wake logic, its reset
       synchronizer and the request synchronizers. The lanes take ``clk``
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``test_mode`` at 1, leaves ``scan_en`` free and runs
       all clocks at 10 ns. It times scan shift and stuck-at capture (section
       "Scan")
   * - Resets
     - ``rst_n``, ``presetn``
     - Asynchronous assert, synchronous release through the synchronizers
       of the top, one on each of ``clk``, ``core_clk`` and ``pclk``
   * - Block width
     - ``BLOCK_COLS``
     - Pixel columns per block, 8. The value 4 is also legal, because a
       block must tile the 64-pixel tile

Partition p is placed in column p % 4 of the floorplan, in the upper row for
p < 4. The limits of both levels are locked in
``signoff/rast_part.limits.toml`` and ``signoff/rast_top.limits.toml``, and
they are the limits of this specification.


Data formats
------------

The number format, the vertex and command beats, the transform, the triangle
bus and the coverage beats are defined in the interface specification
(sections "Numbers", "Vertex link beats", "Transform", "Triangle bus" and
"Coverage link").

Inside the top, panel coordinates are 29 bits wide. A group origin
``8192 G`` spans 33 bits because G is a 20-bit signed number. The binner
therefore forms group-relative coordinates at 34 bits and applies its range
checks to those, because a narrower subtraction could wrap a triangle from a
distant group into the current tile row. Once rules 2 and 3 of the binner
have passed, the coordinates fit the 16-bit fields of the triangle bus
(section "Budgets").

Edge values are exact in setup and in the walker. Before the tester the
block value is saturated, and the tester works on narrower values. Section
"Budgets" gives the widths and shows that no pixel changes sign.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``vtx_in``
     - Two-entry skid buffer on the vertex link with a registered
       ``vtx_ready``
   * - ``die_table``
     - Staging and active copies of the eight-entry die table. The staging
       copy has no reset. It captures the whole APB shadow on a commit request,
       and it becomes active between triangles (interface specification,
       section "Die table commit")
   * - ``xform``
     - Four 24 x 18 signed multipliers over three pipeline stages, one vertex
       per cycle
   * - ``tri_asm``
     - Groups three vertices into a triangle and checks their die indices
   * - ``binner``
     - Group-relative box, extent check and partition mask. Sends a close to
       all eight partitions, and drives the eight ``clk_en`` controls
   * - ``spine``
     - Registered triangle bus with one stage beside each partition column,
       the ``clk_en`` registers, and the registered return of ``tri_ready``,
       ``busy`` and the other partition outputs
   * - ``apb_regs``
     - APB slave in the ``pclk`` domain. Holds the table shadow (set to the
       identity at power-up) and the ``pclk`` snapshots of core registers with their snapshot-valid
       flag
   * - ``perf``
     - Sticky errors, drop counters and the BLOCKS, ACTIVE and STALL counters
       of each partition, all in the ``clk`` domain, and the hold copy that
       the ``pclk`` snapshots load from
   * - ``bist_ctl``
     - Starts MBIST only while the core is idle, holds ``vtx_ready`` low
       while it runs, and collects done and the fail bits of each partition
       and each SRAM
   * - ``core_wake``
     - Wake logic of the root clock gate ``u_core_gate``, on the ungated
       clock (section "Top clock gating")
   * - ``rst_sync``, ``cdc_sync``, ``cdc_handshake``
     - Reset, bit and four-phase handshake synchronizers, each behind a
       wrapper

Here is one vertex on its way through. Die 3 has c = 65,536, s = 66 (a
rotation of about 1 mrad), ox = 200 (12.5 pixels) and oy = 0. The vertex
(x, y) = (1,600, 0) leaves the transform at x' = 1,800 and
y' = (105,600 + 32,768) >>> 16 = 2. In group (G, R) = (0, 0), a triangle
whose box runs from x = 1,800 to x = 2,600 touches tiles 1 and 2. The binner
sends it once on the triangle bus, with ``tri_valid`` raised for partitions 1
and 2, in the first cycle in which both partitions have room. Beats behind it
wait, which keeps the order toward each partition.

No combinational handshake crosses the hierarchy. ``tri_ready`` is registered
at the partition, and it falls while the input FIFO can still take all beats
that the spine may have in flight toward it (section "Budgets").

The partition outputs come back through the spine as one 11-bit word per
partition: ``tri_ready``, ``busy``, ``stat_block``, ``stat_active``,
``stat_stall``, ``bist_done``, ``bist_fail`` and the four bits of
``bist_fail_sram``. The column stage of partition p registers its word, and
each stage nearer the binner registers it once more, so the word reaches
the top's logic after p % 4 + 1 registers. A return register loads only
when its word changes, which gives synthesis an enable to gate on while the
partitions are idle.

APB reads of core registers are served from ``pclk`` snapshots, which the
core refreshes through the handshake synchronizer whenever one of them has
changed (section "Top clock gating"). The snapshot-valid flag is cleared by
``presetn`` and by the core reset, and it is set again by the first complete
refresh. A read waits while the flag is clear or the snapshot is stale, and
it returns ``apb_pslverr`` while the core is in reset. We clear the flag on
the core reset as well to keep a read in the first ``pclk`` cycle after
``rst_n`` from returning a counter value from before the reset.

MBIST is started from CTRL.BIST_START. ``bist_ctl`` first lowers
``vtx_ready`` and lets the vertex pipeline drain, and only then tests
CORE_IDLE. A vertex accepted in the same cycle as the request therefore can't
slip in behind the decision. Before ``bist_ctl`` pulses ``bist_start``, it
raises all ``clk_en`` bits as it would before a beat. The pulse itself also
opens the root gate of a stopped partition (section "Clock gating and
``clk_en``"), so either measure alone lets it arrive.


Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``tri_in``
     - Input FIFO behind the spine register, with a registered ``tri_ready``
       and room for the beats in flight (section "Budgets")
   * - ``list_ctl``
     - Two 256 x 128 lists in single-port SRAMs, one filled while the other
       is read. Issues the item stream with tile-end and pass-end tokens
   * - ``tri_setup``
     - One triangle per cycle over three stages. Forms the orientation, A and
       B of the three edges, the top-left bias, the clipped box in blocks and
       the edge values at the first block
   * - ``walker``
     - Holds the first item of each tile until its buffer is free, then
       steps the three edge values one block per cycle
   * - ``tester``
     - Row sums and 64 x 3 sign tests over two stages, giving a 64-bit mask
       per block
   * - ``cov_buf``
     - Two 64 x 64 two-port SRAMs. Masked OR writes, streaming reads with
       clear through the write port, and blank tiles
   * - ``stream_out``
     - ``cov_`` valid/ready toward the lane through a two-entry skid buffer
   * - ``mbist``
     - March C- engine for all four SRAMs through the muxes in the SRAM
       wrappers, with a fail flag per SRAM
   * - ``clk_gate``
     - The root ICG at the clock pin

Pipeline
~~~~~~~~

``list_ctl`` issues three kinds of item from its read list: triangles,
tile-end tokens (from a close) and pass-end tokens (from a full list handed
over as a pass). Each item carries the coverage buffer of its tile. Tiles
alternate between buffers 0 and 1, and all passes of one tile keep the same
buffer. Because the buffer travels with the item, the next list can be read
right after the last read of the previous one.

``tri_setup`` works in tile coordinates ``xt = x - 1024 p``. It orders the
vertices, forms A and B for the three edges, and folds the top-left rule into
the constant as a bias of -1 on each edge that is not top-left. The tester
then only has to check that each sum is not negative. Setup clips the box to
the tile and converts it to blocks by the block rule of the interface
specification (section "Rasterization"). A triangle of zero area, or one
whose clipped box holds no pixel sample, walks no block and writes nothing.

The walker visits the blocks row by row, left to right. It steps right by
``A * 16 * BLOCK_COLS`` and down by ``B * 16 * 8`` on a copy of the value at
the row start. This update is a single-cycle recurrence, and the walker loads
the next triangle with no bubble. The walker hands each block to the tester
together with A and B of its triangle, and the tester forms the offsets from
them. It adds the row offsets ``B * 16 * r`` to the saturated block value,
then the column offsets ``A * 16 * c``, and ANDs the three sign tests. All
offsets are multiples of 16, and the sums are formed on bits [23:4] only.

Broadcasting the offsets themselves from the walker would take
3 x (BLOCK_COLS + 8) x 24 = 1,152 bits a block, against 3 x (17 + 17) bits of
A and B. The tester registers carry the offsets of the block in each of its
stages, and a triangle switch can't mix two triangles.

.. list-table:: Stages from list read to coverage write
   :header-rows: 1
   :widths: 22 10 68

   * - Stage
     - Edges
     - Work
   * - List read
     - 2
     - SRAM read and the output register of ``list_ctl``
   * - Setup
     - 3
     - Orientation and edges, products, first-block values and clipped box
   * - Walker load
     - 1
     - Buffer check and load of the recurrence registers
   * - Walker step
     - 1
     - Block value, saturation and the offset buses
   * - Tester
     - 2
     - Row sums, then sign tests and AND
   * - Coverage write
     - 1
     - Masked write into the coverage SRAM
   * - Total
     - 10
     - At most 11 are allowed

The limit matters because the drain from the last list read to the last
coverage write is part of each tile turnaround.

Lists and passes
~~~~~~~~~~~~~~~~

A close completes the fill list, which then waits to be read. When the fill
list reaches 256 triangles before its close, it is handed over as a pass as
soon as the read side is free. Its pass-end token keeps the buffer of the
tile, and the next pass of the same tile fills the other list. The binner is
held back only while both lists are taken.

For example, a tile of 257 triangles reads as 256 triangles, a pass-end
token, one triangle and a tile-end token, all with the same buffer. A tile of
256 triangles ends with a tile-end token that has no triangle in front of it
in its list.

Buffers and tokens
~~~~~~~~~~~~~~~~~~

``cov_buf`` keeps ``buf_busy[1:0]``, set while a buffer holds a claimed or
unstreamed tile, and the walker keeps ``owned[1:0]``. An item for buffer b
passes the load point of the walker only if ``owned[b]`` is set or
``buf_busy[b]`` is clear. In the second case the walker pulses ``claim[b]``,
which sets ``buf_busy[b]``, and sets ``owned[b]``. A tile-end token that
passes the walker clears ``owned[b]``. The first item of each tile, triangle
or token, thus waits until its buffer is free, and setup and the list read
stall behind it.

The write stage does not stall. The buffer of a tile is owned for as long as
its triangles are being written, and only the other buffer can be streaming.
Tokens leave the write stage in order, behind all writes of earlier
triangles. A tile-end token for buffer b starts streaming b. If some write
with a nonzero mask landed in b since it was claimed, the tile goes out as 64
beats, and each word is cleared through the write port as it is read.
Otherwise the tile goes out as one ``cov_blank`` beat with ``cov_last``, and
the SRAM stays disabled because its contents are already zero. Buffer b is
free again when the clear of word 63 has landed, or when the blank beat has
been accepted. Pass-end tokens do nothing at the write stage.

As an example, take a group in which partition 2 gets two triangles and
partition 6 none. Partition 2 reads T1, T2 and a tile-end token, all for
buffer 0. T1 claims buffer 0, T2 passes because buffer 0 is owned, and the
token releases it and starts a 64-beat stream. Partition 6 reads only a
tile-end token for its next buffer, and the walker holds it until that buffer
is free. The token claims the buffer and, as the last item of the tile,
releases it at once, and ``cov_buf`` sends one blank beat. Each close thus
gives the lane one tile.

Statistics
~~~~~~~~~~

The walker pulses once per block walked, and the datapath reports whether a
triangle is in setup or in the walker. From these, ``rast_part`` registers
``stat_block``, ``stat_active`` and ``stat_stall`` (interface specification,
section "Partition control ports"). The top counts them in BLOCKS, ACTIVE and
STALL.


Clock gating and ``clk_en``
---------------------------

Each partition has one ICG at its clock pin, with ``test_mode | scan_en`` as
its test enable. Its enable contains ``clk_en | ~rst_n | clearing |
mbist_running``. The partition reset, the clear of the coverage buffers and
MBIST thus keep the clock running whatever ``clk_en`` does. ``clk_en`` is 1
after reset, and all partitions get clocks for their reset and clear. Gates
that synthesis infers below the root are open during reset. Two more terms
keep the gate open. ``bist_start`` lets a start pulse reach a stopped
partition, and one settling cycle after the reset, the clear or MBIST ends
lets ``busy`` and ``tri_ready`` take their final values before the clock can
stop.

The binner raises ``clk_en`` ahead of the first beat to a stopped partition
(interface specification, section "Partition control ports"). After each
beat to a partition it holds ``clk_en`` high for a fixed 16 cycles, and only
then applies its test, which lowers ``clk_en`` once ``busy`` has been low for
two consecutive cycles. ``busy`` is not used to acknowledge a single beat.

The hold has to cover the way out through the spine, the input register and
the ``busy`` register of the partition, and the way back. Partition p sees a
beat after p % 4 + 1 spine stages, and its outputs come back through as many.
For column 3 this makes 4 + 1 + 1 + 4 = 10 cycles, which leaves 6 cycles of
margin.


Top clock gating
----------------

The top has a root clock gate, ``u_core_gate`` (an instance of the
``clk_gate`` wrapper), at the start of the trunk beside the clock pin. Its
output is ``core_clk``, its enable ``core_clock_enable`` and its test enable
``test_mode | scan_en``. ``core_clk`` feeds the trunk, the H-tree, the
partition taps and all delayed taps. When the core has nothing to do, the
top's clock tree therefore stops together with the partitions. At full
load the top moves only about one vertex every 17 cycles, and any clock that
keeps running at idle weighs heavily against its idle target (section "Idle
power budget").

A few things stay on the ungated ``clk`` because they have to work while the
core is stopped.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - On ``clk``
     - Reason
   * - ``u_core_gate``
     - The gate itself
   * - ``u_wake`` (``core_wake``)
     - Decides the gate, and must see a vertex, a request or a reset while
       the core is stopped
   * - ``u_wake_reset``
     - Reset synchronizer of the wake logic. A reset must start a stopped
       core and is therefore a wake term. The core synchronizer
       ``u_core_reset`` runs on ``core_clk`` beside the registers that it
       resets, and the wake logic keeps the gate open until it has released
   * - The request synchronizers of the command and refresh handshakes
     - A request from APB must reach the wake logic. ``cdc_handshake`` takes
       them on its ``dst_sync_clk`` input, and other users tie that input to
       ``dst_clk``
   * - The lanes ``u_lane_0`` to ``u_lane_7``
     - A lane can still be serializing a tile that its partition has finished

All other logic in the ``clk`` domain runs on ``core_clk``. This includes the
top units, the spine with the ``clk_en`` registers, the acknowledge registers
and accept logic of both handshakes, ``u_apb_reset_seen`` and the clock pins
of the partitions. A request is thus acknowledged only by a running core.

Wake terms
~~~~~~~~~~

The wake logic has five terms, and their OR is ``wake_any``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Term
     - Source
   * - ``vertex_wake``
     - ``vtx_valid`` registered on the wake tap, a delayed ungated tap
       described in section "Wake path timing"
   * - Command request
     - Output of the request synchronizer of the command handshake
   * - Refresh request
     - Output of the request synchronizer of the refresh handshake
   * - Reset
     - ``!wake_rst_n`` from ``u_wake_reset``, which asserts with ``rst_n``
       without waiting for a clock
   * - ``core_busy_wake``
     - A register on an early ungated tap that holds the OR of the reasons
       of the core to run, listed below

``core_busy_wake`` collects these reasons:

* the core reset and the table reload after it (``!table_loaded``)
* any ``clk_en_request`` bit
* a beat anywhere in the top (``vtx_in`` not empty, ``xform`` busy,
  ``tri_asm`` busy or holding vertices, beats in the binner, the hold counts
  of the binner)
* ``column_awake`` from the spine
* ``bist_hold``
* the acknowledge of either handshake
* ``snapshot_stale``

``column_awake`` is the OR of one register in each column stage, which is 1
while that stage holds a beat or a ``clk_en`` bit. The far columns thus reach
the gate through a single register, one cycle late.

``core_busy_wake`` is clocked from an early ungated tap (the vertex tap on
the final layout, see below). Its inputs are ``core_clk`` registers, which hold their values while the gate is shut, and it reads what
a ``core_clk`` register would. The path from the taps of the core to the wake
tap gives its inputs most of a cycle. Because it covers all ``clk_en`` bits,
the gate stays open while a partition is enabled, and a stopped partition
can't be left with ``clk_en`` high. A handshake is covered from its
synchronized request until its acknowledge has fallen again, first by the
request term and then by the acknowledge in ``core_busy_wake``.

Hold count and falling stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_wake`` keeps ``hold_count`` on the wake tap. The count loads
``GATE_HOLD_CYCLES`` (3) in each cycle in which ``wake_any`` is 1, and counts
down to 0 otherwise. The gate enable comes from ``enable_fall``, the only
falling-edge register of the design, which stands beside the gate and loads
``wake_any | (hold_count != 0)``. The latch of the gate then passes or holds
back the next rising edge.

``gate_open`` is a rising-edge register on the wake tap that loads 1 when the
next value of ``hold_count`` is nonzero. A nonzero count in a cycle means that
``enable_fall`` is 1 at its falling edge. ``gate_open`` is therefore 1 only
when the edge that ends the cycle reaches the core. At a wake it is
pessimistic by one cycle. The first edge of a wake passes while the count is
still 0, and ``gate_open`` follows one cycle later.

``GATE_HOLD_CYCLES`` has to bridge the cycles in which ``wake_any`` is 0
although the core will still change, because the effect of a term lands a
cycle or two after the term has fallen. Each beat, handshake and partition is
a separate term, which keeps these gaps short. The longest gap follows an
open beat at idle, which leaves no counter behind. Its last term is stage A
of ``tri_asm``, and the change that follows is CORE_IDLE, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 10 20

   * - Cycle
     - Core
     - ``core_busy_wake``
     - ``hold_count``
     - Edge at the end
   * - t
     - Stage A holds the open beat, the last term
     - 1
     - 3
     - Passed
   * - t + 1
     - No term. ``core_idle`` still 0
     - 1
     - 3
     - Passed
   * - t + 2
     - ``core_idle`` rises, and STATUS differs from its last value
     - 0
     - 3
     - Passed
   * - t + 3
     - ``snapshot_stale`` set
     - 0
     - 2
     - Passed
   * - t + 4
     - Refresh pending
     - 1
     - 1
     - Passed

The term comes back two cycles after ``core_busy_wake`` fell. The count must
therefore be at least 2, and we keep one cycle spare. A dropped or culled
triangle leaves a gap of one cycle (``count_die`` or ``count_culled``, then
the counter and ``snapshot_stale`` at the same edge). A reserved beat that
sets BAD_KIND leaves none, because ERROR and ``snapshot_stale`` change at the
edge that takes it. A reserved beat that finds BAD_KIND already set behaves
like the open beat.

The spine and the ``busy`` outputs of the partitions need nothing from this
count. A beat for partition p takes the spine stages, the input and ``busy``
registers of the partition and the return stages (section "Clock gating and
``clk_en``"). During all that time the ``clk_en_request`` of the binner is a
term, and it falls only after its hold and two cycles of ``busy`` low. The
BUSY bits of STATUS change while it is still high. After it falls,
``clk_en`` takes up to four more cycles down the spine, and each column stage
that still holds a 1 keeps ``column_awake`` up, one cycle late. When the last
term has fallen, the gate passes 4 more edges (``GATE_HOLD_CYCLES`` + 1).
These also give a partition whose ``clk_en`` has just fallen the edge at
which its gate closes.

A change of the core state at one edge enters ``core_busy_wake`` at the next
edge. The falling stage sees it half a cycle later, and the gate latch acts
on the edge after that, two edges after the change.

Vertex port and reads
~~~~~~~~~~~~~~~~~~~~~

The ``vtx_ready`` port is the ready register of ``vtx_in`` ANDed with
``gate_open``, and ``vtx_in`` writes a beat only with ``vtx_valid`` and that
same qualified ready. The port therefore reads 0 whenever the next edge will
not reach the core. Otherwise a stopped register would keep showing 1, and a
beat held on the link across a wake would be taken twice. The table follows
a vertex offered to a stopped core in cycle k.

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - Cycle
     - Wake unit and core
     - ``vtx_ready``
   * - k
     - ``vtx_valid`` rises, the gate is shut
     - 0
   * - k + 1
     - ``vertex_wake`` is 1, and ``enable_fall`` rises at the falling edge
     - 0 (``hold_count`` still 0)
   * - k + 2
     - First core edge at the start of the cycle. ``hold_count`` is 3
     - 1
   * - k + 3
     - The beat is written at the edge that starts this cycle
     -

The core keeps ``snapshot_stale`` in ``perf``. The flag is set at the edge at
which a counter, ERROR or a core STATUS bit changes, and at each load of
BIST_FAIL_SRAM. It is cleared by the refresh that loads the hold copy, unless
a change falls in the same cycle. The flag comes out of the core reset set,
because the hold copy has no reset. The ``pclk`` side reads the flag through a
bit synchronizer and starts a refresh in three cases: while the flag reads
stale, once after either reset before ``snapshot_valid`` is set, and for a
read that is waiting. A core read that finds the snapshot fresh is served at
once and leaves the core stopped. A read that finds it stale waits for the
first refresh that completes in or after its first cycle, and is served from
that refresh. The refresh in progress and one more round trip bound the wait
however fast the core counts, and the read can't be starved.

The ``pclk`` register banks (the die table shadow, the command payload and
the snapshots) are clock-gated by their write enables. Synthesis infers these
gates for enable registers of 3 to 32 flops, and the final netlist of
runs/top-route-2.rst had 1,692 of its 1,743 ``pclk`` registers behind them.
The other 51 (``prdata``, ``pready``, ``pslverr``, single control flags and
the synchronizers) form the APB interface and stay clocked. With the refresh
running only on a change, the gated banks stop at idle.

In ``test_mode`` the test enable holds the gate open, and the outputs of the
wake unit don't matter. ``scan_en`` does the same during shift.

Wake path timing
~~~~~~~~~~~~~~~~

The arrivals below come from the final top layout of runs/top-route-2.rst.
The taps and pins are taken from the clock structure report of its tree, and
the port buffer and the mean arrival from its timing with extracted
parasitics. The port budgets count from that mean arrival. The delay of the
root gate is taken from the ICGs of the same layout (estimate), and all
registers behind the gate move by it.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Point
     - SS (ps)
     - FF (ps)
   * - Port buffer output (its falling edge comes 444 ps later)
     - 28
     - 15
   * - Partition clock pins
     - 230.6
     - 144.3
   * - Mean arrival inside a partition
     - 525.6
     - 310.1
   * - Boundary taps
     - 517 to 534
     - 304 to 313
   * - Lane pins on their delay chains
     - 449
     - 276
   * - Logic taps
     - 470 to 488
     - 278 to 301
   * - Mean arrival at the top registers
     - 498
     - 314
   * - Root gate delay (estimate)
     - 35
     - 22
   * - Mean arrival at the top registers behind the gate (estimate)
     - 533
     - 336

The rising-edge registers of ``u_wake``, with ``core_busy_wake``, the request
synchronizers and ``u_wake_reset``, are clocked from the wake tap, a short
delay chain off the port buffer. Its arrival W has to lie inside a window. It
must be late enough for ``vtx_valid``, which arrives 400 ps after the mean
arrival, and early enough for the wake registers to reach ``enable_fall``
before the falling edge of the same cycle. W shrinks at FF while the half
cycle stays 444 ps. A tap that meets the second bound at SS therefore meets
it at all corners, and the layout then behaves as the RTL does, with
``enable_fall`` seeing the wake registers of its own cycle. A tap at the mean
arrival would not do. At SS it lies after the falling edge and at FF before
it, and the falling stage would see a different cycle at each corner.

The figures are at SS with 5% OCV on the unshared parts of the clock paths,
about 50 ps of clock-to-output and about 30 ps of setup (estimates).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Budget
     - Slack at W = 250 ps
   * - ``vtx_valid`` into ``vertex_wake``
     - Arrives at 573 (mean, late) + 400 + 56 (port and input buffer) + 10
       = 1,039. Required 888 + W early - 27 - 32, so W must be at least
       about 220
     - +29 ps
   * - Wake tap into ``enable_fall``
     - W late + 50 + 45 (the OR and the count test) + 10, against 444 + 28 -
       20 - 27 = 424. W must be at most about 305
     - +58 ps
   * - ``core_busy_wake`` into ``enable_fall``
     - On the wake tap, as the row above
     - +58 ps
   * - ``enable_fall`` into the gate enable
     - 474 + 45 + 5 = 524 against 888 + 28 - 25 - 27 = 864
     - +340 ps
   * - ``gate_open`` into ``vtx_ready``
     - 261 + 50 + 20 (AND) + 35 (output buffer) = 366 against
       888 + 506 (mean, early) - 400 - 27 = 967
     - +600 ps, +260 ps after the hold padding below
   * - Core registers into ``core_busy_wake``
     - 888 + 250 - 27 - 32 - 573 - 50 = 456 ps for the wires and the OR. The
       column 3 stage of the spine is about 425 um from the wake tap
     - About +180 ps for column 3 (estimate)

We aim the wake tap at 250 ps at SS, which is about 150 ps at FF. Clocked
there, ``core_busy_wake`` takes its inputs from the late taps of the core
with most of a cycle to spare, and it reaches the falling stage in the same
half cycle as the other wake registers.

Because the wake tap is early, registers on it that drive registers behind
the gate launch well before those capture, and they need hold padding at FF.
The core registers into ``core_busy_wake`` launch late and need none.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - From
     - To
     - Padding at FF
   * - ``gate_open`` (wake tap)
     - ``vtx_in`` and the ``vtx_ready`` port (the hold of the port counts
       from the mean arrival, 373 late)
     - About 210 ps
   * - Request synchronizers (wake tap)
     - Acknowledge registers, accept logic and the enables of the hold copy
     - About 200 ps
   * - ``u_wake_reset`` (wake tap)
     - ``hold_count`` and ``enable_fall`` only
     - None

On the final layout the wake registers stand on two taps. The vertex
register is on a vertex tap aimed at 350 ps, because with the layout's port
buffer and wire it needs at least about 295 ps for the 400 ps input budget,
not the 220 ps above. ``core_busy_wake`` is on the vertex tap too since
release 1.1. With the rows inset from the die edge its OR tree was placed
from the left margin into the spine and back, and on the wake tap it missed
setup by 58 ps at global routing (runs/top-route-3.rst). The vertex tap gives
its inputs about 150 ps more, and it still reaches the falling stage within
the half cycle, as the vertex register does. The other wake registers, the
request synchronizers and ``u_wake_reset`` are on the wake tap, aimed at
200 ps so that the vertex tap's registers still reach the falling stage in
time, and the falling stage is clocked from the wake tap's falling edge.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Point on the final layout
     - SS (ps)
     - FF (ps)
   * - Wake and vertex taps, 12 registers
     - 194 to 347
     - 109 to 195
   * - Vertex tap, ``vertex_wake`` and ``core_busy_wake``
     - 346
     - 195
   * - Mean arrival at the top's port registers
     - 564
     - 353
   * - Mean arrival inside a partition
     - 568
     - 329

The tap figures come from the clock structure report of the global route
and the mean arrivals from sign-off (runs/release-1.1.rst). The top signs
off with +24.3 ps of setup at SS and +8.6 ps of hold at FF in both modes,
and none of the wake paths is among the worst. Sign-off checks that
registers on port paths are clocked within 44 ps of the mean arrival, so
``gate_open`` and ``vertex_wake`` are listed in its configuration as clocked
apart for pin timing.

Lane clock and coverage budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes keep their clock when the top gate closes. The clock pin of
each lane is fed from a second trunk and H-tree of the same shape as the
first, taken from the port buffer, with no delay chain. The lane thus leads
the mean arrival of its partition by the partition insertion plus the gate
delay, less the lane tap buffer and its wire to the lane in the notch. The
two paths part at the clock pin, and 5% OCV applies to each of them whole.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Quantity
     - SS (ps)
     - FF (ps)
     - Source
   * - A, H-tree arrival at the partition pin
     - 230.6
     - 144.3
     - Clock structure report
   * - I, partition insertion
     - 295.0
     - 165.8
     - Mean inside less pin
   * - g, root gate
     - 35
     - 22
     - Estimate
   * - b, lane tap buffer and wire past A
     - 41
     - 23
     - I less the undelayed lead in the Cerussite-RAST design review, row
       RA-4 (254 and 143)
   * - Lead L = I + g - b
     - 289
     - 165
     -
   * - Lead range used for the budgets
     - 254 to 300
     - 130 to 170
     -
   * - OCV, 0.05 (2A + L)
     - 36 to 38
     - 21 to 23
     -

The coverage ports of the partition get the budgets below, counted from its
mean clock arrival. Because one SDC serves all corners, each figure is the
worse of SS and FF, rounded to the safe side. The lane view gives 310 ps setup,
25 ps hold and 150 ps clock-to-output at SS, and 190, 15 and 95 ps at FF. As
in section "Partition port budgets", the Inside column is the time left
inside the partition for setup (888 - 27 - budget).

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 45

   * - Ports
     - Max (ns)
     - Min (ns)
     - Inside (ps)
     - Derivation
   * - ``cov_valid``, ``cov_data``, ``cov_last``, ``cov_blank`` (output)
     - 0.65
     - 0.09
     - 211
     - Max: setup 310 + L 300 + OCV 38 = 648 at SS (383 at FF). Min: L 130 -
       hold 15 - OCV 21 = 94 at FF (193 at SS). The outputs come straight
       from the ``stream_out`` registers
   * - ``cov_ready`` (input)
     - 0.01
     - -0.19
     - 851
     - Max: -L 130 + 95 + OCV 21 = -14 at FF (-68 at SS), raised to 0.01
       because sign-off wants every input's maximum at or after the mean
       arrival. Min: -L 300 + 150 - OCV 38 = -188 at SS (-98 at FF)

The computed lead L lies inside the range. It gives 637 and 127 ps for the
outputs and -47 and -177 ps for ``cov_ready``. The range holds while the lane
tap and its wire add at least about 30 ps at SS. A lane branch that reached
the lanes as early as the H-tree reaches the partition pins would lead by
330 ps and need 680 and -220 ps. The output budget leaves only the Inside time
above (888 - 27 - 650 ps) for the ``stream_out`` registers and their wires to
the pins. If the partition can't close that, the lane branch gets a short
delay chain. Each picosecond of it lowers the output budget and raises the
minimum of ``cov_ready`` by about a picosecond. The partition signs off with
these budgets (runs/part-signoff-3.rst). Its worst setup path at SS starts
at ``cov_ready`` with +28.0 ps, and the coverage outputs keep +67.3 ps.

The layout gives each lane tap two delay stages.
Without them the lane led its partition by 292 ps at SS, and the lane reset
from the spine, below, missed its setup by up to 28 ps at the clock tree
step. On the final layout of release 1.0 the lane clock pins are at 327 ps
at SS and 214 ps at FF, against a partition mean of 590 and 350 ps, which is
a lead of 263 ps at SS and 136 ps at FF. The FF lead fell 7 ps below the
range first used here (143 to 170 ps), so the range at FF now starts at
130 ps, 6 ps under the built lead, and the minimum of the outputs went from
0.10 to 0.09 ns with it. The other three budgets are unchanged, since they
are set at SS or stand on the safe side already. The partition's coverage
outputs had 146 ps of hold slack at FF against the old minimum
(runs/release-1.0.rst), so the change costs the layout nothing. The top's
sign-off also times the link with the real arrivals of both clocks.

The lane reset comes from the spine as ``part_rst_n``, and the lane view
gives it the same setup and hold as the coverage inputs. From
``reset_column`` on the boundary tap, at the mean arrival of the partition,
the path has 888 - 27 - 310 - 289 - 37 = 225 ps at SS for the register, the
AND and the wire from the column stage out to the lane. These take about
170 ps (estimate), which leaves about +55 ps. At FF the lead of the lane
works for hold, with at least +120 ps. ``u_core_reset`` stands on a logic tap
like the registers that it resets, and its release needs no padding. The
lane's two delay stages take 29 ps off the lead at SS (292 to 263 ps), which
this path gains.

Idle power budget
~~~~~~~~~~~~~~~~~

The top's idle target is 15% of its full-load standard-cell power,
0.15 x 4.705 = 0.706 mW (runs/power-2.rst). Before any layout we estimate
what is left at idle from the per-cell report of the idle run of power-2,
grouped by clock branch with the final netlist. The window of that run starts
after its four empty groups. Neither ``clk_en`` nor CORE_IDLE changes inside
it, and the gate can stay shut for the whole window. All figures are at
TT and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Idle, power-2 (mW)
     - Idle with the gate (mW)
     - Note
   * - Port buffer
     - 0.017
     - 0.017
     - Ungated, drives both trunks and the wake tap
   * - Trunk and H-tree
     - 0.157
     - 0
     - Behind the gate
   * - Partition taps and ``clk_en`` registers
     - 0.085
     - 0
     - Behind the gate
   * - Boundary taps (chains, trees, gates, registers)
     - 0.453
     - 0
     - Behind the gate
   * - Logic taps (chains, trees, gates, registers)
     - 1.747
     - 0
     - Behind the gate
   * - Lane taps
     - 0.283
     - 0.332
     - Second trunk and H-tree (0.157), the eight lane tap buffers (0.124)
       and their tree buffers (0.050), without the delay stages
   * - Wake tap and ungated registers
     - 0
     - 0.042
     - About ten delay cells and a driver (0.026), 11 registers (0.016)
   * - ``pclk`` tree, gates and interface registers
     - 0.085
     - 0.047
     - The gated banks stop once the refresh runs only on a change
   * - Data and hold cells
     - 0.003
     - 0.003
     -
   * - Leakage of all top cells
     - 0.104
     - 0.105
     -
   * - Total
     - 2.934
     - 0.546
     - 11.6% of full load, against 15%

The lane branch is the largest part of what remains, and its buffers are the
first place to look if the measured figure comes out higher. Each 1% of the
idle window with the gate open adds about 0.024 mW.

On the final layouts the top's cells take 0.668 mW at idle and 5.350 mW at
full load, 12.5% against 15% (runs/power-3.rst, estimates). The clock that
keeps running with the gate shut, the port buffer, the lane branch and the
wake and vertex taps, takes 0.605 mW of it. The total lies 0.12 mW above
the estimate, and full load rose from 4.705 to 5.350 mW with the gate,
the wake logic and the lanes' own trunk.


Resets
------

Both resets are asserted asynchronously and released synchronously through
the synchronizers of the top, one on each of ``clk`` (for the wake logic),
``core_clk`` and ``pclk``. ASAP7 scan flops have no asynchronous reset, so
all registers other than the synchronizers and the two reset pipeline
registers of the spine (below) are reset synchronously. Synchronous resets need clocks. This is why ``clk_en`` resets
to 1, the root gates of the partitions stay open during reset, and the core
reset is a wake term of the top gate. ``test_mode`` bypasses both
synchronizers.

What each reset does alone is given in the interface specification (section
"Resets"). These rules shape the design:

* After ``rst_n`` alone, the active table is reloaded from the staging copy
  and not from the shadow. A commit request that was pending is captured
  again after the reset.
* After ``rst_n`` alone, each partition clears both coverage buffers before
  ``tri_ready`` rises, and ``vtx_ready`` rises only when the table is loaded
  and all partitions are ready.
* ``presetn`` alone leaves the core untouched. The shadow keeps its contents,
  and reads of core registers wait for the first complete refresh.
* A commit copies the whole shadow, so the shadow must hold the identity
  wherever the core takes a reset as power-up. The APB side can't see the
  core's decision, so it sets the shadow to the identity on a wider rule: its
  view of ``rst_n`` (``u_core_reset_catch``) asserted during its own reset or
  in the two ``pclk`` cycles after it. The core sees the APB reset through a
  two-stage synchronizer on ``core_clk``, and a stopped core clock can hold
  that view a few ``clk`` cycles longer while the wake starts it, so two
  ``pclk`` cycles cover every overlap that the core takes as power-up. The
  wider rule also catches a reset alone that follows the other one closely,
  and the core then keeps its table. This is why the interface specification
  (section "Resets") sets a minimum spacing between two resets applied alone.
* The APB reset cuts an access at the edge at which the slave decides it. The
  shadow write and the request payload are qualified with the synchronized
  APB reset, so an access that is not in its last cycle at the first ``pclk``
  edge after ``presetn`` changes nothing.

``vtx_ready`` is ANDed with the synchronized core reset after its register.
The synchronizer output asserts asynchronously, so the vertex port accepts
no beat at the first clock edge after ``rst_n`` is asserted. ``apb_pready``
comes straight from its register, which the synchronized ``presetn`` clears
at the first ``pclk`` edge after the assertion. An access whose last cycle
meets that edge still completes, as APB allows, because the requester must
not drive ``apb_psel`` while it is in reset itself.

The partition reset of the spine is asserted by the ``rst_n`` pin, and only
its release goes through the spine. Each partition and its lane get
``reset_column[p % 4]``, where ``reset_root`` and ``reset_column`` are the
two pipeline registers, one at the spine root and one in the column stage.
Both clear asynchronously from the pin, as the reset synchronizers do. From
power-up the partitions are thus in reset before any clock edge. The two
registers then load the core reset in turn, and the release reaches each
column two cycles after the synchronizer releases. Asserting the reset from
the core reset through a gate beside each partition was tried first. It put a
path from the synchronizer in the left margin to all partition and lane pins
within one cycle, which missed setup into the far lanes by 320 ps.


Scan
----

Each partition has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``, and
the top has one chain for each clock domain, which makes 18 chains on the top
ports. Chains don't cross a clock domain or a partition boundary, and no chain
ends on the first stage of a synchronizer. The RTL carries the scan ports with
``scan_out`` tied low. The layout flow swaps the flops for scan flops after
the floorplan and stitches the chains by location after a first global
placement. The ASAP7 scan flop has only an inverted output. A chain can
therefore invert, and the chain flush allows for that. Shift runs with
``scan_en`` and ``test_mode`` high (section "Levels, clocks and modes"), and
both open the top gate through its test enable. Scan adds cell area, which the
floorplan allows for (section "Utilization").

A stuck-at capture cycle runs with ``test_mode`` high and ``scan_en`` low, on
the tester's 10 ns clock like the shift. The two differ only in the value of
``scan_en``. It selects D or SI at every scan flop, and holds the inferred
clock gates open through their SE pins in shift, while in capture they
follow their functional enables. Everything else that test mode changes
depends on ``test_mode`` alone, which is high in both: the root gates of the
top and the partitions are open, and the reset synchronizers pass ``rst_n``
and ``presetn`` straight through to the registers they reset. The clock
period, the uncertainty and the port budgets of both are the same (the
locked limits give capture the figures of shift). We therefore time both in
one mode: ``shift`` holds ``test_mode`` at 1 by case analysis and leaves
``scan_en`` free, with the same port budget as every other input. The timer
then checks the data paths into D, the scan paths into SI, the recovery and
removal of ``rst_n`` and ``presetn`` through the bypass, the gating checks
of the inferred gates' enables and the paths of ``scan_en`` itself, at SS
and FF. A separate ``capture`` mode would time a subset of these paths
again. Capture at speed (a launch and capture at 0.888 ns in test mode) is
not planned, so no mode times it.


MBIST
-----

MBIST runs March C- over both list SRAMs and both coverage SRAMs of all
partitions at once, through muxes in the SRAM wrappers. March C- makes ten
accesses to each word, so the 256-word lists set the run time: 2,562 cycles
from ``bist_start`` to ``bist_done``, or 2.28 us at 1.125 GHz. MBIST is
destructive.
Afterwards ``list_ctl``, ``tri_in`` and ``stream_out`` restart empty, and
both coverage buffers are cleared before ``tri_ready`` rises. ``busy`` stays
high throughout. The start rules and the registers are in the interface
specification (sections "APB registers" and "MBIST").

``mbist`` keeps a sticky fail flag for each of its four SRAMs (list0,
list1, cov0 and cov1). A flag is set by a mismatch in the read check of its
own SRAM and cleared by the reset and by ``bist_start``, like ``bist_fail``,
which stays the OR of the four. The flags leave the partition as
``bist_fail_sram[3:0]`` and come back through the spine's return stages
with ``bist_fail``. When the last partition reports done, ``bist_ctl``
captures the 32 bits into BIST_FAIL_SRAM from the same return stage and in
the same cycle as ``bist_fail_seen``, which it captures into
BIST_FAIL_PART. It clears both when it accepts a start, and a refused start
leaves them alone.

BIST_FAIL_SRAM is read like the counters. The refresh loads it into the
hold copy in ``perf`` together with STATUS, the copy holds it until the
acknowledge, and the ``pclk`` snapshot loads from the hold copy. A snapshot
therefore never mixes STATUS and BIST_FAIL_SRAM from different cycles, and
BIST_FAIL_PART bit p is the OR of BIST_FAIL_SRAM bits 4p to 4p + 3 in
every snapshot. The load strobe of the capture (an accepted start and the
end of a run) sets ``snapshot_stale``, and ``snapshot_stale`` is already a
term of ``core_busy_wake``, so the top gate stays open until the refresh
has copied the new value.


Floorplan
---------

The die holds two rows of four partitions along a horizontal spine that
carries all top logic. The upper row is placed R0 and the lower row MX, so
that the spine edge of each partition faces the spine and its notch lies at
the die edge. Vertex, APB, clock and test pins are on the left die edge,
within 60 um of the spine. The exception is the scan ports of the partitions
in columns 2 and 3, which are on the right die edge at the spine, so that
those chains stay short.

Each partition is an L. In R0 its spine edge is the bottom edge, and the top
right quarter of its rectangle is notched out for the serializer lane. The
half next to the spine (the spine half) holds the two list SRAMs under the
notch, with ``tri_in`` and setup beside them. The other half of the L (the
leg) runs beside the notch and contains the walker, the tester and the two
coverage SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Item
     - Size (um)
     - Placement
   * - Partition rectangle
     - 92 x 176 at first
     - The height stays at 176. The width is set from the scan netlist as
       derived below
   * - Notch
     - 46 x 88 at first
     - Half the width by half the height, a quarter of the rectangle at the
       outer corner. Holds the lane with 1 um clearance, which makes the
       first lane 44 x 86
   * - List SRAMs (256 x 128)
     - 16.72 x 84
     - In the spine half under the notch, one mirrored so that their pins
       face each other across a 12 um channel that holds ``list_ctl``
   * - Coverage SRAMs (64 x 64)
     - 8.36 x 28
     - In the leg against the inner edge of the notch, pins facing the tester
   * - Walker and tester
     - The leg
     - At the centre of the leg, with the offset expansion and broadcast
       registers in the middle of the tester array
   * - Spine
     - 12 wide
     - All top logic
   * - Gaps between partitions
     - 8
     - Top channels. No channel is wider than 12 um
   * - Die margin
     - 4
     - Between the outer partition edges and the die edge
   * - Die
     - 400 x 372
     - From the first outline (4 x 92 + 3 x 8 + 2 x 4 by 2 x 176 + 12 +
       2 x 4)

The fakeram pins all sit on one edge at M4. Two list SRAMs side by side with
their channel need 2 x 16.72 + 12 = 45.44 um, which fits the 46 um half width
of the first outline with 0.56 um to spare. The spine half is 88 um high for
84 um SRAMs. The two coverage SRAMs take 56 um of the 88 um inner edge of the
notch, and the coverage pins use the rest of that edge beside them.

Only A and B of the three edges and the block values (about 220 bits) cross
from setup into the leg. The tester forms the column and row offsets from A
and B in its first stage (section "Pipeline"), and the global route of the
partition showed no overflow in the leg (runs/part-route-1.rst).

Triangle and control pins are on the spine edge. There are 119 of them
(``tri_data`` and ``tri_valid`` 99, control, test and clock 20), and at a
0.5 um pitch they take about 60 um of the 92 um edge. The 68 coverage pins,
``cov_ready`` included, are on the inner edge of the notch next to the
coverage SRAMs, and the serial pins of the lane are on the die edge.
Partitions route on M2 to M6 with their power pins on M6. The top routes
signals on M2 to M7, and M7 is its only layer over the partitions.

Utilization
~~~~~~~~~~~

Utilization is (standard cells, taps and macros) over the area of the L, and
the floorplan check of the project measures it on each database. The
utilization figure of sign-off divides by the bounding rectangle and reads
lower. Because the lane box lies inside the bounding rectangle of its
partition by design, the floorplan check compares the lane with the L
outline.

The first outline gives these areas.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - um2
     - Derivation
   * - Rectangle
     - 16,192
     - 92 x 176
   * - Notch
     - 4,048
     - 46 x 88
   * - L
     - 12,144
     - Rectangle less notch
   * - Macros
     - 3,277
     - 2 x 16.72 x 84 + 2 x 8.36 x 28
   * - Cells at synthesis (estimate)
     - 3,300
     - About 27,000 cells at 0.12 um2 each

With these the L is at (3,300 + 3,277) / 12,144 = 54% at synthesis. That
figure does not last. The scan swap adds 11 to 13% (estimate), which brings
the cells to 3,729 um2 and the L to 58% at placement. Clock tree and repair
add another 8 to 24%, and the routed L would reach 60 to 65%.

We therefore size the outline from the scan netlist and allow for the middle
of the tree and repair growth (16%). With 3,729 um2 of cells after scan, 16%
growth gives 4,326 um2 routed. For a routed L at 54%, the L then has to be
(4,326 + 3,277) / 0.54 = 14,079 um2, and the rectangle 4/3 of that,
18,773 um2. We keep the height at 176 um and widen the rectangle, because the
list column is the part that is short of width. That gives a width of about
106.7 um on the 0.432 um grid of sites and M5 tracks, a notch of about
53.4 x 88 um, and 7.9 um to spare around the list SRAMs (estimate). With 8%
growth the routed L comes out at 52%, and with 24% at 56%. The first routed
run replaces the 16% with its measured growth, and the outline is set again
from that. Taps are small, but the floorplan script counts them too.

The lane view follows the notch with its 1 um clearance, and the die follows
the outline, to about 459 x 372 um for this estimate. The die height doesn't
change, and neither does the spine.

The first routed run measured 6% growth from the scan netlist, not 16%, and
the outline was set again from it. The routed partition is 106.704 x 176 um
with a notch of 53.352 x 88 um and a lane of 51.352 x 86 um, and its L is
54.0% used (runs/part-route-1.rst). The first sign-off run
(runs/part-signoff-1.rst) narrowed it to 106.272 x 176 um, with a notch of
53.136 x 88 um and a lane of 51.136 x 86 um. That outline was frozen
(18,704 um2, the locked outline goal) and is the one built since.

The top units are placed by fences that follow the data flow, because the top
can run east and west only in the spine and the die-edge bands. All logic of
the top (vertex path, APB registers, counters and snapshots, die table, BIST
control and synchronizers) shares a 27.6 um left die margin beside the host
pins. The triangle bus then runs east only once, and the wide buses between
these units (the 953-bit snapshot, the 736-bit shadow of the die table) stay
inside the margin. Each spine stage sits under the pins of its column, with
its ``clk_en`` register and the scan bypass mux of the column resets. The
channels between the columns hold only buffers and are 8 um wide, and the die
is 480.7 x 371.8 um. A first layout put the register block in an 11.8 um
channel between columns 0 and 1. Its buses ran along a strip one cell wide in
x there, and the global route overflowed in each run (runs/top-route-1.rst,
runs/top-route-2.rst). The 12 um limit on channels does not apply to the
left margin, which is a die margin and not a channel.

The top cells took about 4,700 um2 after the scan swap, 46% of the margin,
and the top's global route closed with no overflow
(runs/top-route-2.rst).


Clocking
--------

``clk`` enters on the left die edge at the spine, passes the port buffer and
the root gate, and runs as ``core_clk`` along a trunk to the midpoint of the
spine, 200 um in the first floorplan. From there a three-level H-tree reaches
the eight partition clock pins. The first level splits left and right to the
quarter points of the spine, the second level to the centres of the four
partition columns, and the third level up and down to the clock pins of the
upper and lower partition, which sit at the middle of their spine edges. A
second trunk and H-tree of the same shape, ungated, carries ``clk`` to the
lanes (section "Lane clock and coverage budgets").

Each ``clk_en`` register sits beside the clock pin of its partition on the
same tap, so that the enable path into the root ICG is short and sees little
skew. The other boundary registers of the spine are clocked from taps delayed
by the partition insertion delay, read from its timing view (about 300 ps,
estimate). The port budgets of the partition count from the mean clock
arrival at its registers, and these delayed taps line the launching and
capturing registers of the top up with that arrival. Without them, hold into
the partition at the fast corner would need thousands of delay cells in a
12 um spine. The lanes have no delay chain. Each lane leads its partition,
and the coverage budgets of the partition are derived with that lead
(section "Lane clock and coverage budgets").

Inside the partition, the clock tree is built below the root ICG. The SRAM
clock pins are taken off the tree before clock tree synthesis and hung on the
register tree afterwards, so that the SRAMs are not clocked far ahead of the
flops. ``pclk`` enters beside the APB pins and has a small tree at the left
end of the spine.

Signals cross between ``clk`` and ``pclk`` only through the synchronizer
wrappers. In the constraints these crossings are bounded by a maximum delay
with the hold check removed, each with its reason. No multicycle or false
path inside one clock is planned. The falling-edge stage of the top gate is
timed as a half-cycle path. An exception added later needs a proof or a
testbench assertion that shows it is safe.


Power grid and bumps
--------------------

The partition grid has M1 and M2 rails and M5 and M6 straps. The M5 straps
cross the M4 supply pins of the SRAMs, and the power pins of the partition
are on M6. The top grid adds M7 straps onto the M6 pins of the partitions,
and M8 and M9 straps under the bumps.

Bumps are on a 50 um grid with VDD and VSS in a checkerboard, so the nearest
bump of each rail is 71 um away on the diagonal. The first die holds
9 x 7 = 63 bumps, 32 on VDD and 31 on VSS. One feed point per bump
would concentrate the current on a single node of M9, which is thin. Each
bump is therefore given to sign-off as feed points spread over its pad on the
M9 straps, for a pad of 16 x 16 um (estimate). Full-load power is estimated
at the first layout, and the M8 and M9 straps are widened where it needs.


Budgets
-------

The list-read-to-write depth is derived in section "Pipeline" and the
``clk_en`` hold in section "Clock gating and ``clk_en``".

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Budget
     - Figure
     - Derivation
   * - Edge values
     - 31 bits in setup and walker, 24 bits in the tester
     - The extent L is at most 1,024 pixels, so A and B are at most 16L
       units. A sample lies at most L + 8 pixels from a vertex (a block can
       reach 7 pixels past the box), so ``|E| <= 2 * 16L * 16(L + 8)``,
       which is 541,065,216 at L = 1,024 and below 2^30. The offsets inside
       a block reach ``2 * 7 * 16 * 16L = 3,584L``, which is 3,670,016 and
       below 2^22. A block value saturated at plus or minus 2^22 therefore
       keeps the sign of each pixel and never gives a false zero. Its sums
       with the offsets stay below 2^23 and fit 24 bits
   * - Coordinates on the triangle bus
     - 16 bits
     - Rules 2 and 3 keep a sent triangle between -16,384 and 24,575
   * - Fill rate
     - 0.98 block per cycle per partition or better
     - The walker takes one block a cycle, switches triangles without a
       bubble, and needs 6 cycles (list read, setup and load) to start after
       an empty pipeline. ACTIVE also counts the cycles in which the
       triangles of the first tile wait in the list for its close. With F
       such cycles and B blocks, B / (B + F + 6) >= 0.98 needs
       B >= 49 (F + 6). The full-load test must therefore be long against its
       first group
   * - ``tri_ready`` slack
     - 12 beats accepted after ready falls, at most 10 in flight
     - 2 beats of margin
   * - IR drop at 1.0 x full load
     - Partition 0.4%, top 2.0%
     - The two shares add to 2.4% at full load, which is 3.0% at 1.25 times
       full load. That is the limit, with no margin left. The top takes the
       larger share because it carries the current of all eight partitions
       from the bumps
   * - SRAM power (estimate)
     - 4.0 mW a 256 x 128, 2.0 mW a 64 x 64 when enabled, 0.2 mW each when
       disabled
     - 12 mW a partition and 96 mW in all with all SRAMs enabled. The SRAM
       Liberty files of the kit charge about 3 mW a clock pin on their own,
       so the flow and sign-off read build-time copies without internal
       power and add these figures. The IR run of sign-off charges each SRAM
       its enabled figure, and the workload reports count enabled cycles.
       Any result that includes SRAM power is an estimate
   * - Idle power
     - Standard cells at most 15% of full load, at each level
     - At idle all root gates are closed, and a partition draws leakage and
       the clock up to its ICG. The top gate stops its trunk, H-tree
       and taps. The rest is estimated in section "Idle power budget"
   * - Two busy, six idle
     - At most 42% of full load
     - Because the target names no level, it is judged on the whole design,
       and the ratio of the top alone is recorded. Two busy partitions take at
       most 2/8 = 25% of full load, which leaves 17% for the top and six idle
       partitions. An idle partition wakes only for the blank tile of each
       group. That takes about 30 cycles (the way of the close to its blank
       beat, the ``clk_en`` hold and the busy test) against several hundred
       cycles for a dense group (estimate). The top gate stays open
       while any partition is busy
   * - SLVT
     - At most 32% of cells, at each level
     - The 192 sign tests and 24 row sums of the tester come first. At about
       30 cells a sign test and 60 a row sum they are about 7,200 cells, 27%
       of the partition (estimate). All of them in SLVT would use most of the
       budget. SLVT is therefore kept to paths that miss in LVT. The share is
       measured on the final netlist of each level
   * - Cells
     - Partition about 27,000 (estimate), top about 17,000 (estimate)
     - The partition was counted at the first synthesis, which also settled
       ``BLOCK_COLS`` (22,936 cells, runs/sizing.rst). The synthesized top
       is given by unit in section "Top size by unit". The limits files set
       twice the first estimates (54,000 and 34,000 cells), and the size
       check of sign-off allows synthesized cells up to 1.5 times those

Top size by unit
~~~~~~~~~~~~~~~~

The top's synthesized netlist in runs/top-signoff-1.rst has 26,272
cells, 8,709 of them registers, against the first estimate in section
"Budgets". The netlist is flat. Registers are counted by their instance
names, and each logic cell is shared out among the units whose registers it
feeds, in proportion to the registers it reaches.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Registers
   * - ``xform``
     - 6,823
     - 1,150
   * - ``perf``
     - 5,915
     - 1,886
   * - ``apb_regs``
     - 3,955
     - 1,747
   * - ``binner``
     - 3,637
     - 1,378
   * - ``die_table``
     - 3,376
     - 1,476
   * - ``spine``
     - 1,456
     - 593
   * - ``tri_asm``
     - 680
     - 332
   * - ``vtx_in``
     - 131
     - 111
   * - ``bist_ctl``
     - 107
     - 28
   * - Reset synchronizers
     - 9
     - 6
   * - Top-level registers, port and tie cells
     - 183
     - 2
   * - Total
     - 26,272
     - 8,709

Most of the difference from the estimate is storage that the interface
requires: three copies of the die table, the ``pclk`` snapshot of the core
registers with its core-side hold copy, the counters and the binner queue
(runs/sizing.rst). The wake unit and the stale flag of the top clock gating
add a few dozen cells, which are not yet counted.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets are at 0.888 ns at SS, counted from the mean clock arrival at the
registers of the partition, with 27 ps of setup and 8 ps of hold uncertainty.
The Inside column is the time left inside the partition for setup
(888 - 27 - budget). The coverage ports are budgeted for the early lane clock
in section "Lane clock and coverage budgets".

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Ports
     - Max (ns)
     - Min (ns)
     - Inside (ps)
     - Derivation
   * - ``tri_valid``, ``tri_data``
     - 0.25
     - 0
     - 611
     - Clock-to-output of the spine register on its delayed tap, and the
       buffered wire from the spine
   * - ``clk_en``
     - 0.30
     - 0
     - 561
     - The register sits on the tap of the partition pin and feeds the root
       ICG. The ICG is clocked about one insertion delay before the mean
       arrival, so the real path has about 561 ps less the insertion delay
       and the ICG setup, about 230 ps (estimate). Flat timing checks it
   * - ``bist_start``, ``rst_n``, ``part_id``, ``scan_en``, ``test_mode``
     - 0.30
     - 0
     - 561
     - Top registers on delayed taps. ``part_id`` is tied, and the test
       inputs are static in functional mode, but they get a budget so that no
       input is unconstrained
   * - ``tri_ready``, ``busy``, ``stat_block``, ``stat_active``,
       ``stat_stall``, ``bist_done``, ``bist_fail``, ``bist_fail_sram``
     - 0.30
     - 0
     - 561
     - The wire to the spine register on its delayed tap, and its setup. All
       are registered outputs

In ``shift``, ``scan_in`` and ``scan_out`` get 5 ns. The port budgets of the
top are locked in its limits file. The vertex link has 0.4 ns, APB 5 ns and
all other ports 0.4 ns in ``func``, and all ports have 5 ns in ``shift``.


Verification
------------

A Python reference model (``model/``) follows the interface specification
and writes the stimulus and expected tiles of each test into
``tests/cases/``. The model is checked by hand-worked tests. The
self-checking testbench (``tb/``) is written from the specification, not from
the RTL. It compares each beat on each lane with the expected tiles, reads
the counters over APB, and performs the control between phases (commits,
resets, MBIST, lane backpressure). The behavioral model of the lane stands in
for the black box. Each test is selected by ``+test=<name>``, and all twelve
finish in under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it drives and checks
   * - ``full_load``
     - A committed table with small rotations and offsets, and 8 or more
       groups of dense tiles for all eight partitions, with the lane always
       ready. It is the power workload and prints
       ``FIGURE fill_blocks_per_cycle``, the lowest BLOCKS / ACTIVE of the
       eight partitions
   * - ``partial_load``
     - Dense tiles for partitions 2 and 5. The other six get only closes and
       return blank tiles
   * - ``idle``
     - A few empty groups, then a long stretch with no traffic
   * - ``random``
     - Seeded random triangles over all dies and rotations, negative
       coordinates and random group origins
   * - ``fill_rule``
     - Shared edges, edges and vertices on pixel centres, thin slivers, a
       1,000-pixel sliver, triangles of 1,024 and 1,025 pixels, and
       back-to-back one-block triangles with opposite edge directions
   * - ``overflow``
     - Tiles of 256, 257 and 512 triangles in one partition, and an empty
       group
   * - ``backpressure``
     - ``cov_ready`` low for 200 cycles after word 5 of a long tile, then a
       short tile, then three empty groups under a second stall
   * - ``resets``
     - ``rst_n`` alone in mid-traffic after an uncommitted table write, with
       a vertex offered in the first cycle after the reset. ``presetn``
       alone during traffic, with a core register read in its first cycle.
       A commit interrupted by ``presetn`` and repeated. After a second
       power-up, table writes that ``presetn`` cuts in their setup cycle or
       behind a pending commit, which must change nothing, and one in its
       last cycle, which completes, each at several assertion times
   * - ``apb``
     - From time zero, a power-up, a commit of die 3 alone (the integration
       notes' example) with no table read before it, and one group of each
       die, whose counts show every other die at the identity. The same
       after overlapping resets with die 5. Then, after a second power-up,
       register map, reset values and error responses, a commit of a second
       table while partitions still rasterize, and a burst of reads during
       traffic
   * - ``errors``
     - Die mismatch, commands after one and two vertices, oversize, a
       reserved beat, and eight dropped triangles in a row, which must count
       as eight
   * - ``mbist``
     - A refused start during traffic, MBIST on the idle core, and traffic
       after MBIST compared in full
   * - ``clock_gate``
     - Partition 3 streams the last words of a tile under backpressure when
       the close of an empty group arrives. A partition left without beats
       must see ``clk_en`` fall and rise again before its next beat. Then the
       top gate must close at idle, and fresh reads must leave it
       closed. A vertex and a close are held across a wake and taken once
       each, vertices are offered in the cycles around the one in which the
       gate closes, and a reserved beat at idle must show in ERROR 200 cycles
       later. COMMIT, CLEAR and core reads are made with the core stopped,
       and two CTRL writes about 1 us apart. ``rst_n`` alone and ``presetn``
       alone come with the gate shut, each with an access in the first cycle
       after it. MBIST starts from idle and STATUS is read after it, a lane
       drains a stalled tile while the core is stopped, and scan shift and
       test mode must pass the clock with the enable low. A probe checks at
       each edge that neither ``vtx_ready`` nor ``gate_open`` was high before
       an edge that the gate held back. Last, ``rst_n`` alone is asserted in
       test mode, with the reset synchronizers bypassed and the gates held
       open: core registers must answer with ``apb_pslverr`` during the
       reset, the counters must read zero after it, and phase 3 is sent
       again and compared

Unit testbenches check the hardest units against the rule before the top
exists. The raster unit testbench drives items through setup, walker and
tester, and compares each mask against the rule over a few thousand random
and corner triangles, including buffer holds. Smoke testbenches of the
partition and of the top cover tile counts, blank tiles, overflow,
backpressure, reset, MBIST, the APB map and the transform. Each of these
testbenches must be seen to fail once on a deliberately broken copy.

Sign-off adds gate-level simulations of all tests on the synthesized and
final netlists, from random starts and from all ones, line and branch
coverage of 90% from RTL freeze, and mutants (30 drawn over all modules
and 20 in control logic at each level). A surviving mutant gets a better
test, or an argument and a proof that no input can expose it.

Our scripts cover the rest:

* A scan shift simulation on the final netlists flushes a pattern through
  all 18 chains in ``shift`` mode, allowing for inverting flops.
* A short four-state simulation applies both resets from an unknown state
  and checks that no control output of either level is unknown afterwards.
* Flat timing reads the netlists and parasitics of both levels' sign-off
  runs, each partition copy by its instance path, and times setup at SS and
  hold at FF across the hierarchy. It checks the delayed taps, the lane
  clocking and the ``clk_en`` path, which neither level can see alone. The
  port budgets come from the top's delivered SDC of the corner, which states
  them against sign-off's reference register. The committed SDC would pick
  the register nearest the mean clock arrival of the flat design, mostly
  partition registers, and so move the budgets.
* Power on the ``partial_load`` and ``idle`` tests, at TT with the same
  settings as the full-load power of sign-off, gives the two-busy and idle
  ratios of section "Budgets".
* Surviving mutants are applied by hand to a copy of the RTL and run
  through the bench (``make mutant-probe``), and those that no port can
  expose are proved equivalent on their own logic (``make mutant-proofs``),
  as recorded in runs/mutants-1.rst.
* The floorplan check holds the placed partition and the flow settings to
  the L utilization, keep-outs, pin sides, macro orientation, scan chains
  and routing layers. The lane view check fails if the setup of any ``cov_``
  input at SS is below the lane setup of section "Lane clock and coverage
  budgets". The SLVT share is counted on each final netlist.

A check that the project writes must be seen to fail once on a bad input,
and a check that can't run counts as failed. Which of these checks have run,
and with what result, is recorded in ``runs/``.


Sign-off
--------

Each level is signed off by the installed ``signoff`` command with its
configuration (``signoff/rast_part.toml`` and ``signoff/rast_top.toml``),
which includes the locked limits. The partition runs whole first, and its
timing views, with which the top is laid out and signed off, are written on
that run's SPEF. The top then needs the PASS of that run on the same GDS and
RTL, and simulates the partitions as RTL. The design is signed off when one run of ``make signoff``
from a clean checkout gives SIGNOFF PASS at both levels and our scripts pass.
Until then each miss stands in ``signoff/pending`` with its figure.

On each landing, CI runs ``signoff run --only lock,design,bench``, with
mutants from the first landing whose testbench passes and coverage from RTL
freeze. It also runs the partition flow through global placement, and fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. It then proves that netlist equivalent to the
RTL, runs ``signoff run --early`` on each level, and runs the floorplan
check.


RTL freeze
----------

The RTL is frozen from commit fdfa16c, the last change to ``rtl/`` before the
freeze. At that point the testbench covered 100% of lines and branches in the
partition (runs/part-signoff-2.rst) and 99.8% of lines and 99.4% of branches
in the top (``signoff run --only coverage`` on the top), above the coverage
required in section "Verification". From freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it names that reason. Four such changes followed:

* the partition reset of the spine (section "Resets")
* the top clock gating (section "Top clock gating")
* the MBIST result by SRAM (section "MBIST result by SRAM")
* the die table shadow at power-up, and the shadow write and request
  payload qualified with the APB reset (section "Resets")


MBIST result by SRAM
--------------------

BIST_FAIL_SRAM (interface specification, section "MBIST") tells which of
the 32 SRAMs failed, where BIST_FAIL_PART only names the partition.

The partition keeps one fail flag per SRAM in ``mbist`` and sends the four
as ``bist_fail_sram[3:0]``, with pins beside ``bist_fail`` on the spine
edge. In the top each return register of the spine carries the four bits
with the partition's other outputs, ``bist_ctl`` captures them in the cycle
of BIST_DONE, and ``perf`` and ``apb_regs`` hold them in the hold copy and
the snapshot like every other core register.

Timing of the fail bits
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Path
     - Budget
     - Derivation
   * - ``bist_fail_sram`` out of the partition
     - 0.30 ns, like every partition output
     - The flags are registers in ``mbist``, and the budget covers the wire
       to the return register of the column stage on its delayed tap and
       its setup (section "Partition port budgets")
   * - Partition to ``bist_ctl``
     - One return register per spine column
     - Sent straight to ``bist_ctl`` in the left margin, the bits of
       partitions 3 and 7 would cross about 400 um in one cycle. That needs
       about 340 ps outside the partition (about 260 ps of wire, 30 ps of
       setup and 50 ps because the capture register's tap leads the mean
       arrival of the partition), against the 300 ps of the output budget
       (estimates). In the return stages the bits travel with
       ``bist_fail``, one column a cycle
   * - Capture in ``bist_ctl``
     - One cycle from the column-0 return stage
     - The same path as ``bist_fail_seen`` into BIST_FAIL_PART, from the
       same register word
   * - Hold copy and snapshot
     - As the existing snapshot payload
     - The hold copy loads on the refresh and holds until the acknowledge,
       and the ``pclk`` copies load on the synchronized acknowledge. The
       new bits are part of the payload qualified by the refresh handshake,
       and the constraints between ``clk`` and ``pclk`` do not change

Open points
-----------

These are known from runs or from reasoning and are not settled.

* The macro check of sign-off compares bounding boxes. Each lane lies
  inside the bounding rectangle of its partition, in the notch that the
  partition abstract leaves open, so the check reports eight overlaps at the
  top. The project's lane check holds all eight lanes clear of the L's
  obstructions, and the row stays on the pending list as a tool row. It was
  tried again with sign-off 1.6d for releases 1.1, 1.3 and 1.4 and reported
  the same eight overlaps (runs/release-1.1.rst, runs/release-1.3.rst,
  runs/release-1.4.rst).
* The cross-clock exceptions between ``clk`` and ``pclk`` stand between
  whole clocks, because synthesis leaves a register ungated once an
  exception names it. Each crossing's payload is qualified by a
  synchronized request, which the crossings check of sign-off reads, but the
  exceptions themselves are wider than the payloads.
* Of the six mutants that survived release 1.0's draw, 25 and 8 are
  caught, 20, 104 and 102 are proved equivalent, and 22 is proved
  equivalent in functional mode (runs/mutants-1.rst, runs/mutants-2.rst).
  The current draws leave 20, 102 and 104 in the partition and 22 in the
  top (runs/release-1.4.rst). Mutant 102's proof assumes the MBIST start rule, read from the RTL
  and not proved. Mutant 22 ties partition 4's root gate's test enable low,
  and it shows only in a scan shift of the netlist. Mutant 8 (a ``clk_en``
  bit of the spine's far column stages) is not equivalent: ``presetn``
  asserted alone in the snapshot refresh after partition 4's last beat
  closes the core gate two cycles early. The ``resets`` run catches it with
  the core clock at 8 ns. At the nominal clocks no port was seen to show
  it. ``make mutant-proofs`` fails, because the queue lemma of mutant 8's
  functional-mode proof gave no verdict in 1,800 s. On the current sources
  only proofs 20 and 8-refresh and the failing case 8-spine were run
  again.
* The scan enable reaches the scan flops of the top through four delay
  cells that the route stage's repair script puts after the port
  (runs/top-capture-1.rst), which leaves +120.9 ps of hold at FF on those
  paths and costs shift setup the same delay.
* The slack tolerance of the hand-off read-back covers one partition
  boundary on a path, not several.
* The MBIST result by SRAM rests on reasoning in a few points. The stale
  term of BIST_FAIL_SRAM always
  fires a cycle before a STATUS change would set the flag, so no APB test
  can see it. STATUS and BIST_FAIL_SRAM cannot both be read from the
  snapshot whose refresh spans the end of MBIST, so the bench checks each of
  them from such a snapshot in separate runs. MBIST on the final netlists
  plants one stuck SRAM a run, and the four-state reset check does not read
  0x024. The spine's 80 new return bits load every cycle, with no clock
  gate, which costs clock power only while the core clock runs.
* The ``resets`` run's cut table write behind a pending commit would also
  pass without the reset qualification of the shadow write, because the
  commit's acknowledge holds the write on the same edge. The other cut
  writes of that run test the qualification.
* The release of the spine's column stage into each lane pin may pulse
  within a cycle when a short core reset ends on the edge that clears the
  column stage. Every load samples ``rst_n`` on a clock edge with setup
  and hold timed, so the pulse is not sampled. This rests on the partition
  and lane views and has no simulation of its own.
* The fill figure includes the fill time of the first tile, and it depends
  on the length of the full-load test as much as on the walker.
* All SRAM timing and power rest on the kit's typical-only views and are
  estimates.
