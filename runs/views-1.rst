Hand-off views against sign-off
===============================

The delivered views of both levels were built from the sign-off runs and
read back on 2026-12-21, on the layouts then in ``build/`` (the partition's
final layout of 21:38 and the top's of 21:41, ``build/top/final``). The
partition's run is ``build/signoff/rast_part`` (report.json sha256
7a9b85f17ece). It ends with SIGNOFF FAIL on its ``record`` check alone
(timed endpoints and exceptions against ``runs/signoff.csv``), and all its
timing checks pass. The top's whole sign-off run stopped without a report
while its layout flow was started again, so the top was judged by
``signoff run signoff/rast_top.toml --only slack -j 2 --out
build/views_sdc/top_signoff`` on the same final layout (report.json sha256
69598cb2f8bc). Its extraction and its constraints as applied are those of
the stopped run, byte for byte but the SPEF date. It fails slack with
-5.594 ps of hold at FF in the shift mode, from ``scan_en`` to 16 SE pins
(``u_die_table.active_table[619]`` the worst). That is a miss of the
layout, and the read-back below finds the same figure.

Commands, at two threads a reader and two readers at a time::

    make part-handoff                                                    # 154 s
    make top-handoff-libs handoff-top-files TOP_SIGNOFF=build/views_sdc/top_signoff \
        HANDOFF_SIGNOFF_top=build/views_sdc/top_signoff                  # 132 s
    make views-check HANDOFF_SIGNOFF_top=build/views_sdc/top_signoff     # 156 s
    make views-check-bad HANDOFF_SIGNOFF_top=build/views_sdc/top_signoff # 28 s

``make views`` itself was not run, because its ``top-views`` step would
have started the top's layout flow, whose results folder another run had
just emptied. The three calls above build the same files.

What the checks found
---------------------

``make views-check`` ends with ``VIEWS CHECK FAIL: 2 problems``, both in the
GDS step::

    problem: gds: reader ended with exit status 1
    problem: gds: 13 error lines, first: ERROR: gds .../rast_top.gds: 38288 shapes of rast_top reach up to 23 nm outside its outline ...

The GDS outline check is new and belongs to another task. The top's GDS
reaches 23 nm below its LEF, as in release 1.0. Every other check passes:

* The 12 delivered SDCs source nothing, name no tool, hold no
  ``at_mean_arrival``, ``-reference_pin`` or undefined variable, and write
  down the reference of each clock at their own corner, e.g. at the top at
  SS ``clk`` from ``u_die_table.staging_table[625]$_DFFE_PP_/CLK``
  (514.037 ps early, 598.917 ps late) and ``pclk`` from
  ``u_apb_regs.shadow_sin[95]$_DFFE_PP_/CLK`` (155.799, 188.540 ps).
* Each level has its SS, TT and FF SPEF (45.7 MB for the partition,
  52.3 MB for the top), and every timing session reads its own corner's
  file with no loaded net unannotated.
* No timing session leaves an endpoint unconstrained, apart from the top's
  16 serial ports (``16 output ports missing set_output_delay (analog
  ports), 16 unconstrained endpoints (analog ports)``), and every session's
  case analysis matches the committed SDC's outside the gate enable cones
  (``case analysis 0 differences``).
* Link, abstract, instance counts, ports and directions, and the reset
  simulation (``1273 clk and 112 pclk cycles checked, ... 0 unknown
  values``) are as in release 1.0.

Slack against sign-off
----------------------

Worst slack of the read-back in ps, with its difference from the sign-off
run's figure:

====== ====== ======= =================== =================
Level  Mode   Corner  Setup (ps)          Hold (ps)
====== ====== ======= =================== =================
part   func   SS      27.994 (-0.001)     23.186 (0.000)
part   func   TT      108.419 (0.000)     15.419 (0.000)
part   func   FF      133.835 (0.000)     9.233 (0.000)
part   shift  SS      4149.994 (-0.001)   23.186 (0.000)
part   shift  TT      4423.318 (0.000)    15.419 (0.000)
part   shift  FF      4567.366 (0.000)    9.233 (0.000)
top    func   SS      7.701 (0.000)       22.534 (0.000)
top    func   TT      151.257 (0.000)     14.507 (0.000)
top    func   FF      218.094 (0.000)     9.164 (0.000)
top    shift  SS      2185.991 (0.000)    22.534 (0.000)
top    shift  TT      3082.717 (0.000)    8.224 (0.000)
top    shift  FF      3570.917 (0.000)    -5.595 (-0.001)
====== ====== ======= =================== =================

