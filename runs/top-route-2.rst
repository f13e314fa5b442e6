Top global route closed
=======================

The top's global route had ended at 12 overflow markers in the channel
between columns 0 and 1 (`top-route-1`_). This record covers the runs that
took it to zero, on the partition views of `part-signoff-2`_ and the RTL with
the gated counters and staging copy (commit fdfa16c onward). Each run went
from placement to global route with ``make top-place top-cts top-grt`` at
eight threads, about eight minutes; the figures are estimates on global
routes at SS (setup) and FF (hold).

Causes and fixes
----------------

Crosstalk cures. The router's repair buffered nets over and beside the
partitions against noise from their neighbours, which no sign-off limit asks
for: 8,635 nets and 7,596 buffers at the last global route, most of them in
the channels. With the cures off the same database took 15 repair buffers.

Clock gates. Once the counters and the staging copy had enables, synthesis
gave the top 1,472 clock gates of four to seven flops, each with its own
clock buffer, and channel 0/1 held 1,225 clock buffers. Gates of 3 to 32
flops cut that to 319 gates, but a gate's flops then lay up to 120 um apart
along the channel, and on the global routes one such leaf net took 137 ps
at FF. Hold repair answered with 1,650 buffers and the route overflowed
again (2,014 markers).

Left margin. The register block could not be made to fit a channel one cell
row wide in x: every fix there moved the overflow. All host units now share
a 27.6 um left die margin beside the host and APB pins, the channels between
the columns hold only buffers and are 8 um wide, and the die grew from 472.5
to 480.7 um. The first route's overflow fell from about 77,000 tracks to
9,000, and the repaired route left 2 markers.

Resets. The scan bypass mux of each column's partition and lane resets was
drawn to the margin by its host-pin inputs, and the reset of column 3 crossed
the die twice (-49.5 ps at SS). Each mux now joins its column's spine fence.

Last tracks. The remaining single tracks sat where the spine meets stage 0,
where units crowd against the margin's edge, and at the pins on the left die
edge. The spine's nearly empty rows are derated by 10% on M2 and M4, the
fence leaves the last 2.4 um of the margin free for 40 um either side of the
spine, the left pins spread 60 um either side of it, M4 is not derated in a
3 um strip along the left edge, and the gate judges one more full route of
the repaired netlist.

Runs
----

==================================== ========= ============ ============ ========
run                                  overflow  setup SS     hold FF      hold
                                     markers   (ps)         (ps)         buffers
==================================== ========= ============ ============ ========
last route of top-route-1            12        -53.5        +10.2        1,129
crosstalk cures off (old placement)  9         -63.9        +10.2        1,088
spine beside channel fenced too      893       -244.5       n/a          n/a
1,472 gates, channel fence           40 tracks n/a          n/a          n/a
319 gates (3 to 32 flops)            2,014     -27.5        -6.9         2,612
left margin 27.6 um                  2         -31.4        +10.0        869
reset muxes in their columns         25        +44.3        +11.5        802
spine derated by 10%                 1         +44.1        +11.5        817
margin edge kept clear               1         +39.3        +10.4        n/a
left pins 60 um either side          1         +40.6        +11.4        n/a
full route after the repairs         1         +40.7        +10.9        n/a
M4 whole along the left edge         0         +40.7        +11.4        1,561
==================================== ========= ============ ============ ========

From the route gate of the last run::

    route_gate: 0 overflow markers after the full route of the repaired netlist
    overflow_markers 0
    setup_wns_slow 40.7
    hold_wns_fast 11.4

Detailed route and ECO
----------------------

Detailed routing from that global route took about five minutes at twelve
threads and left 266 cut-spacing markers on V6, all on VSS along the top
edge of the upper notches, where the core grid's M6 stripe and the blocks'
grid both drop V6 arrays onto the same M7 straps 8 nm apart. The route step
now removes the 38 one-row arrays that overlap the stripe's own and checks
the layout with the router's checker: no marker is left.

A first sign-off pass on that layout (``--only slack,electrical``) found
three kinds of misses: 12 ports meeting logic with no buffer, six pins of
the reset nets at up to 493 ps of slew against 320 ps, and removal in shift
mode at the two stages of each reset synchronizer (-93 ps at SS on
``rst_n``, -64 ps on ``presetn``). Mending them before routing (held port
buffers, a slew limit in the SDC, delay cells after the tree) changed the
placement, and every such run left one or two tracks over where the margin
meets the spine. They are mended instead by a scripted ECO on the routed
database (``flow/top/eco.tcl``): buffers on 17 ports, three delay cells on
each reset's way into its synchronizer, slew repair to 320 ps, and an
incremental route. It also renames the tie net that kept the name of
``scan_out[0]`` after stitching, which a Verilog netlist would join to the
port. From its log::

    eco: net scan_out[0] renamed scan_out_0_tie, apart from its port
    eco: 17 port buffers, 12 reset delay cells, 0 rule markers after routing

Flat timing on the final layout (``make flat-timing`` with the top's SPEF and
the partition's final netlist and SPEF in every copy) agrees with the views:

===================== ============= ============
figure                through views flat
===================== ============= ============
setup at SS           +42.3 ps      +12.2 ps
hold at FF            +10.6 ps      +9.8 ps
===================== ============= ============

The flat setup figure is the partition's own worst path; across the
boundary the worst flat setup path has +41.7 ps and the worst hold path
+33.1 ps, against +42.3 and +29.9 ps through the views.

Two ideas did not work and were dropped: keeping each clock gate's flops
together on the scan chains over the whole die (455 scan nets over 50 um,
route failed), and letting the tree builder copy clock gates next to their
flops, which copied none.

.. _top-route-1: top-route-1.rst
.. _part-signoff-2: part-signoff-2.rst
