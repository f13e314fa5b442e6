# rast_top clock structure, not written yet
#
# The top's clock is to run as a trunk from the left edge to the spine's
# midpoint, then as a three-level H-tree to the eight partition clock pins,
# with each clk_en register beside its partition's pin and the other boundary
# registers on taps delayed by the partition's insertion delay. None of that
# exists yet, and the stock tree builder would balance the partitions' pins
# against the spine registers in a way that this plan does not want. The flow
# therefore stops here instead of building a tree.

error "rast_top: the clock trunk and H-tree are not implemented, so the flow stops before clock tree synthesis"
