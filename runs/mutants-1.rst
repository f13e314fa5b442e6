Surviving mutants of the sign-off draw
======================================

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and runs the testbench on each (``signoff run ... --only
bench,mutants``). Six of them were open: 8, 22 and 25 of the top's draw, and
20, 102 and 104 of the partition's. The bench in the tree already held a
case for 25 (``test_mode_reset``, below), and with it our first runs left
the other five as survivors. One mutant is caught (25) and two are proved
equivalent (20 and 104). For 102 the half of the proof on setup and the
walker passes, and the list controller's half, which passed once, gave no
verdict in the last call of the whole list, so 102 is not proved. Two stay
survivors with an argument but no proof (8 and 22).

Every mutant was first applied by hand to a copy of the RTL, and the bench
was run on that copy in Verilator (``tests/mutant_probe.sh N``, which copies
the RTL to ``build/mutant_probe/N`` and makes all twelve runs of the top
bench). With ``base`` the script runs the unchanged RTL, and all twelve runs
passed. For 8, 20, 102 and 104 we took the edit from the mutated netlist of
sign-off (``mutants/mutated.v`` in the out folder), because the one-line
description names the signal that a mutant reads and not always the one
that it changes. The partition's mutants go into every partition, as in
sign-off, and the top's only into the named instance.

Mutants
-------

===== ====== ============================================================ ============================================
level number change                                                       answer
===== ====== ============================================================ ============================================
top   25     ``u_core_reset.arst_n`` stuck at 1 in the test-mode bypass   caught by ``clock_gate``
             ``test_mode ? arst_n : stages[1]`` of ``rst_sync``
part  20     reset of ``u_tester.t1_col_offset[1][4]`` lost               proved equivalent
part  104    reset of ``u_tester.t1_col_offset[0][5]`` inverted, so it is proved equivalent
             written with 0 out of reset (where the functional write
             wins) and not written in reset
part  102    ``flush`` stuck at 0 in ``!rst_n || flush`` of the list      setup part proved, list part undecided in the last run
             controller's output register (``item_valid``,
             ``item_kind``, ``item_buf``, ``skid_count``)
top   8      ``stage_clk_en[1][4]`` read as 0 where it shifts into        survivor, masked at the top
             column 2 of the spine (the $mux's pin B, bit 20)
top   22     SE of ``u_part_4.u_root_gate`` stuck at 0                    survivor, shows only in the
                                                                          partition's clock
===== ====== ============================================================ ============================================

Mutant 25: rst_n in test mode
-----------------------------

In test mode ``u_core_reset`` passes ``rst_n`` straight to the core, and the
spine passes the same signal to the partitions. With the bypass stuck at 1,
``rst_n`` in test mode resets neither. No run asserted ``rst_n`` in test
mode. The ``clock_gate`` run now does so at the end of its test-mode part
(``test_mode_reset`` in ``tb/rast_tb.sv``): it asserts ``rst_n`` alone with
``test_mode`` high, expects ``apb_pslverr`` on TRIANGLES and STATUS during
the reset, reads TRIANGLES in the first cycle after it, waits for the core
and checks all counters at zero, and then sends phase 3 again, whose tiles
are compared in full. The task was in the bench before this record and is
kept unchanged. It follows the interface specification (section "Resets", ``rst_n``
alone) with the synchronizers bypassed as section "Scan" of the
specification describes.

=============================== ============ ===================================================================
bench                           RTL          run ``clock_gate``
=============================== ============ ===================================================================
with ``test_mode_reset``        unchanged    pass (``build/mutant_probe/base``)
with ``test_mode_reset``        mutant 25    FAIL ``read of 020 (core register during rst_n in test mode): no
                                             pslverr`` (``build/mutant_probe/25``)
committed bench, without it     mutant 25    pass (``build/mutant_probe/25-head``)
=============================== ============ ===================================================================

The other eleven runs pass on mutant 25, so ``clock_gate`` alone catches it.

Mutants 20 and 104: reset of a column offset
--------------------------------------------

Both leave one 20-bit column offset of the tester's stage 1 holding its old
value through a reset instead of clearing it. The offset is read only into
``wr_mask``, in the first cycle after the reset. In that cycle ``wr_en`` is
low (``t1_valid`` was reset), and the coverage buffers clear for 64 cycles
after every reset, so each SRAM write mask is all ones and ``wr_mask`` reaches
neither an SRAM nor the dirty flags. In the next cycle the offset and
``wr_mask`` hold the same values as in the RTL.

Mutant 102: flush of the list output register
---------------------------------------------

The mutant no longer clears the list controller's output register and skid
at the start of MBIST. MBIST starts only when CORE_IDLE is set (interface
specification, section "Requests that meet"), which needs ``busy`` low in
every partition, and ``busy`` covers the list controller. An idle list
controller holds no item and no skid entry, so the register differs only in
``item_kind`` and ``item_buf`` while ``item_valid`` is low, during MBIST and
for one cycle after it. Setup and the walker pass kind and buffer along
with their valid bits and use them only when those are high.

Without the start rule the mutant is not equivalent, because a flush then
leaves a held item in place, and the proof ``102-busy`` finds that. No top-level
input can start MBIST on a busy partition, so no run can catch the mutant.
The start rule is taken from the top's RTL (``bist_ctl`` decides on
``core_idle``, which needs ``busy_seen`` all low) and was not proved.

