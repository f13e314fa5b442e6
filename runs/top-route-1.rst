Top clock structure and global route
====================================

The top's clock structure was built on the routed partition's views: a trunk
from the left edge, a three-level H-tree to the eight partition clock pins,
each ``clk_en`` register on its partition's pin tap, and boundary, lane and
logic registers on taps delayed by the partition's insertion delay read from
its slow timing view (``make top-cts``). All figures below rest on placement
parasitics.

============================== ==================== ====================
figure                         first placement      unit fences
============================== ==================== ====================
partition pin skew, SS         0.9 ps               0.5 ps
setup after tree and repair    -121.0 ps            -97.5 ps
hold after repair, SS / FF     +17.4 / +10.0 ps     +18.3 / +10.0 ps
hold buffers                   1,405                1,527
nets across x = 240 um         1,082                159
global-route overflow          about 190,000        250
============================== ==================== ====================

The first global route overflowed everywhere along the spine. The top can run
east and west only in the spine and the die-edge bands (M7, its only layer
over the partitions, is vertical), which give about 700 tracks across the
11.8 um spine, while 1,082 nets crossed the die's middle. The placer had
spread the top's units along the spine, so the 953-bit snapshot, the die
table's 2,208 bits and the binner queue ran across the die.

The top's units are now fenced where their buses stay short: the vertex path
in the left margin, so that the triangle bus runs east only once; APB,
counters, snapshots, die table, BIST control and synchronizers in the channel
between columns 0 and 1; each spine stage with its ``clk_en`` register under
its own column's pins. The fences are dropped after legalization so that the
hand-built clock buffers stay where they were put. Moving the APB pins,
``pclk`` and ``presetn`` to the bottom edge under that channel cut the
overflow from 3,784 to 491, and the fences and lane clock lead brought it to
250.

The last 250 tracks sit in two places: about 140 vertical in channel 0/1,
where the register block's own wiring (die table, shadow, APB write data)
runs, and about 95 at the lanes' coverage pin columns, where two pins share a
global-route cell beside the partition's obstruction. The route gate refuses
detailed routing above zero overflow, so the top has no routed layout, GDS or
sign-off run yet. After the tree, the only setup misses are eight partition
``scan_out`` ports (up to -97.5 ps), because the partition's chains end far
from their pins.

The floorplan grew for this: the left margin and the channels beside the
register block are 11.8 um, the middle channel 8 um, and the die 472.5 x
371.8 um.

Global route, second attempt
----------------------------

Both overflow groups came from the router's flat 25% capacity derating on
every layer. The grid's M7 straps take only about 10% of M7 over the
partitions, and M7 was 4.2% used. In channel 0/1 the cells ran one to three
tracks over a derated capacity of about 27, against about 36 without the
derating. At the lanes, the partition abstract leaves each coverage pin a
one-track slot on M4, and where two pins share a 0.57 um cell the derating
rounds two free tracks down to one. The layer script now derates M2 and M3 by
25%, M4 by 15% with none in a strip between each lane and the partition pins
that face it, and M5 to M7 by 10%.

========================== ===================== ============= ========================
derating M2-3 / M4 / M5-7  first route overflow  after repairs setup SS / hold FF (ps)
========================== ===================== ============= ========================
25 / 25 / 25               250                   not reached   not reached
25 / 25 / 10               114                   not reached   not reached
25 / 0 at lanes / 10       8                     not reached   not reached
25 / 15, 0 at lanes / 10   0                     297 markers   -64.2 / -25.6
========================== ===================== ============= ========================

The first route is now clean, but the repairs after it insert 8,070 buffers
for transitions on nets over the partitions and about 2,400 hold buffers,
which pack channel 0/1 again (239 of the 297 markers). Hold fails at the fast
corner by 25.6 ps on ``u_die_table.active_table`` and ``u_perf.hold_error``
only with global-route wire estimates; with placement estimates the same
database meets hold by 10 ps. The route gate therefore still refuses detailed
routing, and the top has no routed layout. Detailed routing has never run, so
whether it can use the lower derating is untested.

Global route, third attempt
---------------------------

The hold miss at the fast corner came from clock wire, not data wire. The
flow's estimate on global routes priced the clock trunks by their routed
layers with the platform's own per-layer RC, which made the trunk and the
clock wires in channel 0/1 slower than the placement estimate had: partition
pin skew rose from 0.5 to 13.6 ps at SS, and the die table's capture clocks
arrived late. The estimate now uses the platform's extraction rules from
global routing on, the same rules that will time the routed layout. The
8,734 nets that the repair buffered were flagged by the router's own edge-rate
rule for nets beside and over hardened blocks (71.3 ps), not by the
libraries' limits, and most of them run in the channels and the spine.

============================= ================ ================
figure                        second attempt   third attempt
============================= ================ ================
overflow at the route gate    297              12
repair buffers (transition)   8,070            7,596
hold buffers                  2,101            1,129
setup WNS / TNS at SS         -64.2 / -333.1   -53.5 / -442.3
hold at SS / FF               +21.1 / -25.6    +27.1 / +10.2
partition pin skew at SS      13.6 ps          7.6 ps
============================= ================ ================

The twelve markers left are all in channel 0/1 at x = 117.4 to 123.7 um, two
of them in cells of zero capacity at the partition edge. The setup misses are
the eight partition ``scan_out`` ports. The route gate still refuses
detailed routing, so the top has no routed layout, and the estimate has not
been compared with a real extraction.
