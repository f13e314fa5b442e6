Partition size and BLOCK_COLS
=============================

The partition was synthesized at full size with both legal block widths, from
the RTL of commit b042fb5, by ``make part-synth`` and ``make part-synth-cols4``
(four threads, SS libraries of all three flavours, register policy keep).

============== ======== ========= ============= ======
BLOCK_COLS     cells    registers area (um2)    SLVT
============== ======== ========= ============= ======
8              22,936   4,233     6,683         15.3%
4              20,456   4,122     6,350         15.6%
============== ======== ========= ============= ======

Areas include the four SRAMs (3,277 um2). The plan estimated about 27,000
cells a partition. Both widths come in under it, and 8 is the nearer, so
``BLOCK_COLS`` stays at 8, which also keeps the fill rate at one 8 x 8 block a
cycle. The narrower block saves only the second half of the tester's column
offsets, about 2,500 cells, because the walker, setup, lists and buffers do not
change with the block width.

The top was synthesized with the partitions and lanes as black boxes at
26,582 cells (8,707 registers), against an estimate of about 17,000. Most of
the difference is storage that the interface requires: three copies of the
die table (2,208 flops), the ``pclk`` snapshot of the core registers and its
core-side hold (1,906), the counters (928) and the binner queue (840).
