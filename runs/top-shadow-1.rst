New layout with the die table fixes
===================================

Release 1.3 lays both levels out again from sources that hold release
1.2's MBIST change and the two die table fixes (specification, sections
"MBIST result by SRAM" and "Resets"). These are the working-checkout runs
of 2026-12-22 and 23 that decided the final sources, at 8 layout threads a
level. The clean build of the release is in runs/release-1.3.rst.

Partition
---------

The partition's flow took 7.6 minutes to its views and closed at once
(flow report: worst setup +15.6 ps). Its first sign-off run failed only
``record``, because the new layout's wire length moved by 2.6%::

    fail wire_length_um: 1.5694e+05, recorded as 1.6105e+05 (within 3.22e+03)

A run with ``--record`` renewed the partition's figures in runs/signoff.csv
and gave SIGNOFF PASS (setup +23.6 ps, hold +8.41 ps). The partition's RTL
did not change after it.

Top, first sign-off
-------------------

The top's flow took 5.4 minutes to its GDS (flow report after the route
stage's repair: worst setup +26.7 ps). Its sign-off failed two checks
besides ``levels`` (the partition's run predated the next RTL change) and
the open macro tool row::

    fail bench/runs: 14 runs (at most 12)
    fail unlisted/shift: 736 crossings with no [[crossing]] entry: rst_n (clk) to u_apb_regs.shadow_sin[9] (pclk)

The new table tests had been written as two bench runs of their own. The
sign-off command allows twelve, so the power-up case moved to the start of
the ``apb`` run and the cut writes to the end of the ``resets`` run, each
behind a second power-up that keeps the lane and probe errors found so
far. The two cases still fail on the RTL before the fix and pass after it
in both simulators.

In shift mode the reset catcher of the APB side passes ``rst_n`` straight
through (``test_mode`` bypass), so the new power-up rule of the shadow
made a path from ``rst_n`` to all 736 shadow flops. The rule is now held
off by ``test_mode``, which sign-off's case analysis cuts, rather than
listed as a crossing. Every other check passed, among them the top's
mutants (only survivor 22, as in release 1.2's draw), DRC, LVS, IR and
timing (setup +25.1 ps, hold +9.7 ps).

IR drop
-------

A second top layout, with the rule held off in test mode, failed the
static IR check, with every check before it passing. The sign-off run was
stopped there, before mutants and DRC::

    fail drop/VDD: 2.0134 % (at most 2), 14.1 mV at clkbuf_leaf_3__09624_ (3.51, 2.43)
    fail drop/VSS: 2.1209 % (at most 2), 14.8 mV at clkbuf_leaf_3__09624_ (3.51, 2.16)

The map from sign-off's voltage file put every cell below 0.6865 V within
19 um of the die's bottom-left corner, and the whole left margin between
1.7% and 2.0%. The margin holds all top logic and is fed sideways over the
M8 pairs, of which the lowest ran under the first bump row, 35 um up, so
the corner hung on 33 um of M7. The power grid script now carries the M8
lattice on below the first bump row and above the last (one more pair at
each end), and the top was laid out again from its floorplan (2.5
minutes). Its sign-off run passed IR with the worst VDD drop moved to
(8.1, 69.9) and VSS rise to (0.59, 18.4):

======================= ============ ============
figure                  before       after
======================= ============ ============
worst VDD drop          2.01%        1.70%
worst VSS rise          2.12%        1.84%
======================= ============ ============

Flat timing
-----------

``make flat-timing`` fails on vertex link port budgets on both layouts,
where release 1.2 read +7.3 ps of setup and +8.4 ps of hold::

    second layout
    SS setup (ps)                      views      flat  flat - views
      worst slack                      21.94    -10.26        -32.20
    FF hold (ps)
      worst slack                     -13.59     -0.17         13.42

    final layout
    SS setup (ps)                      views      flat  flat - views
      worst slack                      29.63     15.61        -14.02
    FF hold (ps)
      worst slack                     -21.36     -2.83         18.53
    FAIL FF flat hold slack -2.83 ps is negative

On the second layout the worst setup path is the same in both sessions,
from ``u_vtx_in.ready_q`` to ``vtx_ready``, with the same arrival
(1,037.05 ps). Only the budget's reference differs. The SDC's port budgets
take as their reference the register nearest the mean clock arrival of all
registers. In the view session that is a top register
(``u_binner.queue_entry[3][28]``, which shares the clock path to
``clock_clk_half_0`` with the launch and earns 58.7 ps of common path
credit). In the flat session the partitions' registers are counted too,
and the chosen one is inside ``u_part_1``, with 28.7 ps of credit. On the
final layout both hold misses at FF (-2.83 ps on ``vtx_ready``, -2.80 ps
from ``vtx_data[40]`` into ``u_vtx_in.entry[0][40]``) read against
``u_part_4/u_tri_in.entry[11][15]``. The view session's -21.36 ps on
``vtx_ready`` is the router's reading of that port's hold budget against
the late clock arrival, described in runs/views-2.rst. Paths across a
partition boundary pass flat on the final layout (worst setup +62.1 ps at
SS, hold +12.9 ps at FF). The miss stays in signoff/pending as
``flat-timing`` with this cause. Sign-off judges the vertex link's
budgets at the top, where they pass.

Not run here: the flat check with one reference for both sessions, which
would need the port budgets set again in the flat session.