The differences are the rounding of the written delays and of the figures.
The tolerances are 0.01 ps for the partition and, for the top, the largest
change of a partition output delay plus that of a partition check between
the layout's views and the hand-off views, plus 1 ps, rounded up
(integration notes, section "Slack tolerance"):

======= ================== =========== =========
Corner  Output delay (ps)  Check (ps)  Top (ps)
======= ================== =========== =========
SS      11.450             3.740       17
TT      6.690              2.910       11
FF      3.900              2.494       8
======= ================== =========== =========

None of the top's worst paths meets a partition arc, so the top's read
agrees with sign-off although the two read different partition views. To
see the views' effect, the top was also timed at SS in the functional mode
with each set of partition views and the paths through partition pins
compared end by end (4,112 ends, scratch script in ``build/views_sdc``):
they moved by at most 14.11 ps of setup
(``u_spine.return_stage[0][4][1]``) and 12.53 ps of hold, inside the
15.19 ps bound.

The three faults of release 1.0
-------------------------------

All three came from ``test_mode``'s constant on the port. Read with the
kit's Liberty, the root gates then pass no clock edge, the registers behind
them go unconstrained, and the SDC procedures take the mean clock arrival
over the ungated wake registers alone, on the early taps. The delivered SDC
sets the constant on the pins that it selects outside the gate enable cones
(6 at the top, none in the partition) and counts the budgets from the
register that sign-off took. Both columns read the delivered netlist, SPEF
and Liberty in the shift mode at SS; the committed SDC's read is
``build/handoff/before``:

================================================= ============= =============
Shift mode at SS                                  Committed SDC Delivered SDC
================================================= ============= =============
Top hold, ``vtx_valid`` to ``u_wake.vertex_wake`` -151.088 ps   +182.521 ps
Top removal, ``rst_n`` into ``u_wake_reset``      -30.153 ps    +303.457 ps
Top unconstrained endpoints                       13,348        16
Partition unconstrained endpoints                 5,493         0
================================================= ============= =============

Release 1.0 read -153.5 ps, -30 ps, 15,776 and 5,493 on its own layout.

Bad inputs
----------

``make views-check-bad`` saw the judge fail on each bad input with its own
problem::

    problem: link_ss: lef pins of ser_lane against .../ser_lane.sv: 0 missing [], 0 extra [], 1 with another direction ['cov_ready']
    problem: sdc part_shift_ss: sources another file at line 27: source /opt/signoff/sdc.tcl
    problem: sdc part_shift_ss: names a tool at line 27: source /opt/signoff/sdc.tcl
    problem: sdc top_func_ff: unresolved reference at line 32: set core [at_mean_arrival clk]
    problem: spef part_tt: no file .../views_bad/rast_part_tt.spef
    problem: timing_part_func_ss: worst setup slack 27.994 ps, -0.021 ps from sign-off's 28.015 ps, tolerance 0.01 ps
    problem: timing_part_shift_ss: 5493 unconstrained endpoints: bist_done bist_fail busy cov_blank cov_data[0] cov_data[10]
    problem: timing_part_shift_ss: case analysis 30 constant pins, 30 under the source, 6 on the enable paths of 1 gates, 1 differences
    problem: lib_delta_ss: the top's tolerance 1 ps is below the partition arcs' change 15.190 ps

Not run or open
---------------

* The GDS step fails on the top's 23 nm overhang, see above.
* The top was judged by a slack-only sign-off run, not by a whole one, and
  its shift-mode hold at FF misses by 5.594 ps.
* ``make views`` and ``make views-check-final`` were not run as such (see
  above). The top's layout is being built again, so the set in
  ``build/top/handoff`` belongs to the layout of 21:41.
* ``README.md`` still says that ``make views`` writes into
  ``build/part/views`` and ``build/top/views``, and the design
  specification's "Open points" still lists the release 1.0 read-back
  misses. Neither file was changed here.
* The hand-off Liberty session of the top reports -8.36 ps of hold at FF,
  where the static timer finds +9.164 ps on the same files. The path was
  not traced.
* The top's tolerance bound does not cover a path through several
  partitions in a row.
