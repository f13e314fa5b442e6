Capture timing in the shift mode
================================

Release 1.0 timed scan shift with ``scan_en`` and ``test_mode`` held at 1,
so no mode timed the stuck-at capture cycle (``test_mode`` 1, ``scan_en``
0). The shift SDCs of both levels now leave ``scan_en`` free and hold only
``test_mode`` (commit 5df7485). The timer then checks the data paths into
D as well as the scan paths into SI, the reset bypass paths of ``rst_n`` and
``presetn`` with recovery and removal, the clock gates held open by
``test_mode`` and the paths of ``scan_en`` itself, at SS and FF. The
specification derives the choice (section "Scan"). The locked limits' optional
``capture`` rows were copied into signoff/ and match no mode, which sign-off
notes without failing.

Partition
---------

The partition's layout is unchanged. Its whole sign-off run
(``build/signoff/rast_part``, a build of commit 460f20d) times the shift mode
with setup +4.150 ns at SS and hold +9.2 ps at FF, the functional hold figure,
since no shift path is worse. The run's ``record`` check failed on the two
figures that the free ``scan_en`` moves (timed endpoints 25,899 to 31,051,
exceptions 2 to 1), which were recorded again with
``signoff run signoff/rast_part.toml --only slack,exceptions,constrained,sdc --record``.

Top
---

On the release 1.0 layout the top missed shift hold at FF by 31 ps (30 ps
at SS) at 15 SE pins of ``u_die_table`` that ``scan_en`` reached through
its port buffer alone. A first ECO put three delay cells ahead of the 21 SE
pins on that buffer's net. It cured those, and left 16 other SE pins, which
the repair had put behind two inverters, at up to -5.6 ps::

    fail hold/shift/FF: -0.005594 ns (at least 0), scan_en to u_die_table.active_table[619]$_SDFFE_PP0P_/SE; 16 of 24566 endpoints miss, by 0.03414 ns in all

Those three delay cells, driving the buffer's whole net, would also have
broken the slew limit, as a trial on another floorplan showed (19 pins up to
0.388 ns against 0.32 ns). The ECO (flow/top/eco.tcl, "Scan enable delay")
now puts four ``HB4xp67`` delay cells between the ``scan_en`` port and its
port buffers, where they drive those buffers alone, so every path from
``scan_en`` gets the same delay. The layout up to global routing is that of
release 1.0 (the synthesized netlist and the global-route database have the
same MD5), and the ECO ended with no rule marker::

    eco: scan_en gets 4 delay cells ahead of its port buffers
    eco: 17 port buffers, 12 reset delay cells, 4 scan enable delay cells, 0 rule markers after routing

The whole sign-off run of the top on that layout (``build/signoff/rast_top``,
with ``--record``) passes slack, electrical, clocks and crossings:

===================================== ============== =============== ==========
Top, shift mode                       release 1.0    three cells at  four cells
                                      layout, no ECO the SE pins     at the port
===================================== ============== =============== ==========
Hold at FF, worst from ``scan_en``    -31 ps         -5.6 ps         +120.9 ps
Hold at SS, worst from ``scan_en``    -30 ps         not read        +283.0 ps
Worst hold at FF, any path            -31 ps         -5.6 ps         +9.2 ps
Worst setup at SS                     not read       +2.186 ns       +1.754 ns
Timed endpoints (all modes)           38,124         not read        47,188
===================================== ============== =============== ==========

The setup figure at SS falls by the delay of the four cells on the
``scan_en`` paths, against a 10 ns period. The reset bypass paths pass in
the shift mode with removal +74.5 ps from ``rst_n`` into ``u_core_reset`` and
+89.3 ps from ``presetn`` into ``u_apb_reset`` at FF, and recovery over
4.2 ns.

Crossings
---------

With ``scan_en`` free, the reset synchronizer's bypass in test mode passes
``rst_n`` to the pclk side's reset catcher and on to its two-flop
synchronizer. Sign-off's crossings check reads both as resets of the shift
mode, so signoff/rast_top.toml lists them as two ``reset`` crossings of the
shift mode with their reason. The check then passes 16 of 16 items.

What was not run
----------------

Capture at speed (launch and capture at 0.888 ns in test mode) is not timed
and not planned. The first figures of the table come from sign-off runs of
an earlier checkout whose reports are not kept here.
