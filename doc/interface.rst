Cerussite-RAST interface specification
======================================

Cerussite-RAST takes die-relative triangle vertices from the host on a 64-bit
valid/ready link, moves each vertex into panel coordinates with its die's
offset and rotation, and returns a 1-bit coverage image tile by tile on eight
serializer lanes. This specification defines what can be seen at the top
ports, at the partition ports and in the APB registers. The reference model in
``model/`` follows it, and the testbench checks the design against that model.

Numbers
-------

Coordinates are two's complement fixed point with four fraction bits, and one
unit is 1/16 pixel. A tile is 64 x 64 pixels (1,024 units on a side). Pixel
``(i, j)`` of a tile is sampled at its centre, 8 units right of and 8 units
below its top-left corner. The y axis points down, and pixel row 0 is the top
row of a tile.

Top-level ports
---------------

All ports except ``pclk``, ``presetn`` and the APB bus are in the ``clk``
domain.

============================ ====== ======= ============================================
port                         dir    width   function
============================ ====== ======= ============================================
``clk``                      in     1       core clock, 1.125 GHz
``rst_n``                    in     1       core reset, active low, asynchronous assert
``pclk``                     in     1       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                  in     1       APB reset, active low, asynchronous assert
``vtx_valid``                in     1       vertex link valid
``vtx_ready``                out    1       vertex link ready (registered, low while the core is stopped)
``vtx_data``                 in     64      vertex or command beat
``apb_paddr``                in     12      APB byte address
``apb_psel``                 in     1       APB select
``apb_penable``              in     1       APB enable
``apb_pwrite``               in     1       APB write
``apb_pwdata``               in     32      APB write data
``apb_prdata``               out    32      APB read data
``apb_pready``               out    1       APB ready
``apb_pslverr``              out    1       APB error response
``ser_p``, ``ser_n``         out    8 each  serializer lane outputs, one pair a partition
``scan_en``                  in     1       scan shift enable
``test_mode``                in     1       test mode (clock gates open, reset synchronizers bypassed)
``scan_in``, ``scan_out``    in/out 18      scan chains: bit 0 ``clk`` domain of the top, bit 1 ``pclk``
                                            domain, bits 2 + 2p and 3 + 2p the two chains of partition p
============================ ====== ======= ============================================

A transfer on the vertex link happens on a rising ``clk`` edge with both
``vtx_valid`` and ``vtx_ready`` high. The host must hold ``vtx_data`` stable
while ``vtx_valid`` is high and the beat is not yet accepted. The host may
lower ``vtx_valid`` before its beat is transferred, and the beat is then not
taken.

Vertex link beats
-----------------

The two top bits of ``vtx_data`` give the beat's kind.

====== ======== =============================================================
kind   name     fields
====== ======== =============================================================
0      vertex   ``[61:59]`` die index, ``[47:24]`` y, ``[23:0]`` x (24-bit signed die coordinates)
1      open     ``[19:0]`` group column G, ``[43:24]`` tile row R (20-bit signed)
2      close    none
3      reserved none. The beat is accepted and discarded, and ERROR.BAD_KIND is set.
                Pending vertices stay pending
====== ======== =============================================================

Bits not listed are ignored. Three consecutive vertex beats form one
triangle. An open beat starts tile group (G, R), one tile row of eight
adjacent tile columns, with its origin at ``(8192 G, 1024 R)`` in panel
coordinates. Partition p owns the tile whose top-left corner is
``(8192 G + 1024 p, 1024 R)``. A close beat ends the group, and each
partition then sends one tile to its lane. The host sends the triangles of a
group between its open and close beats, and a triangle that touches several
groups is sent once in each. Vertices that arrive before the first open beat
after reset use the origin (0, 0).

Transform
---------

Each vertex of die d is moved with entry d of the active die table:

* ``x' = ((c * x - s * y + 32768) >>> 16) + ox``
* ``y' = ((s * x + c * y + 32768) >>> 16) + oy``

