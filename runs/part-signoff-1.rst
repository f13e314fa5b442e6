Partition sign-off
==================

The whole sign-off ran on the routed partition twice, with
``signoff run signoff/rast_part.toml -j 4``. The first run passed every check
but the static drop, which the grid was then changed for. The second, with
``--record``, gave SIGNOFF PASS and wrote ``runs/signoff.csv``. It ran on
the layout built from commit e84ac9a.

First run (M5 and M6 straps at a 5.4 um pitch)::

    FAIL  ir           0 of 2 items passed, 1266 s
            fail drop/VDD: 0.76914 % (at most 0.4), 5.38 mV at clkbuf_sram_2 (43.254, 173.07)
            fail drop/VSS: 0.81486 % (at most 0.4), 5.7 mV at _26163_ (43.092, 90.18)

The drop sat mostly in the M1 and M2 rails between straps, so the strap pitch
was halved to 2.7 um on both layers, which quarters the rail drop and doubles
the M6 pins that the top feeds. The partition was rebuilt from its floorplan
with the RTL in which ``tri_ready``, ``cov_valid`` and ``busy`` come straight
from registers, and the outline came out at 106.272 x 176 um.

Second run, lines from its summary::

    PASS  slack        36 of 36 items passed, 489 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 1467 s
    SIGNOFF PASS rast_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ============== ==============
figure                         5.4 um straps  2.7 um straps
============================== ============== ==============
static drop, VDD / VSS         0.77 / 0.81%   0.40% (worst)
setup slack, func, SS          +27.4 ps       +23.1 ps
hold slack, func, FF           +9.7 ps        +9.2 ps
setup slack, shift, SS         n/a            +4.45 ns
clock latency / skew (SS)      n/a            277 / 27.8 ps
clock slew at TT               n/a            44.7 ps
power (full load, TT)          18.0 mW        17.9 mW
DRC / router violations        0 / 0          0 / 0
placed cells                   n/a            27,261
mutants, all / control         n/a            96.7% / 90.0%
coverage, lines / branches     100 / 100%     100 / 100%
============================== ============== ==============

The drop of 0.398% meets the partition's 0.4% share with almost nothing to
spare, and the sign-off notes that it charges each SRAM its specification
figure, so power and drop are estimates. Paths through the SRAMs rest on
their typical-only timing views and are estimates too. Three mutants survive
in the draw: two in the tester's offset registers, whose reset value is
overwritten before it is ever used, and one in ``list_ctl``'s buffer select
after MBIST, which can't reach an output (see the bench's notes). The DRC
deck ran on 40 of the die's 198 windows, and its 14,931 markers in rules that
stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced
metal and vias to the cells' pins without extracting devices.
