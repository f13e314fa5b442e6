Runs
====

One line per run that decided something. Timing is at SS (0.63 V, 100 C)
with 27 ps setup and 8 ps hold uncertainty and 5% derates, unless a line says
otherwise. SO marks slack from sign-off's own extraction and timing, the
others come from the flow's reports. Figures that rest on the SRAMs'
typical-only views or on an interim partition abstract are estimates. The
records beside this file give the cause, the fix and the report lines.
Workload power is recorded in `power-1`_, `power-2`_ and `power-3`_, the fill rate in
`fill-rate`_ and MBIST on the final netlist in `mbist-gates`_, `release-1.0`_ and `mbist-faults-1`_, the top's exceptions by
endpoint in `top-exceptions-1`_, `top-exceptions-2`_ and `top-exceptions-3`_, the surviving mutants in `mutants-1`_ and `mutants-2`_,
capture timing in `top-capture-1`_, the hand-off views in `views-1`_ and `views-2`_, the top's GDS in `top-gds-1`_, the ECO's base check in `eco-base-1`_, the new layout of release 1.3 in `top-shadow-1`_, and the partition views on sign-off's SPEF and flat timing against the delivered budgets in `release-1.4`_.

============ ============================ ============ ========== ========== ======== ========= ===== =============== ===============
date         run                          stage        WNS (ps)   TNS (ps)   hold     overflow  DRC   cells           record
============ ============================ ============ ========== ========== ======== ========= ===== =============== ===============
2026-12-20   part synth, BLOCK_COLS = 8   synthesis    n/a        n/a        n/a      n/a       n/a   22,936          `sizing`_
2026-12-20   part synth, BLOCK_COLS = 4   synthesis    n/a        n/a        n/a      n/a       n/a   20,456          `sizing`_
2026-12-20   part place 1                 placement    -172.3     -9,490.6   +8.2 FF  n/a       n/a   27,625 placed   `part-place-1`_
2026-12-20   part place 1, repaired       placement    -23.1      -382.0     +8.2 FF  n/a       n/a   27,625 placed   `part-place-1`_
2026-12-20   part route A                 routed       +17.5 SO   0          +9.2 FF  0         0     n/a             `part-route-1`_
2026-12-20   part route B                 routed       +11.4 SO   0          +8.1 FF  0         0     n/a             `part-route-1`_
2026-12-20   part route C                 routed       +16.4 SO   0          +8.8 FF  0         0     27,428          `part-route-1`_
2026-12-20   part sign-off 1              signed off   +27.4 SO   0          +9.7 FF  0         0     n/a             `part-signoff-1`_
2026-12-20   part sign-off 2              signed off   +23.1 SO   0          +9.2 FF  0         0     27,261          `part-signoff-1`_
2026-12-20   part sign-off 3 (chain ends) signed off   +22.4 SO   0          +9.5 FF  0         0     27,287          `part-signoff-2`_
2026-12-20   top synth                    synthesis    n/a        n/a        n/a      n/a       n/a   26,582          `top-place-1`_
2026-12-20   top place 1 (interim views)  placement    -7.3       -13.9      +26.9 SS n/a       n/a   32,775 placed   `top-place-1`_
2026-12-20   top cts 1 (real views)       clock tree   -121.0     -2,100.5   +10.0 FF n/a       n/a   n/a             `top-route-1`_
2026-12-20   top cts 2 (unit fences)      global route -97.5      -410.2     +10.0 FF 250       n/a   33,276          `top-route-1`_
2026-12-20   top grt 2 (layer derating)   global route -64.2      -333.1     -25.6 FF 0 / 297   n/a   n/a             `top-route-1`_
2026-12-20   top grt 3 (extraction RC)    global route -53.5      -442.3     +10.2 FF 12        n/a   n/a             `top-route-1`_
2026-12-21   top grt, 319 clock gates     global route -27.5      -57.2      -6.9 FF  2,014     n/a   n/a             `top-route-2`_
2026-12-21   top grt, left margin         global route -31.4      -103.7     +10.0 FF 2         n/a   n/a             `top-route-2`_
2026-12-21   top grt, last tracks         global route +40.7      0          +11.4 FF 0         n/a   n/a             `top-route-2`_
2026-12-21   top route and ECO            routed       n/a        n/a        n/a      0         0     31,493          `top-route-2`_
2026-12-21   flat timing, final layouts   routed       +12.2      0          +9.8 FF  n/a       n/a   n/a             `top-route-2`_
2026-12-21   top sign-off 1               signed off   +55.1 SO   0          +9.4 FF  0         0     31,493          `top-signoff-1`_
2026-12-21   part sign-off 4, lane budget signed off   +28.0 SO   0          +9.2 FF  0         0     27,468          `part-signoff-3`_
2026-12-21   top sign-off 2, closing 1    sign-off run -670.9 SO  n/a        n/a      n/a       0     n/a             `top-signoff-2`_
2026-12-21   flat timing, closing 1       routed       +15.7      0          +9.2 FF  n/a       n/a   n/a             `closing-1`_
2026-12-21   top sign-off 3, figures      signed off   +7.7 SO    0          +9.2 FF  0         0     33,895          `top-signoff-3`_
2026-12-21   release 1.0, partition       signed off   +28.0 SO   0          +9.2 FF  0         0     27,468          `release-1.0`_
2026-12-21   release 1.0, top (OPEN)      sign-off run +7.7 SO    0          +9.2 FF  0         0     33,895          `release-1.0`_
2026-12-21   release 1.0, flat timing     routed       +2.0       0          +8.9 FF  n/a       n/a   n/a             `release-1.0`_
2026-12-21   part sign-off 5, capture     sign-off run +28.0 SO   0          +9.2 FF  0         0     27,468          `top-capture-1`_
2026-12-21   top sign-off 4, capture ECO  sign-off run +7.7 SO    0          +9.2 FF  0         0     n/a             `top-capture-1`_
2026-12-21   top grt, inset rows          global route -22.8      -683.1     +10.2 FF 4         n/a   n/a             `top-route-3`_
2026-12-21   top route, inset, gate eased sign-off run -13.5 SO   n/a        n/a      0         0     n/a             `top-route-3`_
2026-12-21   top grt, skew into binner    global route -57.7      -119.2     +10.3 FF 3         n/a   n/a             `top-route-3`_
2026-12-21   top grt, busy register       global route +10.8      0          +10.0 FF 2         n/a   n/a             `top-route-3`_
2026-12-22   top sign-off 5, inset rows   sign-off run +24.3 SO   0          +8.6 FF  0         0     34,341          `top-route-3`_
2026-12-22   release 1.1, partition       signed off   +28.0 SO   0          +9.2 FF  0         0     27,468          `release-1.1`_
2026-12-22   release 1.1, top (OPEN)      sign-off run +24.3 SO   0          +8.6 FF  0         0     34,341          `release-1.1`_
2026-12-22   release 1.1, flat timing     routed       +15.7      0          +8.3 FF  n/a       n/a   n/a             `release-1.1`_
2026-12-22   part ECO, session            ECO          +19.9      0          +9.2 FF  n/a       0     27,490          `part-eco-1`_
2026-12-22   part ECO sign-off            signed off   +28.8 SO   0          +9.2 FF  0         0     27,490          `part-eco-1`_
2026-12-22   top ECO, session             ECO          +17.8      0          +1.7 FF  n/a       0     35,024          `top-eco-1`_
2026-12-22   top ECO sign-off (OPEN)      sign-off run +24.3 SO   0          +6.4 FF  0         0     35,024          `top-eco-1`_
2026-12-22   release 1.2, partition       signed off   +28.8 SO   0          +9.2 FF  0         0     27,490          `release-1.2`_
2026-12-22   release 1.2, top (OPEN)      sign-off run +24.3 SO   0          +8.7 FF  0         0     35,020          `release-1.2`_
2026-12-22   release 1.2, flat timing     routed       +7.3       0          +8.4 FF  n/a       n/a   n/a             `release-1.2`_
2026-12-22   part sign-off, new layout    signed off   +23.6 SO   0          +8.4 FF  0         0     27,141          `top-shadow-1`_
2026-12-22   top sign-off 6 (FAIL)        sign-off run +25.1 SO   0          +9.7 FF  0         0     n/a             `top-shadow-1`_
2026-12-23   top sign-off 7 (IR, stopped) sign-off run n/a        n/a        n/a      0         n/a   35,608          `top-shadow-1`_
2026-12-23   top sign-off 8, M8 at ends   sign-off run +30.0 SO   0          +8.3 FF  0         0     35,597          `top-shadow-1`_
2026-12-23   flat timing, new layout      routed       +15.6      0          -2.8 FF  n/a       n/a   n/a             `top-shadow-1`_
2026-12-23   release 1.3, partition       signed off   +23.6 SO   0          +8.4 FF  0         0     27,141          `release-1.3`_
2026-12-23   release 1.3, top (OPEN)      sign-off run +30.0 SO   0          +8.3 FF  0         0     35,597          `release-1.3`_
2026-12-23   release 1.3, flat timing     routed       +15.6      0          -2.8 FF  n/a       n/a   n/a             `release-1.3`_
2026-12-23   flat timing 1.3, new method  routed       +22.9      0          +8.3 FF  n/a       n/a   n/a             `release-1.4`_
2026-12-23   top sign-off 9, new views    sign-off run +45.6 SO   0          +9.3 FF  0         0     34,742          `release-1.4`_
2026-12-23   release 1.4, partition       signed off   +23.6 SO   0          +8.4 FF  0         0     27,141          `release-1.4`_
2026-12-23   release 1.4, top (OPEN)      sign-off run +45.6 SO   0          +9.3 FF  0         0     34,742          `release-1.4`_
2026-12-23   release 1.4, flat timing     routed       +22.9      0          +8.9 FF  n/a       n/a   n/a             `release-1.4`_
============ ============================ ============ ========== ========== ======== ========= ===== =============== ===============

