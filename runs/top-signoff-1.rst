Top sign-off, first whole run
=============================

The whole sign-off ran on the routed top of commit 0592218 with
``signoff run signoff/rast_top.toml -j 9``, in both modes, with the routed
partition of `part-signoff-2`_ as a hardened block and the lanes as black
boxes. An earlier pass on the same layout before the slew ECO gave the same
results but for the electrical check (six reset-net pins at up to 493 ps,
since mended) and the crossings, which had no entries then and were listed
and checked by a crossings-only run.

The run took 43 minutes at nine cores, 26 of them in DRC. From its summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  crossings    11 of 11 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  slack        45 of 45 items passed, 148 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  bench        16 of 16 items passed, 390 s
    FAIL  macros       10 of 11 items passed, 418 s
    PASS  rtl          6 of 6 items passed, 484 s
    FAIL  gatesim      0 of 24 items passed, 515 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  exceptions   3 of 3 items passed, 593 s
    PASS  clocks       16 of 16 items passed, 593 s
    PASS  constrained  19 of 19 items passed, 593 s
    PASS  sdc          21 of 21 items passed, 594 s
    PASS  routing      6 of 6 items passed, 698 s
    FAIL  lvs          6 of 7 items passed, 743 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 2592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: gatesim, macros, lvs, record; not applicable: frozen, antenna, rebuilt, faults

Figures of the run:

====================================== ==============================
figure                                 value
====================================== ==============================
setup slack, func / shift, SS          +55.1 ps / +3.12 ns
hold slack, func and shift, FF         +9.4 ps
clock latency / slew (TT)              512 ps / 26.6 ps
clock skew (delayed taps on purpose)   311 ps
static drop, worst rail                1.91% (limit 2.0%), bumps as sources
power, full load, TT                   149.4 mW, partitions at 18.08 mW each
DRC markers / router markers           0 (deck on 373 of 1,862 windows) / 0
LVS                                    6 of 7 items, wells as below
coverage, lines / branches             99.8% / 99.4%
mutants, all / control                 96.7% / 100%
cells, synthesized / placed            26,272 / 31,493
die                                    480.7 x 371.8 um
timed endpoints                        37,954
====================================== ==============================

The misses and why
------------------

macros (tool). The overlap check compares bounding boxes, and each lane
sits inside its partition's rectangle, in the notch that the partition's
abstract leaves open. The project's lane check reads the abstract's
obstructions instead::

    check_top_lanes: 8 of 8 lanes in their notches

lvs (tool). The wells item reports 3,704 n-wells without a tap. Those it
names lie inside partition instances: at (392.529, 307.638) um the well
belongs to a DECAPx4 and an INVx1 of ``u_part_3``. The run does not look
inside the partition for taps, and the partition's own run passed its wells
on the same GDS. The project's well check covers the top's own cells::

    check_top_wells: 3309 n-well islands of the top's own cells, 0 without a tap (16 block instances left out)

gatesim. Every gate-level run fails in its first clock cycle, on both
netlists::

    %Error: cov_buf.sv:181: Assertion failed in rast_tb.dut.u_u_part_0.u_cov_buf.unnamedblk4:
        cov_buf: coverage write into buffer 0 while it clears

The partitions' resets come from the spine's two-stage reset pipeline
(``reset_root``, ``reset_column``), which has no reset of its own. From a
drawn start state these registers can hold the resets released for the
first two cycles, so the partitions run on random state until the core
reset reaches them. The bench drives ``rst_n`` low from time zero, so the
remedy is to assert each partition's reset from the ``rst_n`` pin as well
and release it through the pipeline. That is an RTL change after freeze,
with this run as its reason, and it is not made in this run. A first pass
on the layout before the slew ECO passed the twelve runs of the final
netlist and failed only those of the synthesized one, which shows how much
the outcome rests on the drawn start state.

record. The run was made without ``--record``. A second whole run on the
same layout with ``--record`` (49 minutes, -j 8) wrote the top's 14 figures
to ``runs/signoff.csv`` and gave the same 26 passes, with macros, lvs and
gatesim OPEN on their pending rows. Its only failure was the pending row for
the record itself, which its own run had just cleared, and which is now
removed::

    SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: record; open: gatesim, macros, lvs; not applicable: frozen, antenna, rebuilt, faults

Not judged by sign-off and run by the project on the same final netlists:
the scan flush of all 18 chains (``SCAN SHIFT PASS: 18 chains``), the
four-state reset check (``RESET XCHECK PASS``), flat timing
(`top-route-2`_) and workload power (`power-2`_).

.. _part-signoff-2: part-signoff-2.rst
.. _top-route-2: top-route-2.rst
.. _power-2: power-2.rst
