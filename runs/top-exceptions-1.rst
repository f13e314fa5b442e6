Top timing exceptions by endpoint
=================================

The top's two constraint files hold 16 exceptions: five case analyses,
six maximum delays and five false paths, and no disabled timing. This audit
counts, for each of them, the endpoints it covers and which registers they
are, and checks that the partitions' new reset path is timed in the
functional mode.

``make top-exceptions`` runs ``scripts/top_exceptions.tcl`` in OpenROAD, once
for each mode at SS and once at FF, on the routed top of the last whole
sign-off (`top-signoff-1`_) with the flow's extracted SPEF and the partition
and lane timing views. That layout was made before commit efea54d gave the
spine its new partition reset. The new reset was therefore checked on a
netlist synthesized from commit 5fb4ea4, whose RTL is that of efea54d, timed
with ideal clocks and no wires (``TOP_EXCEPTIONS_NETLIST``). Every slack here
rests on the partition's and the lane's Liberty views and is an estimate.

How the endpoints are counted
-----------------------------

The script sources the constraint files and records every exception command
with its line and arguments. It then takes each exception out alone, updates
the timing, compares the worst setup and hold slack of every endpoint with
the full set (0.01 ps apart or timed against untimed), and puts it back. An
endpoint whose worst slack moves is *moved* by the exception. For a path
exception the script also lists every endpoint that has any path inside its
``-from``, ``-through`` and ``-to`` (*reached*), since an exception can cover
an endpoint without deciding its worst path. For a case analysis the timing
arcs that its constant alone disables are listed. After the last exception
the slacks must equal the first ones again. Ends between the two clocks whose
worst path no exception covers are counted at the end, and a session fails
on an exception that covers nothing, on a removal that moves the other side
of a one-sided exception, and on a partition or lane reset pin without a
timed setup and hold path from ``u_core_reset.stages[1]``.

A pin held constant is no endpoint, so the lists change as the case analyses
come and go. With all of them in force the functional mode has 18,996
endpoints and the shift mode 19,001, 37,997 together against the 37,954 that
sign-off counts. The difference of 43 was not traced.

``make top-exceptions-bad`` runs the functional session on the netlist with
two more exceptions, a false path to ``u_part_3/rst_n`` and one from
``scan_en`` to ``vtx_ready``. It must fail and name both, and it did::

    top_exceptions func_SS reset pins 16 timed paths 30
    top_exceptions FAIL extra.sdc:2 covers no endpoint: set_false_path -from [get_ports scan_en] -to [get_ports vtx_ready]
    top_exceptions FAIL reset check: no timed max path from u_core_reset.stages[1]* to u_part_3/rst_n
    top_exceptions FAIL reset check: no timed min path from u_core_reset.stages[1]* to u_part_3/rst_n

Exceptions and their endpoints
------------------------------

Reached endpoints are from the SS session. Moved counts are for setup at SS
and hold at FF. Register groups are RTL names without bit indices.