Here c and s are 18-bit signed Q2.16 numbers, and ox and oy are 28-bit signed
numbers in 1/16 pixel. ``>>>`` is an arithmetic shift, and all sums are exact.
The results are 29-bit signed panel coordinates, and the group-relative
coordinates are ``gx = x' - 8192 G`` and ``gy = y' - 1024 R``.

After power-up the active table holds the identity for all dies (c = 65536,
s = 0, ox = oy = 0). A new table is written into the APB shadow and made active
by a commit (see `Die table commit`_).

Triangle assembly and binning
-----------------------------

For each triangle the top applies these rules in order.

1. If the three vertices do not carry the same die index, the triangle is
   dropped, DROP_DIE is incremented and ERROR.DIE_MISMATCH is set.
2. The bounding box of the group-relative coordinates is formed. If
   ``xmax - xmin > 16384`` or ``ymax - ymin > 16384`` (wider or taller than
   1,024 pixels), the triangle is dropped, DROP_OVERSIZE is incremented and
   ERROR.OVERSIZE is set. A triangle of exactly 1,024 pixels is kept.
3. Partition p is in the triangle's mask when ``xmax >= 1024 p``,
   ``xmin <= 1024 p + 1023``, ``ymax >= 0`` and ``ymin <= 1023``. A triangle
   with an empty mask is discarded and counted in CULLED, which is not an
   error.
4. Otherwise the triangle is sent once to each partition in its mask and
   counted in TRIANGLES.

An open or close beat that arrives while one or two vertices are pending
discards them, adds their number to DROP_ORPHAN and sets ERROR.ORPHAN. The
command itself is then processed normally. Triangles leave the top in the
order in which their last vertices arrived, and a close reaches each
partition after all triangles sent before it.

Triangle bus
------------

The triangle bus is the partition input. ``tri_data[97:0]`` is one broadcast
bus with a ``tri_valid`` for each partition, and the partition returns a
registered ``tri_ready``.

=========== ===================================================================
bits        field
=========== ===================================================================
``[97:96]`` kind: 0 triangle, 1 close. Codes 2 and 3 are never sent
``[15:0]``  x0, group-relative, 16-bit signed
``[31:16]`` y0
``[47:32]`` x1
``[63:48]`` y1
``[79:64]`` x2
``[95:80]`` y2
=========== ===================================================================

A close beat carries zero coordinates. Rules 2 and 3 of the binner guarantee
that all coordinates of a sent triangle fit 16 bits.

``tri_ready`` is not a combinational handshake. The partition lowers it when
its input FIFO has room for 12 beats or fewer, and it accepts all beats with
``tri_valid`` high, including up to 12 beats, counted from the first cycle in
which ``tri_ready`` is low at its pin. The top sends a beat only while the ready of the
partition, as seen through the spine, is high, and it has at most 10 beats in
flight toward a partition. ``tri_ready`` is low while the partition is in
reset, clears its coverage buffers or runs MBIST.

Rasterization
-------------

Each partition works in tile coordinates ``xt = gx - 1024 p`` and
``yt = gy``. For a triangle with vertices ``v0, v1, v2``:

* ``area2 = (x1 - x0)(y2 - y0) - (y1 - y0)(x2 - x0)``. A triangle with
  ``area2 = 0`` covers nothing and walks no block. A triangle with
  ``area2 < 0`` has ``v1`` and ``v2`` exchanged first.
* Edge k runs from ``va`` to ``vb`` (``v0 -> v1``, ``v1 -> v2``, ``v2 -> v0``)
  with ``A = ya - yb``, ``B = xb - xa`` and
  ``E(x, y) = A (x - xa) + B (y - ya)``. E is positive inside.
* An edge is a top-left edge when ``A > 0`` (a left edge), or ``A = 0`` and
  ``B > 0`` (a top edge).
* Pixel ``(i, j)`` of the tile is covered when, for all three edges,
  ``E(16 i + 8, 16 j + 8) > 0``, or it is 0 and the edge is a top-left edge.

This is the edge function and top-left rule of the reference on tile-based
triangle scan (Tile型三角形多向并行扫描算法的设计, section 2.1), written with
positive values inside and y pointing down.

