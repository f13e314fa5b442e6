Partition placement 1
=====================

The first placement of ``rast_part`` ran the stock flow with the project's L
floorplan, pins, grid and scan hooks (``make part-place``, four threads) on
the netlist of the sizing run. The outline came out at 104.544 x 176 um with a
46 x 88 um notch, and the L was 50.5% used after placement.

Before the flow's optional placement timing repair the worst path missed by
172 ps. It started at the ``part_id`` input port, whose 300 ps input budget
feeds the second setup stage's adders directly::

    Startpoint: part_id[0] (input port clocked by clk)
    Endpoint: u_tri_setup.s2_sample_eighths[0][22]$_SDFFE_PP0P_
       300.00  300.00 ^ input external delay
                865.96   data arrival time
                842.87   data required time

The next worst were the walker's row value into the tester's row sums (-94 ps,
a 16-stage chain of full adders behind a heavy load) and the setup cross
products (-79 ps, a ripple multiply in one stage). The repair step was added to
``part-place`` and brought the partition within the issue's bound.

=============== ============= ============= ==========
state           WNS (ps)      TNS (ps)      hold at FF
=============== ============= ============= ==========
detail placed   -172.3        -9,490.6      n/a
repaired        -23.1         -382.0        +8.2 ps
=============== ============= ============= ==========

Ideal clocks and placement parasitics. Paths through the SRAMs rest on their
typical-only views, so they are estimates. The floorplan check passed (16 of
16) and the equivalence job proved the placed netlist equal to the RTL in 10 s.

Still open after this run: registering ``part_id`` on entry, registering the
row offsets in the walker, and splitting the setup multiply. The notch was
kept at 46 x 88 um while the rectangle grew, so it is no longer a quarter of
the rectangle, and the next floorplan makes it follow the outline.