.. list-table::
   :header-rows: 1
   :widths: 6 22 18 8 10 36

   * - mode
     - exception
     - reason
     - reached
     - moved, setup SS / hold FF
     - groups
   * - func
     - ``set_case_analysis 0 scan_en``
     - no shift in this mode
     - 9,030
     - 9,030 / 7,228
     - SE pins of every top scan flop and clock gate (9,022: ``u_perf`` 1,886, ``u_apb_regs`` 1,745, ``u_die_table`` 1,476, ``u_binner`` 1,378, ``u_xform`` 1,150, ``u_spine`` 593, ``u_tri_asm`` 332, top-level registers and the 319 clock gates 321, ``u_vtx_in`` 111, ``u_bist_ctl`` 28, ``u_apb_reset_seen`` 2), ``u_part_*/scan_en`` 8. All untimed with the constant.
   * - func
     - ``set_case_analysis 0 test_mode``
     - test bypasses carry no data
     - 2,248
     - 2,248 / 70
     - synchronous-reset D pins behind both reset synchronizers' bypass (``u_perf`` 933, ``u_die_table`` 740, ``u_spine`` 197, ``u_binner`` 99, ``u_tri_asm`` 47, ``u_apb_regs`` 44, ``u_bist_ctl`` 28, ``u_xform`` 10, ``u_vtx_in`` 5, others 3), clock gate enables 116, ``u_part_*/rst_n`` and ``u_lane_*/rst_n`` 16, ``u_part_*/test_mode`` 8, ``u_apb_regs.u_core_reset_catch.stages/RESETN`` 2
   * - func
     - ``set_case_analysis 1 rst_n``
     - assertion asynchronous, release timed from the synchronizer
     - 2,200
     - 2,200 / 47
     - the groups of the row above without the 44 APB registers and the partitions' ``test_mode`` pins, and ``u_core_reset.stages/RESETN`` 2, the only ones left untimed
   * - func
     - ``set_max_delay 888`` clk to pclk
     - synchronizers and qualified payloads
     - 960
     - 960 / 0
     - ``u_apb_regs.snap_part`` 768, ``snap_drop`` 160, ``snap_status`` 21, ``snap_error`` 4 (hold copy), ``u_apb_regs.bist_refused``, ``ctrl_issued``, ``pslverr`` (command reply), ``u_command.u_ack_sync.stages``, ``u_refresh.u_ack_sync.stages``, ``u_core_reset_catch.stages/RESETN`` 2
   * - func
     - ``set_false_path -hold`` clk to pclk
     - as above
     - 960
     - 0 / 957
     - as above
   * - func
     - ``set_max_delay 888`` pclk to clk
     - synchronizers and qualified payloads
     - 1,487
     - 1,487 / 0
     - ``u_die_table.staging_table`` 736 and ``active_table`` 736 (shadow), ``u_die_table.captured``, ``swap_pending``, ``table_valid``, ``u_bist_ctl.state``, ``hold_count``, ``bist_hold``, ``command_refused``, ``u_perf.cleared``, ``u_apb_regs.u_command.ack`` (command payload, 12 together), ``u_command.u_req_sync.stages``, ``u_refresh.u_req_sync.stages``, ``u_apb_reset_seen.stages``
   * - func
     - ``set_false_path -hold`` pclk to clk
     - as above
     - 1,487
     - 0 / 1,487
     - as above
   * - func
     - ``set_max_delay 888`` presetn to clk
     - reset assertion
     - 1
     - 0 / 0
     - ``u_apb_reset_seen.stages``. The pclk-to-clk bound above is the same, so this one decides nothing.
   * - func
     - ``set_max_delay 10000`` presetn to pclk
     - reset assertion
     - 43
     - 4 / 0
     - ``u_apb_reset.stages/RESETN`` 2, and 41 APB registers reset through the synchronizer's bypass (``prdata`` 32, ``pready_q``, ``pslverr``, ``ctrl_issued``, ``commit_pending``, ``clear_pending``, ``bist_refused``, ``snapshot_valid``, ``u_command.req``, ``u_refresh.req``)
   * - func
     - ``set_false_path -hold`` from presetn
     - reset assertion
     - 43
     - 0 / 5
     - as above
   * - shift
     - ``set_case_analysis 1 scan_en``
     - shift
     - 9,223
     - 9,208 / 7,248
     - SE pins 9,022, SI pins 193, ``u_part_*/scan_en`` 8
   * - shift
     - ``set_case_analysis 1 test_mode``
     - test bypasses on
     - 2,248
     - 2,248 / 82
     - D pins 2,106, clock gate enables 116, partition and lane ``rst_n`` 16, ``u_part_*/test_mode`` 8, reset catcher 2
   * - shift
     - ``set_max_delay 10000`` clk to pclk
     - synchronizers and qualified payloads
     - 961
     - 958 / 0
     - the functional groups, and ``u_apb_regs.u_core_up_sync.stages``, which ``rst_n`` reaches through the reset catcher's bypass in test mode
   * - shift
     - ``set_false_path -hold`` clk to pclk
     - as above
     - 961
     - 0 / 957
     - as above
   * - shift
     - ``set_max_delay 10000`` pclk to clk
     - synchronizers and qualified payloads
     - 1,487
     - 739 / 0
     - the functional groups
   * - shift
     - ``set_false_path -hold`` pclk to clk
     - as above
     - 1,487
     - 0 / 1,487
     - as above