The walker visits the blocks of the bounding box clipped to the tile. The
pixel columns of the box run from ``i_lo = max(0, ceil((xmin - 8) / 16))`` to
``i_hi = min(63, floor((xmax - 8) / 16))``, clipped to the tile, and ``j_lo``
and ``j_hi`` are formed likewise for y. The triangle walks each block that
holds a pixel column in ``i_lo..i_hi`` and a pixel row in ``j_lo..j_hi``. A
block is ``BLOCK_COLS`` pixels wide and 8 pixels tall, and blocks are walked
row by row, left to right. The triangle walks no block when ``i_lo > i_hi`` or
``j_lo > j_hi``. Each walked block counts once in the BLOCKS counter of the
partition, whatever its coverage.

Coverage accumulates by OR over all triangles of the tile, so the order of
triangles within a tile does not change the result.

Coverage link
-------------

The coverage link runs from the partition output to the lane input.

============== ===== ===================================================
port           width function
============== ===== ===================================================
``cov_valid``  1     beat valid
``cov_ready``  1     lane ready
``cov_data``   64    one 8 x 8 word of coverage
``cov_last``   1     last beat of a tile
``cov_blank``  1     the tile has no covered pixel and is sent as one beat
============== ===== ===================================================

A beat is transferred on a rising ``clk`` edge with ``cov_valid`` and
``cov_ready`` both high. The partition holds all outputs stable while
``cov_valid`` is high and the beat is not accepted.

Each close beat that a partition receives gives one tile on its lane, in the
order of the close beats. A tile in which some pixel is covered is sent
as 64 beats. Beat k carries the 8 x 8 word at block row ``k / 8`` and block
column ``k % 8`` of the tile, and bit ``8 r + c`` of ``cov_data`` is pixel
``(8 (k % 8) + c, 8 (k / 8) + r)``. ``cov_last`` is high on beat 63, and
``cov_blank`` is low on all 64. A tile with no covered pixel is sent as a single
beat with ``cov_blank`` and ``cov_last`` high and ``cov_data`` zero.

The lane may hold ``cov_ready`` low for any number of cycles. The partition
then stops rasterizing only when both coverage buffers are taken, and the top
stops sending to that partition only when neither of its lists can take
another triangle and its input FIFO is full.

Partition control ports
-----------------------

=================== ===== ===== ================================================================
port                dir   width function
=================== ===== ===== ================================================================
``clk``             in    1     core clock
``rst_n``           in    1     partition reset from the spine, active low, synchronous, at least
                                3 ``clk`` cycles long
``clk_en``          in    1     enable of the partition's root clock gate
``busy``            out   1     the partition holds work, or is in reset, clearing or MBIST
``stat_block``      out   1     one-cycle pulse for each block walked
``stat_active``     out   1     high in each cycle in which a triangle of the partition is in
                                its list, setup or walker
``stat_stall``      out   1     high in the cycle after each cycle with ``cov_valid`` high and
                                ``cov_ready`` low
``bist_start``      in    1     one-cycle pulse that starts MBIST
``bist_done``       out   1     MBIST finished, held until the next ``bist_start`` or reset
``bist_fail``       out   1     MBIST found a fault, the OR of ``bist_fail_sram``, valid while
                                ``bist_done`` is high
``bist_fail_sram``  out   4     MBIST found a fault in SRAM s in bit s, valid while ``bist_done``
                                is high (see `MBIST`_)
``part_id``         in    3     partition index p, tied at the top
``scan_en``         in    1     scan shift enable
``test_mode``       in    1     test mode
``scan_in``         in    2     scan chain inputs
``scan_out``        out   2     scan chain outputs
=================== ===== ===== ================================================================

The root clock gate passes the clock while ``clk_en`` is high, while the
partition reset is asserted, and while the partition clears its coverage
buffers or runs MBIST. ``busy`` is high through reset, the clear and MBIST,
and whenever a beat is in the input FIFO, a list, the pipeline, a coverage
buffer or the stream output. The three ``stat_`` outputs are registered, and
the top counts them in the ``clk`` domain. ``stat_block`` and ``stat_active``
are delayed by the same cycle as ``stat_stall``, so a ``stat_block`` pulse
comes with ``stat_active`` high.

