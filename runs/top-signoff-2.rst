Top sign-off with the root clock gate, first closing run
========================================================

The first closing run (``make signoff`` from a clean checkout of commit
266f192, runs/closing-1.rst) built the top with its root clock gate, the
ungated lane branch and the wake and vertex taps, and ran its whole sign-off
on the partition of runs/part-signoff-3.rst. Besides DRC (64 minutes of the
run) it passed the lvs check that had been open since the first run, so
that pending row goes. It failed on five checks:

    FAIL  electrical   11 of 13 items passed, 213 s
    FAIL  slack        36 of 45 items passed, 222 s
    OPEN  macros       10 of 11 items passed, 294 s
    FAIL  clocks       13 of 16 items passed, 656 s
    OPEN  gatesim      12 of 24 items passed, 886 s
    FAIL  ir           1 of 2 items passed, 1205 s
    PASS  lvs          7 of 7 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 3844 s
    SIGNOFF FAIL rast_top (not signed off): 22 passed; failed: ir, slack, clocks, electrical, record; open: gatesim, macros; not applicable: lock, frozen, antenna, rebuilt, faults

Shift-mode slack
----------------

All nine slack misses were in the shift mode and started at the ``rst_n``
port, which the test-mode bypass of the reset synchronizers connects
straight to the logic behind them::

    fail setup/shift/SS: -0.67091 ns, rst_n to u_wake.enable_fall$_SDFF_NP1_/D
    fail output_setup/shift/SS: -0.30138 ns, rst_n to vtx_ready
    fail removal/shift/SS: -0.028927 ns, rst_n to u_spine.reset_column[0]$_DFF_PN0_/RESETN

The shift port budget puts ``rst_n`` at half the 10 ns period, so a
falling-edge register behind it has no time at all, and a path from it to
an output port has none either. Neither path matters in test mode, where
the gate's test enable runs ``core_clk`` and the partitions take ``rst_n``
directly. The RTL now holds the wake logic out of reset in test mode, leaves
the reset term out of ``vtx_ready`` there, and gives the spine's column stages
no clear in test mode (commit 51f30b3). The functional mode is unchanged, and
case analysis on ``test_mode`` removes the three paths from the shift mode.

The column stages' release is then timed in neither mode, since the
functional mode holds ``rst_n`` released. It is safe because both stages load
0 at the first core edge after a release. The bench now asserts that at every
release (``spine_reset_probe``), and the assertion failed on a copy whose
``reset_root`` loads 1.

Slew
----

Eight pins of one net were over the 320 ps slew limit at SS::

    fail slew/func/SS: 8 pins over; worst load_slew16631/A 0.3952 ns (at most 0.32)

The net is the output of the inverter of ``test_mode`` in the left margin.
The functional SDC holds the test controls off, and the ECO's slew repair
ran with that case analysis in place, so it saw no transition there. The ECO
now lifts it for ``test_mode`` and ``scan_en`` as it already did for
``rst_n``.

Port registers clocked apart
----------------------------

::

    fail port_skew/func/SS/clk: 0.37817 ns (at most 0.0444), u_wake.gate_open$_SDFF_PP1_/CLK at 0.1938, mean 0.5719; 2 of 115 port registers over

``gate_open`` (into ``vtx_ready``) and ``vertex_wake`` (from ``vtx_valid``)
stand on the early wake and vertex taps by design (specification, section
"Wake path timing"), which the port skew check does not know. They are now
listed under ``[[timing.offset]]`` in the sign-off configuration with that
reason.

Gate-level runs
---------------

All twelve runs of the synthesized netlist failed from seed 3, each with
``lane N: cov_valid not low during reset``. The final netlist passed all
twelve. Sign-off's gate-level runs draw a start state at about 5.9 us and
then assert ``rst_n``. With the root gate drawn shut, the first core edge
comes at the second ``clk`` edge of the reset, and ``cov_valid`` falls only
after it. The interface specification lets ``cov_valid`` fall within three
``clk`` edges of the assertion, but the lane model checked it from the
second edge. The model now checks from the fourth (commit ade11a5).

Static drop
-----------

::

    fail drop/VDD: 2.0291 % (at most 2), 14.2 mV at clkbuf_0__09447_ (1.404, 59.67)

Binned over the die, the drop was 12.5 to 14.2 mV over the whole lower part
of the left margin (x below 30 um, y from 25 to 100 um) against 8 to 10 mV in
its upper part, and under 13.7 mV everywhere else. The margin holds all top
logic and lies west of the first bump column at x = 40 um, so it is fed
sideways over the M8 pairs under the bump rows, 50 um apart, and then over
M7. The grid now has M8 pairs midway between the bump rows as well. M8 and M9
carry only power, so routing is unchanged.

The macros row stays open as before: the overlap check compares bounding
boxes and finds each lane inside its partition's rectangle, and the
project's lane check holds all eight lanes clear of the L's obstructions.

Figures of the run: synthesized cells 26,453, timed endpoints 38,129, 9,886
of them under the 16 exceptions, power at full load 150.18 mW at TT
(estimate, with each partition at its own run's 18.11 mW).
