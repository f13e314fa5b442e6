Surviving mutants 8, 22 and 102, second pass
============================================

The record "Surviving mutants of the sign-off draw" left three of release
1.1's mutants without a decision: 8 and 22 of the top's draw had an argument
and no proof, and 102 of the partition's draw had a proof of setup and the
walker but none of the list controller that could be repeated. This pass
gives each of them proofs in the style of ``tests/mutant_equiv.sh``, each
with a case that must fail. Mutant 102 is now proved equivalent in both
halves, under the MBIST start rule as before. Mutant 22 is proved
equivalent in functional mode, and not in test mode. Mutant 8 is not
equivalent: with ``presetn`` asserted alone during a snapshot refresh, its
column wake lets the core clock's gate close two cycles early. Without that,
in functional mode, its proof passes on lemmas of which one gave no verdict.
Release 1.1's bench is frozen, so 8 and 22 stay survivors in its count;
the ECO's bench catches 8 (below).

The mutants were taken from sign-off's own files of the first record's runs
(``build/signoff/mut_top/mutants`` and ``mut_part``: ``mutants.csv`` and the
mutated netlist ``mutated.v``):

===== ====== ====================================================================== ==================================================
level number sign-off's change                                                      edit in the proofs
===== ====== ====================================================================== ==================================================
top   8      ``u_spine.stage_clk_en[12]`` stuck at 0 where it shifts on, pin B      ``stage_clk_en[column - 1] & 8'hEF`` into column
             of the ``$mux`` after ``if (!rst_n)``, bit 20 of 32                    2, ``rtl/top/spine.sv`` line 63
