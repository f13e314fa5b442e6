MBIST with a stuck bit in each SRAM
===================================

Every partition holds four SRAMs, the triangle lists ``list0`` and ``list1``
(256 x 128) and the coverage buffers ``cov0`` and ``cov1`` (64 x 64). MBIST
runs March C- over all 32 at once and reports a fault by partition only, in
STATUS.BIST_FAIL_PART (bit 16 + p for partition p). We planted one stuck bit
at a time in each of the four SRAMs of partition 7, in ``cov0`` of
partition 0 and in ``list1`` of partition 5 (the release case), and started
MBIST over APB on the final netlists of release 1.0
(``build/signoff/rast_top/layout/final.v`` and
``build/signoff/rast_part/layout/final.v``) in the simulator. A fault run
passes when BIST_FAIL is set and BIST_FAIL_PART holds exactly the bit of the
planted partition. The clean run must report neither.

Bench
-----

The testbench reads a case file from ``tests/cases/bist/`` (partition, SRAM,
word, bit and stuck value) and writes the stuck value into the array of the
named SRAM model on every falling edge. STATUS cannot tell which SRAM failed,
so the probe bound to each SRAM model now does two more things:

* It records its instance path. A case whose SRAM has no model in the
  netlist stops before reset with ``partition P has no SRAM model NAME in
  the netlist``.
* In the planted SRAM it follows the stuck word while MBIST runs. For every
  read it keeps the value last written into the stuck bit and the bit that
  the model returned. The run fails unless at least one read came after a
  write of the other value and every such read returned the stuck value.

The second check shows that the fault was in place when MBIST read the word
through the named SRAM. March C- reads every word five times, so a stuck 0
is read twice after a write of 1 and a stuck 1 three times after a write
of 0.

Runs
----

``make bist-final``, ``make bist-final-fault``, ``make bist-final-faults``
and ``make bist-final-bad`` ran one after the other with
``HANDOFF_THREADS=2``, on commit 4c802cb with the bench, case files and
targets of this record. The four targets took 10 s, 10 s, 35 s and 18 s.
Time and peak memory are those of each simulation, from
``build/handoff/bist/RUN.time``. Every run below ended with ``MBIST PASS``,
and ``make bist-final-faults`` closed with
``bist-final-faults: 6 passed, 0 failed``.

============= ===== ========= ==================== ======== ======== ============= ====== ==============
case          SRAM  partition word, bit, value     expected reported reads checked result time, memory
============= ===== ========= ==================== ======== ======== ============= ====== ==============
clean         none  none      none                 00       00       n/a           pass   5.1 s, 674 MiB
part7_list0   list0 7         word 0, bit 0, 1     80       80       3 of 3        pass   6.3 s, 641 MiB
part7_list1   list1 7         word 255, bit 127, 0 80       80       2 of 2        pass   4.4 s, 629 MiB
part7_cov0    cov0  7         word 0, bit 63, 0    80       80       2 of 2        pass   4.9 s, 654 MiB
part7_cov1    cov1  7         word 63, bit 0, 1    80       80       3 of 3        pass   4.8 s, 622 MiB
part0_cov0    cov0  0         word 37, bit 21, 1   01       01       3 of 3        pass   3.9 s, 637 MiB
stuck_cell    list1 5         word 171, bit 92, 0  20       20       2 of 2        pass   5.8 s, 721 MiB
============= ===== ========= ==================== ======== ======== ============= ====== ==============

Expected and reported are BIST_FAIL_PART in hex. "Reads checked" counts the
reads of the stuck word after a write of the other value that returned the
stuck value, of all such reads. ``make bist-final-fault`` ran
``stuck_cell`` once more with the same result (4.3 s, 617 MiB). From
``build/handoff/bist/fault_part7_cov1.log``::

    stuck cell: partition 7, cov1, word 63, bit 0 at 1
    stuck cell planted in mbist_tb.dut.u_part_7.g_cov[1].u_sram.u_ram
    MBIST started at 198.5 ns, last read as running at 2518.5 ns, BIST_DONE read at 2578.5 ns, STATUS 0080ff18
    stuck cell: 5 reads of word 63 during MBIST, 3 after a write of 0, 3 of them returned 1
    BIST_FAIL 1, BIST_FAIL_PART 80 as expected
    MBIST PASS

Bad cases
---------

``make bist-final-bad`` passes only when each of its runs fails with its own
message.

========== ============================================================ ==============
run        input                                                        time, memory
========== ============================================================ ==============
bad_expect ``stuck_cell`` with BIST_FAIL_PART 00 expected               3.9 s, 620 MiB
bad_file   a case file that names ``cov2``                              0.9 s, 526 MiB
bad_late   ``stuck_cell`` planted only after MBIST (``+plant_late``)    5.2 s, 703 MiB
bad_model  ``part7_cov1`` on a copy of the partition netlist without    2.1 s, 658 MiB
           its ``g_cov[1]`` SRAM instance
========== ============================================================ ==============

The last line of each log::

    bad_expect.log:MBIST FAIL: STATUS after MBIST 0020ff18: BIST_FAIL 1 and BIST_FAIL_PART 20, expected 0 and 00
    bad_file.log:MBIST FAIL: fault file /work/main/tests/cases/bist/bad_sram.txt: unknown SRAM cov2
    bad_late.log:MBIST FAIL: stuck cell in partition 5 list1 word 171: 0 of 0 reads after a write of 1 returned 0
    bad_model.log:MBIST FAIL: partition 7 has no SRAM model cov1 in the netlist

``make bist-final-faults BIST_CASES="bad_sram no_such_case"`` showed both
runs as FAIL, closed with ``bist-final-faults: 0 passed, 2 failed`` and
exited with status 2.

Not checked
-----------

* Which SRAM MBIST itself flagged. The interface reports partitions only,
  and the bench reads no state inside the partition. The stuck bit is the
  only fault planted and the clean run fails no partition, so the fail
  must come from the planted SRAM. That rests on reasoning, not on a signal
  of the design.
* The read check was seen to fail only where the stuck word was never read
  (``bad_late``). Its other branch, a read after a write of the other value
  that does not return the stuck value, had no bad input.
* One stuck bit per run. Faults in two partitions or two SRAMs at once, and
  coupling and transition faults, were not run on the final netlists. The
  partition bench's MBIST test covers those on the partition netlist with
  the RTL top (runs/mbist-gates.rst).
* The runs have no cell timing and use the behavioural SRAM models. The
  simulator warns at each probe that the model's array has a second writer,
  which is how the stuck bit is planted.