Proofs
------

``tests/mutant_equiv.sh`` builds an equivalence miter of the RTL and the
mutant around each of these, with SymbiYosys:

================== ====================================== ==================== ======== ============================================================
proof              logic                                  engine               expected result
================== ====================================== ==================== ======== ============================================================
20                 tester and coverage buffers            PDR                  pass     PASS, 105 s
104                tester and coverage buffers            PDR                  pass     PASS, 72 s
102                list controller, with the start rule   PDR                  pass     PASS, 51 s; no verdict in 1,200 s (frame 86) in the last run
102-setup          setup and walker, folded miter         k-induction, 1 step  pass     PASS, 8 s
tester-bad         ``t1_valid`` not reset                 PDR                  fail     FAIL at step 2, 75 s
102-busy           mutant 102 without the start rule      PDR                  fail     FAIL at step 4, 2 s
102-setup-bad      kinds free to differ while valid       k-induction, 3 steps fail     FAIL at step 2, 2 s
102-setup-fold-bad a stage-2 product changed, mutant side k-induction, 4 steps fail     FAIL at step 3, 7 s
8-spine            mutant 8 on the spine alone            PDR                  fail     FAIL at step 2, 4 s
================== ====================================== ==================== ======== ============================================================

The proofs ran in four calls of the script on a loaded machine: 20 and 104
in a call of the whole list that was stopped after them, then 102,
102-setup and the four fail cases each in a call of their own, side by side.
The times are SymbiYosys's process times (``build/mutant_equiv/NAME/sby.log``). ``102-setup-bad``
fails on the held pair ``u_tri_setup.s1_kind`` while ``s1_valid`` is high,
and ``8-spine`` on ``column_awake``, two cycles after a start with only
partition 4's bit set in column 1.

A proof from all-zero start states would leave out the values that a reset
value mutant keeps, so the miters keep no init values. ``same_start.py``
ties every register of the mutant side to the same register of the RTL side
in the first cycle, and the reset is one of the free inputs. The proofs of
20 and 104 thus start from every power-up state that the two sides share
(the offset held through the first reset is arbitrary), and cover any later
reset. The proofs of 102 also hold ``rst_n`` low in the first cycle, since
MBIST follows a reset, and a state that no reset leads to, such as a full
skid without an item, would show the mutant in a flush.

The proof of 102 covers the list controller alone. It shows every output
equal, SRAM pins counted only while enabled, and ``item_kind`` and
``item_buf`` equal while ``item_valid`` is high. ``102-setup`` then shows that
setup and the walker give equal outputs, ``item_ready`` included, when the
two sides get their own kind and buffer, equal while ``item_valid`` is high.
The two parts meet only through registers, so together they would cover the
loop. PDR did not get past frame 5 in ten minutes on the two copies of the
datapath in ``102-setup``, and k-induction on them ran out of the 1,200 s
limit in the step. ``same_start.py`` now folds the miter. Every register of
the mutant side still takes its next value from its own logic and is
asserted equal to its RTL register in every cycle, but the mutant's logic
reads the RTL register in its place, which the induction hypothesis makes
equal. The two datapaths then merge into one, 18 multipliers instead of 36,
and k-induction with one step proves the part in 8 s. Only the item kind and
buffer of each stage keep both copies, held equal while the stage is valid.
The proof ``102-setup-fold-bad`` changes one product of setup's stage 2 on
the mutant side only and fails on ``s2_sample_eighths`` at step 3, so the
folding does not hide the mutant's datapath (it fails on a register pair,
and was not followed to a port).

In the same call of the whole list (01:27 to 01:53 on 2026-12-22), the list
controller's proof ``102`` gave no verdict in 1,200 s (PDR at frame 86),
although the same miter passed in 51 s in an earlier call. A separate run
on it was still at frame 53 after about 19 minutes and was stopped. The
script counts the missing verdict as a miss (``1 of 9 proofs did not give
the expected verdict``, exit 1). Mutant 102 is therefore still not proved
equivalent. What remains for it is the passing proof of the list controller
that could not be repeated, the proof of setup and the walker, and the
twelve probe runs, which all pass on it.