.. _sizing: sizing.rst
.. _part-place-1: part-place-1.rst
.. _top-place-1: top-place-1.rst
.. _part-route-1: part-route-1.rst
.. _power-1: power-1.rst
.. _part-signoff-1: part-signoff-1.rst
.. _part-signoff-2: part-signoff-2.rst
.. _top-route-1: top-route-1.rst
.. _top-route-2: top-route-2.rst
.. _top-signoff-1: top-signoff-1.rst
.. _power-2: power-2.rst
.. _fill-rate: fill-rate.rst
.. _mbist-gates: mbist-gates.rst
.. _power-3: power-3.rst
.. _part-signoff-3: part-signoff-3.rst
.. _top-signoff-2: top-signoff-2.rst
.. _top-signoff-3: top-signoff-3.rst
.. _closing-1: closing-1.rst
.. _release-1.0: release-1.0.rst
.. _top-exceptions-1: top-exceptions-1.rst
.. _top-exceptions-2: top-exceptions-2.rst
.. _top-exceptions-3: top-exceptions-3.rst
.. _top-capture-1: top-capture-1.rst
.. _views-1: views-1.rst
.. _top-gds-1: top-gds-1.rst
.. _top-route-3: top-route-3.rst
.. _mutants-1: mutants-1.rst
.. _mutants-2: mutants-2.rst
.. _mbist-faults-1: mbist-faults-1.rst
.. _release-1.1: release-1.1.rst
.. _release-1.2: release-1.2.rst
.. _eco-base-1: eco-base-1.rst
.. _part-eco-1: part-eco-1.rst
.. _top-eco-1: top-eco-1.rst
.. _views-2: views-2.rst
.. _top-shadow-1: top-shadow-1.rst
.. _release-1.3: release-1.3.rst
.. _release-1.4: release-1.4.rst
