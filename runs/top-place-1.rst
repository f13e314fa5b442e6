Top placement 1
===============

The top was synthesized with the eight partitions and lanes as Liberty cells
and placed on the spine floorplan by ``make top-synth top-place``. The
partition views were interim ones, written from the partition's placed,
unrouted database with ideal clocks, so every figure here is an estimate.

============================ ===================
item                         value
============================ ===================
die                          450.176 x 371.8 um
spine                        11.784 um
channels between columns     7.968 to 8.016 um
cells placed                 32,775 (SLVT 4.5%)
WNS / TNS at SS              -7.3 / -13.9 ps
hold at SS                   +26.9 ps
============================ ===================

The two remaining misses end at ``scan_out[6]`` and ``scan_out[14]``. A
partition's scan outputs leave its last chain flop 450 to 600 ps after the
clock, which its own 300 ps output budget allows but the top's 400 ps port
budget does not. The fix is to end each chain next to its ``scan_out`` pin.

The first synthesis with ``rst_n`` free in the functional mode relaxed the whole
clock, because the reset reached the partitions' and lanes' reset pins through
gates that merged the test-mode bypass. The functional mode now holds
``rst_n`` released by case analysis, and the shift mode times it. This is
listed as a weakness: the release of the core reset is timed only at the
shift clock.
