Workload power on the final layouts
===================================

The three workloads ran again at gate level on the final netlists of both
levels (partition of commit dabfaad, top of commit 0592218), with each
level's extracted parasitics:
``make power-activity power-part power-top power-check`` with the final
DEFs and SPEFs (see ``POWER_FINAL`` in the Makefile). Power is at TT from
the activity of every pin, SRAMs at the specification's figures by enabled
cycle, so every figure is an estimate.

The activity comes from two-state runs from a drawn start state
(``POWER_SIM_ARGS="--two-state=random:1 --two-state-module rast_top"``). In
the four-state simulator the idle run passed, but ``partial_load`` and
``full_load`` reported ``cov_valid unknown after reset`` on lane 2 and did
not end within an hour, so they were stopped. Sign-off's own gate-level runs
are two-state as well. Whether that unknown is real or only the simulator's
pessimism at a gated clock has not been traced, and it stays on the list of
open items.

In mW:

============= ============ ========== ============= ======= ====== ====== =======
level         run          sequential combinational clock   cells  SRAM   total
============= ============ ========== ============= ======= ====== ====== =======
partitions    full_load    17.954     7.620         21.230  46.804 15.779 62.583
partitions    partial_load 5.133      3.410         5.204   13.748 8.166  21.914
partitions    idle         0.049      0.469         0.078   0.596  6.400  6.996
top           full_load    1.198      0.222         3.285   4.705  0      4.705
top           partial_load 0.793      0.248         3.063   4.104  0      4.104
top           idle         0.289      0.015         2.631   2.934  0      2.934
============= ============ ========== ============= ======= ====== ====== =======

From ``power-check``::

    part idle cells / full_load cells               1.3%  limit 15%  PASS
    part partial_load total / full_load total      35.0%  limit 42%  PASS
    top idle cells / full_load cells               62.4%  limit 15%  FAIL
    top partial_load total / full_load total       87.2%  limit 42%  FAIL
    chip idle cells / full_load cells               6.9%  limit 15%  PASS
    chip partial_load total / full_load total      38.7%  limit 42%  PASS
    power targets: 4 of 6 met

============================== ========== ==========
figure                         power-1    this run
============================== ========== ==========
top idle                       9.17 mW    2.93 mW
top full load                  10.25 mW   4.71 mW
top idle / full load           89.5%      62.4%
top two busy / full load       102.9%     87.2%
whole design idle / full load  17.3%      6.9%
whole design two busy / full   44.7%      38.7%
============================== ========== ==========

Gating the counters, the staging copy and the return stages, and the
clock gates of 3 to 32 flops, took the top's sequential power from 3.1 to
1.2 mW at full load and its clock from 6.7 to 3.3 mW. The whole design now
meets both targets. The top alone still misses them: at idle 2.63 of its
2.93 mW is clock, and most of that is the trunk, the H-tree to the eight
partition pins and the delay chains of the boundary and lane taps (13 to 16
buffers each), which must run for the partitions' ``clk_en`` registers.
The top's full load is light, one vertex every 17 cycles or so, so any fixed
clock power weighs heavily in its ratios. Shorter delay chains (with
stronger delay cells) and a gate above the logic taps while the core is idle
are the remaining levers.