Counted as pairs of path exception and endpoint, the path exceptions cover
4,981 functional and 4,896 shift endpoints. In every session no end between
the clocks was left with a worst path outside an exception.

Every endpoint above is there for its written reason. The clock-to-clock
exceptions end only at a synchronizer's first stage, at the pclk side's reset
catcher, or behind a payload register. This was shown by replacing them with
exceptions that name those registers (below). The shift file's reason named
only the synchronizers and the functional file's left out the reset
catcher, so both reasons were rewritten to list what the exceptions cover.
No exception line changed.

Narrowing by register name
--------------------------

The clock-to-clock exceptions would also cover any new crossing that the
clock gating amendment brings, so we tried them by register name. The
functional form was::

    set first_stages [get_pins {*.stages[0]*/D}]
    set reset_catcher [get_pins {u_apb_regs.u_core_reset_catch.stages[*]*/RESETN}]
    set core_payload [get_cells {u_perf.hold_* u_bist_ctl.command_refused$*}]
    set apb_payload [get_cells {u_apb_regs.command_commit$* u_apb_regs.command_clear$* u_apb_regs.command_bist$* u_apb_regs.shadow_*}]
    set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -through $first_stages -to [get_clocks pclk]
    set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $reset_catcher
    set_max_delay 888 -ignore_clock_latency -from $core_payload -to [get_clocks pclk]
    set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -through $first_stages -to [get_clocks clk]
    set_max_delay 888 -ignore_clock_latency -from $apb_payload -to [get_clocks clk]

with a ``set_false_path -hold`` beside each line. The first stages are passed
through with a clock at each end. Our first try named them with ``-to`` and
only ``-from`` a clock, and the audit showed four pclk-side first stages
instead of three: ``u_apb_regs.u_core_up_sync.stages[0]`` also has a pclk
path from the reset catcher, which that form would have bounded and left
without a hold check.

================================ ========= ========= ========= =========
crossing, reached endpoints      func SS   func FF   shift SS  shift FF
================================ ========= ========= ========= =========
clk to pclk, whole clocks        960       960       961       961
clk to pclk, by register name    960       960       961       961
pclk to clk, whole clocks        1,487     1,487     1,487     1,487
pclk to clk, by register name    1,487     1,487     1,487     1,487
ends left outside an exception   0         0         0         0
================================ ========= ========= ========= =========

Timing saw no difference, but synthesis did. With the payload registers named
it leaves them ungated, whether they are named with ``-from`` or through
their outputs:

====================================== ============ ============ ==========
synthesis of commit 5fb4ea4            clock gates  gated bits   cells
====================================== ============ ============ ==========
whole-clock exceptions (committed)     319          8,492        26,200
by register name                       256          6,800        27,661
first stages named, payloads whole     319          8,492        26,253
====================================== ============ ============ ==========

The 1,692 bits are exactly the payloads: ``u_apb_regs.shadow_*`` (736),
``u_perf.hold_*`` (953) and the three command bits, which the amendment needs
gated for idle power. So the exceptions stay between whole clocks. Naming
only the first stages adds nothing while the payloads keep a whole-clock
exception. Once the payload banks sit behind explicit clock-gate wrappers,
the named form above should be tried again. Until then a new crossing shows up
only in this audit's groups, which ``make top-exceptions`` lists again on the
next layout.

The case analysis on rst_n
--------------------------