Mutant 8: spine clock enable of partition 4
-------------------------------------------

The spine shifts all eight ``clk_en`` bits through all four column stages,
though partition p reads only stage p % 4. The mutant clears partition 4's
bit in columns 2 and 3, which nothing reads but ``column_awake``. The proof
``8-spine`` fails as it should: when partition 4 is the last partition to
lose ``clk_en``, ``column_awake`` falls two cycles early. At the top this
only shortens the wake of the top clock gate. A partition's ``clk_en``
falls only after two cycles of ``busy`` low, and that change of ``busy``
changes STATUS, which sets ``snapshot_stale``. The refresh that clears it
crosses to ``pclk`` and back, which takes at least one ``pclk`` period (11
cycles), and
``snapshot_stale`` and then the refresh acknowledge keep the gate open
(specification, section "Wake terms"). We found no input that closes the
gate on ``column_awake`` alone, and we have no proof.

A copy of the bench that prints the cycle of every fall of ``vtx_ready``
(which at idle falls with the gate) and stalls lane 4 instead of lane 5, so
that partition 4 is the last one enabled, gave the same 41 falls in the same
cycles on the RTL and on mutant 8, and identical logs
(``build/mutant_probe/base-falls`` and ``8-falls``). The twelve runs also
pass on mutant 8, and the logs of ``clock_gate``, ``mbist``, ``resets`` and
``full_load`` are the same as on the RTL.

Mutant 22: test enable of a partition gate
------------------------------------------

With SE stuck at 0, partition 4's root gate follows its functional enable in
test mode too. The functional enable already covers every cycle in which the
partition changes (``clk_en``, reset, the clear, MBIST, ``bist_start`` and the
settling cycle), and ``clk_en`` falls only after ``busy`` has been low for two
cycles. At idle the open gate of the RTL only clocks registers that keep
their values, so the ports see no difference. The RTL has no scan chains,
and the partition's clock is not visible at the top's ports, which is all the
bench may drive and read. The mutant would show in a stuck-at capture or a
scan shift on the netlist with its chains. All twelve runs pass on it, and
the logs of ``clock_gate``, ``mbist``, ``resets`` and ``full_load`` are the
same as on the RTL. There is no proof, since a miter of two
partitions with different clocks and their SRAMs was out of reach here.

Sign-off runs
-------------

Both levels ran ``signoff run signoff/rast_part.toml -j 4 --only
bench,mutants --out build/signoff/mut_part``, then the same for
``signoff/rast_top.toml`` with ``--out build/signoff/mut_top``, once at the
start of this work and once at its end, with the bench, design files and RTL
of this record (the scripts under ``tests/`` are not read by sign-off). The
first runs' reports are kept in ``build/mutant_probe/baseline_part`` and
``baseline_top``. Both ended in SIGNOFF PARTIAL with the bench and mutants
checks passed, and the two runs of each level gave the same verdict for
every mutant, only the catching run's name differing.

===== ===== ================= ================= ==================== ===================
level run   all (bar 85 %)    control (70 %)    proved by sign-off   survivors
===== ===== ================= ================= ==================== ===================
part  first 29 of 30, 96.7 %  18 of 20, 90 %    1 and 1              20, 102, 104
part  final 29 of 30, 96.7 %  18 of 20, 90 %    1 and 1              20, 102, 104
top   first 28 of 30, 93.3 %  20 of 20, 100 %   1 and 1              8, 22
top   final 28 of 30, 93.3 %  20 of 20, 100 %   1 and 1              8, 22
===== ===== ================= ================= ==================== ===================

Mutant 25 is caught by ``test=clock_gate`` in both top runs. Sign-off still
counts 20, 102 and 104 as survivors, because its own proof did not replace
them. Their proofs are those of this record, and the five stay listed as
survivors.

Not checked
-----------

* Mutants 8 and 22 have no proof, only the arguments above and the probe
  runs. Both stay survivors.
* The list controller's half of the proof of 102 (``102``) gave no verdict
  in the last call of the whole list (1,200 s, PDR at frame 86), although an
  earlier run passed in 51 s. It counts as failed, and ``make
  mutant-proofs`` exits 1 on it.
* The MBIST start rule used in the proof of 102 rests on reading the top's
  RTL and the interface specification. A proof that no BIST_START reaches a
  partition with ``busy`` high was not made.
* The proofs of 20, 104 and 102 cover their own modules, with free inputs in
  place of their neighbours and the SRAMs. Outputs that rast_part does not
  use were left out of the comparison only where the harness says so (SRAM
  pins while idle).
* The probe runs use Verilator with a two-state random start, as sign-off
  does, and one seed.