The top raises ``clk_en`` at least two cycles before it sends the first beat
to a stopped partition. It lowers ``clk_en`` only after a fixed hold of 16
cycles since the last beat sent to that partition, and then only once ``busy``
has been low for two consecutive cycles. The hold covers the spine stages, the
input FIFO of the partition and the return path of ``busy``, so that a beat
that was just sent is seen as busy before the test starts. ``clk_en`` is 1 after
reset.

APB registers
-------------

The APB slave follows the AMBA APB protocol with wait states and error
responses. Addresses are byte addresses, and each register is 32 bits wide at
a word address. A register marked core is kept in the ``clk`` domain and read
from a ``pclk`` copy, the snapshot, which is refreshed whenever a core register
has changed since the last refresh. A core event is visible in its register
no later than 16 ``pclk`` cycles after it happened. Counters and ERROR include
every beat sent once STATUS reads CORE_IDLE in a read that starts 16 ``pclk``
cycles or more after the last beat's transfer.

============== =============== ====== ====== =============================================================
address        name            access domain function
============== =============== ====== ====== =============================================================
0x000          ID              RO     pclk   0x5241_0002
0x004          CTRL            WO     pclk   bit 0 COMMIT, bit 1 BIST_START, bit 2 CLEAR. Reads 0
0x008          STATUS          RO     both   see below
0x00C          ERROR           RO     core   sticky: bit 0 OVERSIZE, bit 1 DIE_MISMATCH, bit 2 ORPHAN,
                                             bit 3 BAD_KIND
0x010          DROP_OVERSIZE   RO     core   triangles dropped by rule 2
0x014          DROP_DIE        RO     core   triangles dropped by rule 1
0x018          DROP_ORPHAN     RO     core   vertices discarded by a command beat
0x01C          CULLED          RO     core   triangles with an empty mask
0x020          TRIANGLES       RO     core   triangles sent to at least one partition
0x024          BIST_FAIL_SRAM  RO     core   MBIST fault of SRAM s of partition p in bit 4p + s (see `MBIST`_)
0x100 + 16 p   BLOCKS          RO     core   blocks walked by partition p
0x104 + 16 p   ACTIVE          RO     core   cycles with ``stat_active`` of partition p high
0x108 + 16 p   STALL           RO     core   cycles with ``stat_stall`` of partition p high
0x200 + 16 d   COS             RW     pclk   shadow c of die d, bits [17:0], read sign-extended
0x204 + 16 d   SIN             RW     pclk   shadow s of die d, bits [17:0], read sign-extended
0x208 + 16 d   OX              RW     pclk   shadow ox of die d, bits [27:0], read sign-extended
0x20C + 16 d   OY              RW     pclk   shadow oy of die d, bits [27:0], read sign-extended
============== =============== ====== ====== =============================================================

Counters are 32 bits wide, wrap, and are cleared by ``rst_n`` and by
CTRL.CLEAR. Any other address, or a write to a read-only register, completes
with ``apb_pslverr`` high and changes nothing. Read data of an erroring access
is zero. Bits that no table names read 0, and writes to them are ignored.

STATUS bits:

===== ================= ====== =================================================
bit   name              domain meaning
===== ================= ====== =================================================
0     COMMIT_PENDING    pclk   a commit has been requested and not yet acknowledged
1     CLEAR_PENDING     pclk   a CLEAR has been requested and not yet done
2     BIST_RUNNING      core   MBIST is running
3     BIST_DONE         core   the last MBIST has finished
4     BIST_FAIL         core   the last MBIST found a fault in some partition
5     BIST_REFUSED      pclk   the last BIST_START was refused
6     CORE_IDLE         core   no beat is held anywhere in the core and no partition is busy
7     TABLE_VALID       core   a committed table is held in the core
15:8  BUSY              core   ``busy`` of partition p in bit 8 + p
23:16 BIST_FAIL_PART    core   fault in partition p in bit 16 + p, the OR of
                               BIST_FAIL_SRAM bits 4p to 4p + 3
===== ================= ====== =================================================