top   22     ``u_part_4.u_root_gate.test_enable`` stuck at 0 at pin SE of the       ``.test_enable (1'b0)``, ``rtl/part/rast_part.sv``
             kit's clock gate cell (``test_mode || scan_en`` in the netlist)        line 62
part  102    ``flush`` stuck at 0 in ``!rst_n || flush`` of the list controller's   ``!rst_n || 1'b0``, ``rtl/part/list_ctl.sv``
             output register                                                        line 172
===== ====== ====================================================================== ==================================================

Mutant 102: the list controller
-------------------------------

The list controller's proof compared two whole copies with PDR, which had to
find for itself that every one of the 22 register pairs stays equal, the
skid's two 99-bit words, ``item_tri`` and the counts among them. It passed in
51 s in one call and ran past 1,200 s (frame 86) in the next, so its run
time was a matter of luck. The proof now folds the miter as ``102-setup``
does: every pair is asserted equal in every cycle, ``item_kind`` and
``item_buf`` only while ``item_valid`` is high, and the mutant's logic reads
the RTL's register of every other pair. One step of induction is not enough.
It fails on a state with ``skid_count`` at 1, ``item_valid`` low and
``flush`` high, where the mutant keeps the skid count that the RTL clears.
No reset and no transition leads there (the skid fills only while the
output register holds an item), so two steps of induction prove it, in under
a second.

The MBIST start rule (no flush while the list controller is busy) is still
assumed on the RTL's side and was not proved. ``102-busy`` drops it and fails
at step 4 on ``item_valid``. The new ``102-fold-bad`` flips a bit of
``item_tri``'s next value on the mutant's side only and fails at step 1 on
``item_tri``, so the folding does not hide the mutant's own logic.

Mutant 22: the test enable of partition 4's root gate
-----------------------------------------------------

The mutant ties the gate's SE pin to 0, and SE is ``test_mode || scan_en``.
In functional mode both inputs are low, so both sides see SE at 0. The proof
``22`` is a miter of rast_part and the mutated rast_part, with
``test_mode`` and ``scan_en`` assumed low in every cycle. ``clock_enable.py``
turns each clock gate cell into an enable of the registers behind it (they
load where ENA or SE is high), which is what the cell's latch gives. The
SRAMs are stand-ins (``sram_free.sv``) whose read data is free and shared by
both sides, so each must access its SRAMs in the same cycles, which a
register that toggles on each access checks. From every shared state, one
step of induction passes in 20 s.

``22-test`` lets ``test_mode`` and ``scan_en`` move and fails at step 1, on
a tester register that the RTL's partition clocks with ``scan_en`` high and
``root_enable`` low and the mutant's does not. Its start state is free, and
it does not show that the top can reach it.

The assumption is narrower than sign-off's mutant run. The bench's
``clock_gate`` run holds ``test_mode`` high for its whole test-mode part, in
which phase 3 is sent again from idle and compared, and raises ``scan_en``
alone for 64 idle cycles where the gate probe is bound. In those cycles the
RTL's partition 4 is clocked and the mutant's only while its functional
enable is high, and the logs of the first record show no difference at the
ports. The mutant shows in a scan shift on the netlist with its chains: with
``scan_en`` high and partition 4's ``clk_en`` low, the mutant's chains of
partition 4 do not shift, so ``scan_out[11:10]`` differ. The RTL has no
chains (a partition's ``scan_out`` is tied to 0), and a test of that belongs
to the netlist's scan simulation. A proof for test mode at the RTL's ports
would need the partition to keep every register when its clock runs and
``root_enable`` is low. We started one on rast_part, with the top's rules for
``clk_en`` as assumptions, and PDR gave no verdict in 12 minutes, so it is
not in the script.

Mutant 8: partition 4's clock enable in the spine's far columns
---------------------------------------------------------------

Partition 4 reads ``clk_en`` from column 0, and the mutant clears its bit in
columns 2 and 3, which nothing reads but ``column_awake``. The column wake is
one term of ``core_busy_wake``, which keeps the core clock's gate open and
sets ``gate_open``, and through it ``vtx_ready``. When partition 4 is the
last partition to lose ``clk_en``, the RTL's column wake stays up two cycles
longer than the mutant's. That matters only if no other term of the wake
register is up in those cycles.

The first record argued that a STATUS change and the snapshot refresh that
it starts cover them. The refresh is a handshake to ``pclk`` and back, and
two things cut it short. ``presetn`` asserted alone drops the request, and
the acknowledge falls three cycles after the request does. ``8-apb-reset``,
with ``presetn`` free, fails at step 59 on ``core_busy_wake``. Partition 4
takes the last beat, and its ``busy`` falls just before a refresh that was
already on its way, which copies the new STATUS and clears
``snapshot_stale``. ``presetn`` is asserted in the cycle before
``clk_en_request[4]`` falls, the request drops at the next ``pclk`` edge, and
the acknowledge falls three cycles after it, in the cycle in which the
mutant's column wake ends. The RTL's wake register stays high two cycles
longer. A ``pclk`` much faster than the specification's does the same
(``8-pclk``, an edge every 2 ``clk`` cycles, fails at step 45). The
interface specification lets either side be reset alone (section
"Resets"), and the bench's ``resets`` run asserts ``presetn`` alone in
mid-traffic, though not at that moment.

``8-apb-reset-port`` is the same miter with the wake register and the wake
unit free to differ, so that its trace runs on to a port. It fails at step
62 on ``vtx_ready``: the mutant's hold count runs out and ``gate_open``
falls while the RTL's stays up, so in that cycle the RTL takes a vertex and
the mutant does not. A test that asserts ``presetn`` in the refresh that
follows partition 4's last beat, with no other partition busy, and checks
``vtx_ready`` cycle by cycle at idle would catch the mutant.

Outside that, the proof ``8`` holds in functional mode with ``presetn`` only
at power-up. It is a miter of the top level (``wake_top.sv``) in which:

* ``clk`` is the one clock. The core clock's gate becomes an enable of the
  core's registers, the wake unit's falling-edge enable register becomes a
  wire (the gate's latch reads it in the same cycle), and the ``pclk``
  registers load on a free ``pclk_tick`` whose edges are at least 9 ``clk``
  cycles apart. The specification's clocks (100 MHz and 1.125 GHz) give
  11.25. Crossings in the model line up with ``clk`` edges, which can make
  one up to a cycle slower than in silicon, and the two cycles of margin
  cover the two crossings of each handshake.
* The partitions and lanes are stand-ins with free outputs
  (``part_stub.sv``), bound by two rules of rast_part that ``8-beat`` proves:
  a beat taken while ``clk_en`` is high shows in ``busy`` two edges later if
  ``clk_en`` stays high, and ``busy`` is high for 20 edges after a reset.
  ``8-beat`` assumes the bus protocol that ``tri_in`` checks (no beat into a
  full FIFO).
* Datapaths that only carry values are cut, free in every cycle: the
  transform's and assembly's coordinates, the binner's coordinates and
  masks, counter values, snapshots, the die table and the table shadow.
* Both resets are low in the first cycle, with a ``pclk`` edge in it.

On this model PDR was still at frame 15 after 36 minutes, and k-induction
failed at 24 steps on states that no run reaches. The induction of ``8``
therefore takes two lemmas as assumptions, which are proved on the RTL
against itself with the same model. A STATUS change at least 16
core edges after a core reset keeps ``snapshot_stale`` or the refresh
acknowledge up for 18 core edges, unless another wake term is up
(``8-refresh``). A core reset can drop the acknowledge while the request
stays up, and the refresh after it ends early, which the 16 edges leave out.
The mutant's column wake differs from the RTL's only within 18 core edges of
such a change, or with another wake term up (``8-wake``). ``8-wake`` takes
the binner queue's head as held until it is issued, and ``8-queue`` is the
proof of that from the transform's credits.

A case in the ECO's bench
-------------------------

The ECO's bench (eco/20-bench.patch) then gained the test that the proof
pointed to, in its ``resets`` run: with the core clock at 8 ns, one
triangle goes to partition p, its lane holds back the tile's last word for
22 to 24 cycles, ``presetn`` is asserted alone 2 to 4 ``pclk`` edges after
that word, and the cycles until ``vtx_ready`` falls are counted. Partitions
0 and 4 get the same triangle and must give the same count (interface
specification, sections "Core clock stop" and "Resets"), in 9 pairs. On the
patched RTL all 9 pairs agree. With mutant 8 on the patched copy
(``make eco-mutant-probe``) three pairs differ (14 against 13, 12 and 13
cycles) and the run fails, and the ECO's mutant draw reports 8 caught by
``test=resets``, leaving 22 as the top's only survivor. At the nominal
clock a sweep of lane stalls and reset times found no setting where the
mutant differs: there the refresh acknowledge always outlasts the column
wake. Release 1.1's bench is frozen and keeps 8 as a survivor.

Proofs
------

The proofs ran in four calls of ``tests/mutant_equiv.sh`` side by side,
with ``EQUIV_BUILD=build/h5/final``. ``8-queue-bad`` and
``8-apb-reset-port`` ran again in calls of their own (``build/h5/check``),
because the script was edited while the first calls ran, and the table
gives those runs. The times are SymbiYosys's process times from each
``sby.log``.

================== ========================================== ===================== ======== ============================
proof              logic                                      engine                expected result
================== ========================================== ===================== ======== ============================
102                list controller, folded, start rule        k-induction, 2 steps  pass     PASS, 0 s
102-busy           102 without the start rule                 k-induction, 7 steps  fail     FAIL at step 4, 0 s
102-fold-bad       102, ``item_tri`` changed on the mutant    k-induction, 7 steps  fail     FAIL at step 1, 0 s
22                 rast_part, ``test_mode`` and ``scan_en``   k-induction, 1 step   pass     PASS, 20 s
                   low, from every shared state
22-test            22 with both inputs free                   k-induction, 3 steps  fail     FAIL at step 1, 53 s
8                  top level, functional mode, both lemmas    k-induction, 3 steps  pass     PASS, 4 s
8-refresh          refresh lemma, RTL against itself          PDR                   pass     PASS, 12 s
8-wake             wake lemma, RTL against itself             PDR                   pass     PASS, 254 s
8-queue            queue head held until issued               PDR                   pass     no verdict in 1,800 s
8-beat             rast_part: beat and reset show in busy     PDR                   pass     PASS, 25 s
8-pclk             8 without lemmas, ``pclk`` every 2 cycles  BMC, 60 steps         fail     FAIL at step 45, 54 s
8-apb-reset        8 without lemmas, ``presetn`` free         BMC, 60 steps         fail     FAIL at step 59, 79 s
8-apb-reset-port   8-apb-reset, wake unit free to differ      BMC (ABC), 72 steps   fail     FAIL at step 62, 1,166 s
8-no-beat          8 without lemmas, no beat rule             BMC, 90 steps         fail     FAIL at step 77, 225 s
8-refresh-bad      refresh lemma for 48 edges                 PDR                   fail     FAIL at step 76, 36 s
8-wake-bad         wake lemma for 12 edges                    BMC, 60 steps         fail     FAIL at step 40, 16 s
8-queue-bad        8-queue with the credit count cut          BMC, 60 steps         fail     FAIL at step 23, 9 s
8-beat-bad         8-beat, ``busy`` one edge after the beat   PDR                   fail     FAIL at step 66, 35 s
================== ========================================== ===================== ======== ============================

The proofs of the first record gave the same verdicts in the same calls: 20
PASS (86 s), 104 PASS (99 s), 102-setup PASS (7 s), tester-bad FAIL at step
2, 102-setup-bad FAIL at step 2, 102-setup-fold-bad FAIL at step 3 and
8-spine FAIL at step 3. The fail cases of 8 without lemmas fail on
``core_busy_wake``. The bad cases of the lemmas fail on the lemma's own
check.

Two scripts carry the model. ``clock_enable.py`` turns gated and divided
clocks into enables on one clock (above), and ``same_start.py`` takes
several resets, ``--free`` for cut registers, which both sides read, and
``--own REG=MASK`` for pairs that may differ outside a mask (the spine's
clock enable stages, all but bit 4 of columns 2 and 3).

======= ================================================ ================================================
mutant  before                                           after
======= ================================================ ================================================
102     setup half proved, list half undecided            proved equivalent under the MBIST start rule
22      argument only                                    proved equivalent with ``test_mode`` and
                                                         ``scan_en`` low, test mode not proved
8       argument only                                    observable with ``presetn`` alone during a
                                                         refresh, equivalence in functional mode
                                                         rests on 8-queue
======= ================================================ ================================================

Not checked
-----------

* ``8-queue`` gave no verdict in its 1,800 s (PDR at frame 24). The rule
  that 8-wake takes from it, and with it the proof of 8 in functional mode,
  is therefore not complete, and ``make mutant-proofs`` fails on it.
* The MBIST start rule of 102 and the ``tri_in`` bus protocol that 8-beat
  assumes are the top's to keep, and neither was proved.
* Mutant 22 in test mode was not proved. The mutant is seen in a scan
  shift on the netlist with its chains, which no run here made.
* The proofs of 8 model the clocks in whole ``clk`` cycles with ``pclk``
  edges at least 9 cycles apart, and hold ``test_mode`` and ``scan_en`` low.
  The partitions are the stand-ins, bound only by the rules of 8-beat.
* ``8-apb-reset-port`` ran with ABC's BMC in a call of its own. The same
  search with the SMT solver was at step 54 when its 1,800 s ran out.
* Release 1.1's frozen bench does not show mutant 8. The ECO's bench does,
  only with the core clock at 8 ns.
