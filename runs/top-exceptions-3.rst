Top timing exceptions without the presetn exceptions inside pclk
================================================================

The functional SDC no longer carries ``set_max_delay 10000`` from
``presetn`` to ``pclk`` nor the hold false path from ``presetn``
(commit e247b20). Those two lines reached 45 ends, 41 of them ``pclk``
registers through the APB reset synchronizer's bypass, which made them a
false path inside one clock (runs/top-exceptions-2.rst). Sign-off and the
hand-off constraints now time those paths like any other ``pclk`` path. The
layout's own constraints keep the two lines (constraints/rast_top_layout.sdc),
so the synthesized netlist and the layout stay those of release 1.0: the
netlist and the global-route database of this build have the same MD5 as the
release 1.0 build.

``make top-exceptions`` ran on the final routed top of a build of commit
460f20d (with the scan-enable delay cells of the ECO), with the flow's
extracted SPEF and the partition and lane timing views, at 2 threads, on
2026-12-21. Each exception is taken out alone in turn and the script counts
the ends whose worst path moves, and fails on any exception that reaches an
end inside one clock (launch and capture clock equal). All four sessions
ended, and none failed::

    top_exceptions func_SS exception 8 rast_top_func.sdc:92 moved 0 reached 1 inside one clock 0
    top_exceptions func_SS reset pins 16 timed paths 32
    top_exceptions shift_SS uncovered clk to pclk max 0
    0 exception sessions failed

No exception reaches an end inside one clock in any session, so no
``pclk`` to ``pclk`` pair stands under a ``presetn`` exception. The check
itself was seen to fail on the release 1.0 constraints (45 ``pclk`` ends for
each of the two old lines) and fails in ``make top-exceptions-bad`` on a
false path to partition 3's reset pin (commit 243e80f).

Endpoints by exception
----------------------

Reached at SS; moved at SS and at FF.

====== ============================================== ========== ============ ============ ===============
mode   exception (line)                               reached    moved, SS    moved, FF    inside one clock
====== ============================================== ========== ============ ============ ===============
func   ``set_case_analysis 0 scan_en`` (16)           9,065      9,065        9,066        0
func   ``set_case_analysis 0 test_mode`` (17)         2,266      2,266        2,266        0
func   ``set_case_analysis 1 rst_n`` (25)             2,218      2,218        2,218        0
func   ``set_max_delay 888`` clk to pclk (81)         961        961          961          0
func   ``set_false_path -hold`` clk to pclk (82)      961        958          958          0
func   ``set_max_delay 888`` pclk to clk (83)         1,487      1,487        1,487        0
func   ``set_false_path -hold`` pclk to clk (84)      1,487      1,487        1,487        0
func   ``set_max_delay 888`` presetn to clk (92)      1          0            0            0
shift  ``set_case_analysis 1 test_mode`` (18)         2,236      2,236        2,271        0
shift  ``set_max_delay 10000`` clk to pclk (49)       2,768      2,765        2,765        0
shift  ``set_false_path -hold`` clk to pclk (50)      2,768      2,764        2,764        0
shift  ``set_max_delay 10000`` pclk to clk (51)       1,487      739          739          0
shift  ``set_false_path -hold`` pclk to clk (52)      1,487      1,487        1,487        0
====== ============================================== ========== ============ ============ ===============

The shift mode now leaves ``scan_en`` free (runs/top-capture-1.rst), so
its case analysis on ``scan_en`` is gone and the mode has 28,155
endpoints, against 19,090 in release 1.0, because the data inputs of the
scan flops are timed as well as their scan inputs. The clk to pclk
exceptions of the shift mode reach 2,768 ends, against 962 in release 1.0.
Every one of them is an end between the two clocks (``inside one clock 0``);
the added ends were not traced by group.

What this leaves open
---------------------

* The exceptions between ``clk`` and ``pclk`` still stand between whole
  clocks (specification, section "Open points").
* Moved and reached count the worst path of each endpoint only.