Reads of core registers and of the core bits of STATUS are served as follows.

* Normally such a read completes without wait states from the snapshot, and
  it does not start a stopped core.
* When the snapshot is stale, because some core register has changed since
  the last refresh, the read waits with ``apb_pready`` low for the first
  refresh that completes in or after its first cycle, and returns the value
  of that refresh. The wait is about 5 ``pclk`` cycles. It is no longer than
  the refresh in progress and one more, at most 10 ``pclk`` cycles at the
  rated clocks, however often the core counts meanwhile.
* After ``presetn`` or ``rst_n`` is released, the read waits with
  ``apb_pready`` low until the first complete refresh from the core after that
  reset has arrived (at most 10 ``pclk`` cycles at the rated clocks). It never
  returns a value from before the reset.
* While the core is in reset (``rst_n`` asserted, or its synchronizer not yet
  released, as seen in the ``pclk`` domain), the read completes at once with
  ``apb_pslverr`` high, whatever the state of the snapshot.

An event that happens a few ``pclk`` cycles before a read may not have made
the snapshot stale yet. The read then returns the value from before the
event, within the 16-cycle bound above.

Die table commit
----------------

The die table has three copies: the APB shadow in the ``pclk`` domain, and the
staging copy and the active copy in the ``clk`` domain. The shadow is set to
the identity at power-up (see `Resets`_), so until they are written the table
registers read COS 0x0001_0000 and SIN, OX and OY 0, and a commit leaves every
die that has not been written since power-up at the identity. The staging
copy has no reset.

1. Software writes COS, SIN, OX and OY of the dies that change, then writes
   CTRL.COMMIT.
2. The request crosses to the core, which copies the whole shadow into the
   staging copy within 8 ``clk`` cycles of seeing it and sets TABLE_VALID.
   COMMIT_PENDING is high from the write until the capture has been
   acknowledged in the ``pclk`` domain.
3. The staging copy becomes the active copy before the first vertex of the
   next triangle enters the transform. A triangle is thus not transformed
   partly with the old table and partly with the new one.

A write to a die table register while COMMIT_PENDING is high waits with
``apb_pready`` low until the capture is acknowledged, so that the captured
table is the one that was committed. If the core is in reset (as seen in the
``pclk`` domain) at that time, the write completes with ``apb_pslverr`` high and changes nothing. A read of the
table does not wait.

CLEAR and BIST_START go through the same request crossing. A write of 1 to
BIST_START waits with ``apb_pready`` low until the core has decided. The core
starts MBIST only when CORE_IDLE is set. Otherwise the write completes with
``apb_pslverr`` high, and BIST_REFUSED is set until the next BIST_START write.
While MBIST runs, ``vtx_ready`` is low. Writing several CTRL bits at once
performs them in the order COMMIT, CLEAR, BIST_START.

Core clock stop
---------------

The core stops its clock when it has nothing to do: no beat held anywhere, no
partition enabled, no APB request in progress, no MBIST, and no core register
changed since the last snapshot refresh. The clock runs on for 4 edges after
the last of these has ended, and then stops. The lanes keep running, and the
APB side is not affected.

While the core is stopped, ``vtx_ready`` is low. It is also low in the cycle
in which the core stops, so that no transfer falls on an edge that the core
doesn't see. A beat offered to a stopped core starts it and is taken once.
With ``vtx_valid`` rising in cycle k, ``vtx_ready`` is low in cycles k and
k + 1 and, unless something else holds it low, high from cycle k + 2. The
beat is then transferred at the third rising edge after ``vtx_valid`` rose.
``vtx_ready`` can also read 0 in one more cycle at the start of a wake with
another cause. The host holds the beat as in any other cycle with
``vtx_ready`` low.

An APB request (COMMIT, CLEAR, BIST_START) and an assertion of ``rst_n`` start
the core too. They behave as described in their sections, with a few cycles
of ``clk`` added to their latency.

Resets
------

Both resets are asserted asynchronously and released synchronously, through
the synchronizers at the top. All registers except the synchronizers and the
spine's partition reset stages are reset synchronously from the synchronized
reset.
``test_mode`` bypasses both synchronizers.

