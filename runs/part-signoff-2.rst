Partition sign-off with the chains ending at their pins
=======================================================

The top missed setup on its eight ``scan_out[1]`` ports because the
partition's second chain ended 130 um from its pin, so the path from the
last flop to the port crossed most of the partition. Each chain is now
rotated after stitching so that it ends on the flop nearest its
``scan_out`` pin, with one hop joining the old end to the old start. The
partition was rebuilt from its placement on the layout of commit dabfaad
(RTL unchanged) and signed off whole with
``signoff run signoff/rast_part.toml --record -j 4`` in 27 minutes.

From the placement log::

    Scan: chain 0 ends 2.2 um from scan_out[0]
    Scan: chain 1 ends 2.9 um from scan_out[1]

From the summary::

    PASS  slack        36 of 36 items passed, 275 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  mutants      2 of 2 items passed, 1602 s
    SIGNOFF PASS rast_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== ================= =================
figure                          sign-off 2        this run
=============================== ================= =================
setup slack, func, SS           +23.1 ps          +22.4 ps
hold slack, func and shift, FF  +9.2 ps           +9.5 ps
setup slack, shift, SS          +4.45 ns          +4.47 ns
clock latency / skew, SS        277 / 27.8 ps     283 / 17.7 ps
clock slew, TT                  44.7 ps           41.2 ps
static drop, worst rail         0.40%             0.40%
power, full load, TT            17.9 mW           18.1 mW
placed cells                    27,261            27,287
=============================== ================= =================

Power and drop are estimates, because the SRAMs have typical-only views and
their power is the specification's figure. The timing views written from
this layout (one session a corner) give the top a worst slack of +12.2 ps
setup at SS and +7.3 ps hold at FF inside the block.
