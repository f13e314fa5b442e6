Partition to GDS, first pass
============================

The partition went from the repaired placement through the clock tree,
global and detailed routing and the finish stage (``make part-final
part-views``, four threads), in three runs. The clock tree starts from the
timing-repaired placement, the SRAM clock pins hang on the register tree
after it, and each timing view is written in a session with only its corner
loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Change
     - Flow WNS at global route
     - Setup SS / hold FF (sign-off)
     - Routed L
     - Outcome
   * - A
     - 112.32 um
     - first pass, 16% growth
     - -4.1 ps
     - +17.5 / +9.2 ps
     - 51.2%
     - shift setup -225.5 ps, rst_n to busy through the output gating
   * - B
     - 106.704 um
     - growth set to the 6% measured in run A
     - -10.5 ps
     - +11.4 / +8.1 ps
     - 54.5%
     - ``scan_out[0]`` has no port buffer
   * - C
     - 106.704 um
     - buffers on scan outputs
     - -5.0 ps
     - +16.4 / +8.8 ps
     - 54.0%
     - slack, electrical, clocks, placement and routing pass

Run A showed that the cells grew only 6% from the scan netlist to routing, so
the L came out at 51.2%. The outline was set again with that growth, which
gave the 106.704 um width and a notch of 53.352 x 88 um. Its shift-mode miss
came from the partition's outputs, which were then gated combinationally with
``rst_n``. Run B's electrical failure was a scan output driven straight from
its last flop.

Two problems of the floorplan turned up on the way. The router found no access
to any of the 950 SRAM pins until the SRAMs were moved by less than 48 nm onto
the M4 tracks. Hanging the SRAM clock pins on a leaf net gave a 421 ps slew
against the 320 ps limit, because each SRAM clock pin loads about as much as
50 flops, so each SRAM now gets its own BUFx8 on the net above the nearest
leaf buffer.

Sign-off on run C, ``signoff run signoff/rast_part.toml --only
slack,electrical,clocks,placement,routing``:

===================================== ===========================
item                                  result
===================================== ===========================
setup, func, SS / TT / FF             +16.4 / +80.8 / +93.8 ps
hold, func, FF / TT / SS              +8.8 / +13.9 / +19.0 ps
shift, setup SS / hold FF             +4.48 ns / +8.8 ps
clock insertion, mean (SS, TT, FF)    254, 183, 143 ps
clock skew, all / at port registers   22.7 / 12.3 ps
clock slew at TT                      42.2 ps (limit 60)
global-route overflow                 0
router DRC after detailed route       0
antenna (flow's check)                0
cells after routing                   27,428, SLVT 12.5%
hold buffers                          1,273
===================================== ===========================

The worst setup path runs from ``u_list_ctl.item_tri[56]`` to
``u_tri_setup.s1_cross_high[0][19]``, about 25 cells in setup stage 1. The
worst remaining risk was ``rst_n`` through the output gating to
``cov_valid``, with 161 ps left across the partition in the functional mode.
That gating was removed from the RTL after this run, and the partition's
outputs now come straight from registers.

Not run on this layout: DRC and LVS decks, sign-off's antenna, grid and IR
checks, equivalence, the scan shift simulation and a whole sign-off run. The
SRAM timing is typical-only, so every figure through an SRAM is an estimate.