Power-up asserts both resets together. The shadow and the core's table then
hold the identity, and TABLE_VALID is 0. The core tells power-up from a core reset alone by
seeing ``presetn`` asserted during its reset, through a synchronizer on the
core side. Two resets applied alone must be at least 4 ``pclk`` cycles
apart, from the release of one to the assertion of the other, in either
order. Closer together, the shadow can return to the identity while the core
keeps its table and TABLE_VALID.

``rst_n`` alone
  The whole ``clk`` domain, the eight partitions included, returns to its
  reset state. Beats in flight are lost, and a tile that was being streamed is
  cut off without ``cov_last``. Counters, ERROR and the MBIST result are
  cleared (see `MBIST`_). The staging copy and TABLE_VALID are kept, and the
  active table is reloaded from the staging copy before ``vtx_ready`` rises
  (from the identity if TABLE_VALID is 0). A commit request that was pending
  is captured again after the reset. Each partition clears both coverage
  buffers (64 cycles) before its ``tri_ready`` rises, and ``vtx_ready`` rises
  only when the table is loaded and all partitions are ready. Reads of core
  registers return ``apb_pslverr`` until the reset has ended. Registers in the
  ``pclk`` domain and the shadow are unchanged.

``presetn`` alone
  The ``pclk`` domain returns to its reset state except for the shadow, which
  keeps its contents. ``apb_pready`` is low while ``presetn`` is asserted, and
  no access is accepted. A write that has not reached its last cycle at the
  first ``pclk`` edge after the assertion changes neither the shadow nor a
  request. A pending commit, CLEAR or BIST_START request is
  abandoned. The core has captured either the whole shadow or none of it.
  Software must write COMMIT again, which captures the unchanged shadow once
  more. The core domain with its counters, ERROR, MBIST result and tables is
  unchanged, and traffic continues. Reads of core registers wait until the
  first refresh after the reset.

No port accepts a transfer while the logic behind it is in reset.
``vtx_ready`` is low from the first ``clk`` edge after ``rst_n`` is asserted
until the end of the reload, and ``apb_pready`` from the first ``pclk`` edge
after ``presetn`` is asserted (an access already in its last cycle at that
edge completes). The reset of the partitions and lanes is asserted straight
from the ``rst_n`` pin and released through a two-stage pipeline in the
spine, so ``tri_ready`` and ``cov_valid`` fall within three ``clk`` edges of
the assertion and stay low until the reset has
ended and the clear is done. A transfer in the cycles between the assertion of
``rst_n`` and the fall of a ready is lost with the rest of the traffic.

Requests that meet
------------------

========================================== ===============================================================
case                                       outcome
========================================== ===============================================================
table write against a pending commit       the write waits until the capture is acknowledged
commit against traffic                     the new table applies from the first triangle that starts after
                                           the capture. Which triangle that is depends on timing and is free
two commits in a row                       the second write waits with ``apb_pready`` low until the first
                                           has been acknowledged, and is captured after it. Both apply in
                                           order. The same holds for two CLEARs
close against a full list                  the close waits in the input FIFO. The full list is handed over
                                           as a pass and the same coverage buffer is kept for the next pass
triangle for several partitions            sent once, in one cycle, when all partitions in the mask have
against a busy partition                   room. Beats behind it wait, and the order toward each partition
                                           is kept
close against a busy partition             sent to all eight partitions at once when all have room
lane backpressure                          the partition keeps rasterizing into the other buffer. When both
                                           buffers hold finished tiles, the walker holds the next item
BIST_START against traffic                 refused with ``apb_pslverr`` unless CORE_IDLE
BIST_START against a finished MBIST        if refused, the result of the last run stays in STATUS and
                                           BIST_FAIL_SRAM. If accepted, all of it is cleared in one cycle
STATUS or BIST_FAIL_SRAM read against the  served from a snapshot that holds either the state before the
end of MBIST                               end (BIST_DONE, BIST_FAIL_PART and BIST_FAIL_SRAM 0) or the
                                           whole result, never a mix
