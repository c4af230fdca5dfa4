Shifted copies by their bits
============================

A false start whose four pulse taps are explained by a stronger reply A and another reply together passes the partition's under test, which looks at A alone. One bit before or after the other reply it takes two taps from that reply's preamble, and its slot then slices the same chips as that reply's slot, shifted by whole bits. The scheduler used to give every entry the highest level of an entry one to five bits away in its partition and fail the weaker of the two. That missed a copy above the copied reply's level, whose pass then decoded the real reply's bits one bit late as a format 5 codeword, and it failed real replies whose own bits passed because a stronger reply of their partition started a whole number of bits away.

Fix
---

Each open event now links its entry to the entry of the highest level whole bits from it in its partition, and each such entry without a partner is linked back. At a check with no pass merged, bits 8 to 47 are compared with the partner's bits shifted by the distance, counting only the positions where both bits are high-confidence. With at least 16 such positions and a quarter or less of them differing, the pair is taken as one reply. The copy is the under one of the two, the earlier one when both are under, and otherwise the weaker one, and it fails every later check. A reply whose partner has not finished waits for it before its message. The partner's bytes are turned through the bit store in idle bit cycles of the check, so a check takes no more cycles. The rule is in model/scheduler.py and rtl/scheduler.v, and the specification's Preamble detection and Messages sections state it. A generic Yosys synthesis of the scheduler alone (``synth -flatten``, then ``abc`` to simple gates, not the kit's cells) reads 19,036 cells with 6,938 flops against 18,764 cells with 6,907 flops at bd7a9c6. The record field of ten level bits a table entry gives way to six link and mark bits, which the compare's 24-bit windows, counters and flags outweigh by 31 flops.

Test
----

Two cases were added to run ``under``. In ``copy_above`` (``NOISE`` 0x100F, ``THRESH`` 0x18, no noise) a long DF17 A from vector 65 lies on all 16 beams and a DF11 B from vector 155 under it, and a preamble at 145 opens one bit before B. In ``aligned_replies`` four DF11 replies lie on partitions 2 and 1, and the one at 300 on beam 9 is five bits and one sample before a stronger reply of its partition, which is found under it. The bench was run through sign-off (``--only design,bench``) on a copy of commit bd7a9c6 with this commit's bench and cases, and (``--only lock,design,bench``) on this commit:

.. code-block:: text

   bd7a9c6:
   ERROR at 1346694.1 ns: false_start: PASS_SKIPS reads 0, the model skipped 1
   ERROR at 1804867.8 ns: copy_above: message 10 is not in the model: time 145 beam 13 long 0 resolved 1 under 1 overlapped 0 parity_ok 1 level 200 words 00000091d00580c8 2cc11b8c67492600 0000000000000000
   ERROR at 1805374.1 ns: copy_above: PASSES reads 3, the model ran 2
   ERROR at 1805374.1 ns: copy_above: PASS_SKIPS reads 0, the model skipped 1
   ERROR at 2004467.1 ns: aligned_replies: model message 2 not received: time 300 beam 9 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 162 words 0000012c900400a2 592a8a466da49400 0000000000000000
   ERROR at 2004974.1 ns: aligned_replies: PASSES reads 3, the model ran 0
   BENCH FAIL: 6 errors in run under

   this commit:
   [1804867.8 ns] copy_above: 2 messages received, 2 of 2 model messages matched, 0 unexpected, 0 out of order
   [2004467.1 ns] aligned_replies: 4 messages received, 4 of 4 model messages matched, 0 unexpected, 0 out of order
   PASS  bench        21 of 21 items passed, 237 s

=========================  ==============================  ==============================
Case                       bd7a9c6                         this commit
=========================  ==============================  ==============================
``copy_above``             A and B, and the copy at 145    A and B (2 passes, 1 skip)
``aligned_replies``        3 of 4, the reply at 300 lost   4 of 4 on their own bits
``false_start``            2 messages, no skip             2 messages, 1 skip
``false_start_after``      1 message                       1 message
``workload``               23 messages, 24 passes, 2 skips  the same
=========================  ==============================  ==============================

On 61 seeds of the ``copy_above`` scene the model of bd7a9c6 queues the copy at 145 in 20, and the new model in none. On ten seeds of ``aligned_replies`` the old model loses the reply at 300 in every one, and the new one delivers all four replies. In ``false_start`` the real reply now waits for the copy's finish before its message, and one pass more is tried and skipped.

Sign-off's coverage and mutants checks pass on this RTL (``--only lock,design,bench,coverage,mutants``): 99.38% of lines, 98.36% of branches, 27 of 30 mutants and 19 of 20 in control logic. The survivors are the known four, ``noise_floor.v:70``, ``pass_sequencer.v:101``, ``window_port.v:57`` and the scheduler's load-wait condition, now at ``scheduler.v:1390``. No new line of the scheduler is in the uncovered list.

Not checked
-----------

The changed scheduler was not synthesized in the flow, placed or timed, and gatesim was not run on it. The compare's threshold and the choice of the copy rest on the cases above and on the generator's seeds, not on a derivation for every geometry. No case holds a copy one bit after a reply under the same A, a copy whose partner was freed first, or a pair compared after a pass, and the README's open items list these limits.
