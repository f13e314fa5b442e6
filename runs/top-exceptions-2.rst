Top timing exceptions on the final layout
=========================================

``make top-exceptions`` ran again, now on the final routed top with the
root clock gate (the layouts of runs/top-signoff-3.rst, a build of commit
c8e8bd4), with the flow's extracted SPEF and the partition and lane timing
views, at 2 threads, started 2026-12-21 15:19. The method is that of
runs/top-exceptions-1.rst. The first audit had to check the partitions'
new reset on an unplaced netlist, since no layout with it existed yet; this
run checks it on the layout. All four sessions ended, and none failed::

    top_exceptions func_SS reset pins 16 timed paths 32
    top_exceptions func_FF reset pins 16 timed paths 32
    0 exception sessions failed

Every ``u_part_N/rst_n`` and ``u_lane_N/rst_n`` pin therefore has a timed
setup and a timed hold path from the spine's column stage in the
functional mode, at both corners, with ``rst_n`` held by case analysis.
No end between the two clocks lacks an exception in any session
(``uncovered ... 0``).

Endpoints by exception
----------------------

Reached at SS; moved at SS and at FF. The register groups behind each
exception are those listed in runs/top-exceptions-1.rst; they were not
listed again by group here.

====== ============================================== ========== ============ ============
mode   exception (line)                               reached    moved, SS    moved, FF
====== ============================================== ========== ============ ============
func   ``set_case_analysis 0 scan_en`` (16)           9,065      9,065        9,066
func   ``set_case_analysis 0 test_mode`` (17)         2,266      2,266        2,266
func   ``set_case_analysis 1 rst_n`` (25)             2,218      2,218        2,218
func   ``set_max_delay 888`` clk to pclk (81)         961        961          961
func   ``set_false_path -hold`` clk to pclk (82)      961        958          958
func   ``set_max_delay 888`` pclk to clk (83)         1,487      1,487        1,487
func   ``set_false_path -hold`` pclk to clk (84)      1,487      1,487        1,487
func   ``set_max_delay 888`` presetn to clk (91)      1          0            0
func   ``set_max_delay 10000`` presetn to pclk (92)   45         4            4
func   ``set_false_path -hold`` from presetn (93)     45         5            3
shift  ``set_case_analysis 1 scan_en`` (16)           9,257      9,257        9,259
shift  ``set_case_analysis 1 test_mode`` (17)         2,235      2,235        2,270
shift  ``set_max_delay 10000`` clk to pclk (48)       962        959          959
shift  ``set_false_path -hold`` clk to pclk (49)      962        958          958
shift  ``set_max_delay 10000`` pclk to clk (50)       1,487      739          739
shift  ``set_false_path -hold`` pclk to clk (51)      1,487      1,487        1,487
====== ============================================== ========== ============ ============

The functional mode has 19,077 endpoints, of which 13,035 move with some
exception at SS, and the shift mode 19,090, with 13,186 at SS. The counts
differ from the first audit's, since this layout holds the root gate and
its wake logic; the differences were not traced by group.

What this leaves open
---------------------

* The presetn maximum delay and hold false path still reach 45 ends, 41 of
  them ``pclk`` registers through the APB synchronizer's bypass: a false
  path inside one clock with no proof or bench assertion of its own.
* Moved and reached count the worst path of each endpoint only.