In the functional mode ``rst_n`` is held at 1. On the routed top this
disables 37 edges with 70 timing arcs: the port buffer, the three hold
buffers into the synchronizer's RESETN pins, the inverter and buffers that
feed six merged bypass gates (their A2 and C1 inputs), and the
synchronizer's recovery, pulse width and set/clear arcs with one hold check
at ``stages[1]/D``. Only
``u_core_reset.stages[0]/RESETN`` and ``stages[1]/RESETN`` become untimed.
The other 2,200 endpoints lose only their paths from the ``rst_n`` port,
which would otherwise be timed through the merged bypass (``u_part_0/rst_n``
at -376.8 ps at SS without the constant). On the netlist the same constant
disables 13 edges with 22 arcs, one inverter into two merged gates and the
synchronizer's own arcs. No arc from ``u_core_reset.stages[1]`` or
``u_spine.reset_column`` is disabled, so nothing was narrowed.

The spine's new partition reset is ``part_rst_n = core_rst_n & (test_mode |
reset_column)``. On the netlist, synthesis builds it as the inverted output
of ``u_core_reset.stages[1]`` into an OA222 gate, then one AOI21 gate for
each column that also takes that column's ``u_spine.reset_column`` and
drives its two partitions and two lanes.
All 32 paths from the synchronizer's output through these gates are timed:

=================== ============ ========= ============ =========
pins (8 each)       setup SS     hold SS   setup FF     hold FF
=================== ============ ========= ============ =========
``u_part_*/rst_n``  +21.6 ps     +477.9    +454.4       +201.2
``u_lane_*/rst_n``  +258.2 ps    +153.5    +534.6       +75.8
=================== ============ ========= ============ =========

From the SS report::

    Fanout    Cap   Slew  Delay   Time   Description
         2    1.0   30.8   61.4   61.4 v u_core_reset.stages[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         7    5.9   33.0   45.0  106.4 v _28715_/Y (OA222x2_ASAP7_75t_SL)
         4   25.0  354.8  186.4  292.8 ^ _28716_/Y (AOI21x1_ASAP7_75t_R)
                   354.8    0.0  292.8 ^ u_part_0/rst_n (rast_part)
                         -371.1  489.9   macro clock tree delay
                         -175.5  314.3   library setup time
                                  21.6   slack (MET)

The 21.6 ps at SS has no clock tree and no wires. Its AOI21 drives four
reset pins at a 355 ps slew, so the next layout must buffer this net and
time it again. The current routed top has no path from the synchronizer to
these pins, since the partitions' reset there comes from the spine registers
alone. Its functional sessions therefore fail the reset check::

    top_exceptions func_SS reset pins 16 timed paths 0

What failed or was not checked
------------------------------

* ``make top-exceptions`` fails its two functional sessions on the current
  layout, for the reason above. It will pass only on a layout of the new
  RTL.
* The netlist figures use ideal clocks and no wires. Sign-off's own
  extraction was not used, and the flow's SPEF stood in for it.
* *Moved* and the count of ends outside an exception look at the worst path
  of each endpoint only. A second, slower path under no exception would show
  only in *reached*.
* The presetn maximum delay and hold false path also cover 41 pclk-to-pclk
  paths through the APB synchronizer's merged bypass, a false path inside
  one clock. The SDC gives its reason, but there is no proof or testbench
  assertion for it.
* Synthesis of the new RTL warns that two registers changing on one edge
  meet at each ``u_part_N/rst_n``. A short core reset can release the
  synchronizer on the edge that clears ``reset_column``, so the pin may
  pulse within that cycle. Every load takes ``rst_n`` on a clock edge with
  setup and hold timed, so the pulse is not sampled. This rests on the
  partition and lane views and was not simulated.
* The RTL of the clock gating amendment was not audited. The script finds
  exceptions by command and endpoints by name, and runs unchanged on its
  layout.

.. _top-signoff-1: top-signoff-1.rst