core register read during ``rst_n``        ``apb_pslverr``, read data zero
CTRL write against ``rst_n``               COMMIT and CLEAR are carried out after the reset, before
                                           ``vtx_ready`` rises. BIST_START completes with ``apb_pslverr``
                                           and starts no MBIST. Whether BIST_REFUSED is set is free. A write
                                           that finds an earlier request still waiting completes with
                                           ``apb_pslverr`` and does nothing
vertex offered in the cycle in which the   ``vtx_ready`` is low in that cycle. The core starts again and takes
core stops                                 the beat once
core register read against counting        served from the first refresh that completes in or after the read's
                                           first cycle. Counting holds it no longer than two refreshes
CLEAR against counting                     an event in the cycle of the clear may be counted or lost
========================================== ===============================================================

MBIST
-----

MBIST runs March C- over both list SRAMs and both coverage SRAMs of all
partitions at once, and it is destructive. A run takes 2,562 ``clk`` cycles
from ``bist_start`` to ``bist_done``. Afterwards each partition restarts
with empty FIFO, lists and stream output, clears both coverage buffers, and
then raises ``tri_ready``.

Each partition keeps one fail flag per SRAM. A flag is set by a mismatch in
the read check of its own SRAM, and it is cleared by the partition reset and
by ``bist_start``. The four flags are the output ``bist_fail_sram``, and
``bist_fail`` is their OR. The SRAMs are numbered as follows, with their
instances inside ``rast_part``.

===== ===== ================================ ===========================
bit s SRAM  function                         instance
===== ===== ================================ ===========================
0     list0 triangle list 0 (256 x 128)      ``g_list[0].u_sram.u_ram``
1     list1 triangle list 1 (256 x 128)      ``g_list[1].u_sram.u_ram``
2     cov0  coverage buffer 0 (64 x 64)      ``g_cov[0].u_sram.u_ram``
3     cov1  coverage buffer 1 (64 x 64)      ``g_cov[1].u_sram.u_ram``
===== ===== ================================ ===========================

The top collects the result when the last partition reports ``bist_done``.
In that core cycle STATUS.BIST_DONE rises, BIST_FAIL is set if any
partition failed, BIST_FAIL_PART bit p takes ``bist_fail`` of partition p,
and BIST_FAIL_SRAM bit 4p + s takes bit s of ``bist_fail_sram`` of
partition p. A stuck bit in coverage buffer 1 of partition 5, for example,
reads as BIST_FAIL_SRAM 0x0080_0000 and BIST_FAIL_PART 0x20. The result
registers change only on the events below.

=============================== ============== ================================================
event                           BIST_RUNNING   BIST_DONE, BIST_FAIL, BIST_FAIL_PART and
                                               BIST_FAIL_SRAM
=============================== ============== ================================================
``rst_n``, power-up included    0              0. Reads during the core reset end with
                                               ``apb_pslverr``
``presetn`` alone               unchanged      unchanged. Reads wait for the first refresh
                                               after the reset
BIST_START accepted             1              0, so BIST_FAIL_SRAM reads 0 during MBIST
MBIST ends                      0              the result, all in the same core cycle
BIST_START refused              unchanged      unchanged. BIST_REFUSED is set
CTRL.CLEAR                      unchanged      unchanged
=============================== ============== ================================================

BIST_FAIL_SRAM is read from the snapshot like every other core register. A
refresh copies STATUS and BIST_FAIL_SRAM from one core cycle, so a snapshot
never mixes the state before the end of a run with its result, and
BIST_FAIL_PART bit p is the OR of BIST_FAIL_SRAM bits 4p to 4p + 3 in every
snapshot. Software that polls STATUS until BIST_DONE is 1 and then reads
BIST_FAIL_SRAM gets the result of that run, because the register does not
change again before the next accepted BIST_START or ``rst_n``.

Errors
------

No error stops the rasterizer. An error drops data and sets a sticky ERROR
bit, as the binning rules above say. The dropped triangles and orphan
vertices are also counted in the ``DROP_`` counters. A reserved beat
(BAD_KIND) has no counter.
The ERROR bits are cleared by ``rst_n`` and by CTRL.CLEAR.
