Copies found by their own bits
==============================

A false start one to five bits from a reply slices that reply's chips, and the scheduler found it only by comparing its bits with its partner's. Two faults were left. A copy whose real reply has no entry has no partner, so nothing found it. In case ``copy_alone`` a short A's pulses lie in the quiet taps of a long B that starts 610 samples into A, so no partition opens B, and a false start one bit before B reads a tie and then B's bits 0 to 110. B's last bit is zero, so the repair of the tie gives a codeword, and the false start was queued with good parity. The compare also took two entries as one reply when a quarter of 16 or more counted positions differed, which two unrelated replies reach by chance. In case ``copy_apart`` two short format 11 replies of partition 1 start 52 samples apart, and 8 of their 40 counted positions differ. Both pass parity on their own bits, and the first was taken as the copy of the second and lost.

Fix
---

A copy that starts k bits early reads its first k bits on the real reply's quiet preamble chips, and one that starts late reads its last k bits after the real reply's end. Where no other reply lies there, those chips are empty, so the bits tie and read as low-confidence ones. The copy is a codeword only where they read zero, so it passes only by inverting some of them. The check now takes its entry as the copy when every bit that it inverts lies among the first five bits, or every one among the last five, and every bit from that end to the farthest inverted bit is low-confidence. The inverted bits are the repair's, and for format 11 without a repair the bits that a nonzero remainder marks, since a late copy of a format 0 to 7 reply can read as format 11 with its empty last bits as the code. This needs no partner.

For the compare, a slot that starts up to two samples off a reply's chips sums at least three samples of the intended chip and at most two of its neighbour, so two slots of one reply slice every bit of it alike. A counted position differs only where noise or another reply's chips in the unshared samples tip one slot. The bound that this gives for an entry whose own bits pass is zero differing positions: such an entry is never taken as the copy when a counted position differs. The partner is the copy instead if its own bits failed, and the pair has no copy if both passed. Against a partner that is a copy already, the entry is taken as the copy only where the decision names it and its own bits fail. The quarter still makes a pair of two failing entries one reply, because slots on different beams under a stronger reply slice some chips differently.

The copy is now decided in the repair's wait, from the repair's result, so no cycle is added. In the RTL the check keeps the flags of the first five and the last five bits from bytes 0, 6 and 13 as it reads them, and ``copy_now`` and ``mark_partner`` are registered in ``S_REPAIR_WAIT``, so the compare and the repair result reach only those two flops. The rule is in ``model/scheduler.py`` (``end_copy``, ``decide_copy``) and ``rtl/scheduler.v``, the specification's Messages section states it, and the interface's message rules name it. ``make copy-trials`` logs the decision where it is now taken.

Results
-------

The top bench was run through sign-off (``--only design,bench``) on an export of the case commit, with the RTL of a0a6b09, and (``--only lock,design,bench,coverage,mutants``) on this change:

.. code-block:: text

   a0a6b09 RTL:
   ERROR at 2398474.1 ns: copy_alone: message 21 has good parity and is no sent reply: time 900 beam 15 long 1 resolved 0 under 1 overlapped 0 parity_ok 1 level 380 words 00000384f02e817c 45e4e4b9f40cdaa4 d86dab507c030000
   ERROR at 2398474.1 ns: copy_alone: message 23 has good parity and is no sent reply: time 2800 beam 7 long 1 resolved 0 under 1 overlapped 0 parity_ok 1 level 363 words 00000af0702e816b 4462a55019bab637 610add16b4ec0000
   ERROR at 2600474.1 ns: copy_apart: required reply at time 300 beam 4 was not received: bits 5c35cf13cd7b4100000000000000
   BENCH FAIL: 3 errors in run multibeam

.. code-block:: text

   this change:
   [2398474.1 ns] copy_alone: 0 messages with good parity that no reply sent
   [2398474.1 ns] copy_alone: 0 required replies not received
   [2599047.4 ns] copy_apart: 4 of 4 sent replies delivered
   PASS  bench        21 of 21 items passed, 695 s

The same run passes coverage and mutants:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 730 s
   lines     99.365 % (at least 90), 2974 of 2993 covered
   branches  98.44 % (at least 90), 1262 of 1282 covered
   PASS  mutants      2 of 2 items passed, 1739 s
   all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are the known four, ``noise_floor.v:70``, ``pass_sequencer.v:101``, ``window_port.v:57`` and the scheduler's load wait, now at ``scheduler.v:1610``. No line of the change is in the uncovered list, and the draw placed no mutant in it. The partition's bench (``signoff run signoff/beam_quad.toml --only lock,design,bench``) passes 15 of 15 items on this change, and its coverage and mutants were not run. Run ``multibeam`` now ends at 2.60 ms of simulated time against its watchdog of 3.0 ms (1.98 ms before the two cases).

==================  ===================================  ===================================
Case                a0a6b09                              this change
==================  ===================================  ===================================
``copy_alone``      both A, the false starts at 900      both A, no false start, no pass
                    and 2,800 with good parity, 2 passes
``copy_apart``      3 of 4, the first reply lost         4 of 4
35 other cases      as before                            the same messages, passes and skips
==================  ===================================  ===================================

``make model`` decodes 184 of 237 required replies over 37 cases, against 183 with the model of a0a6b09, whose messages differ only in the two new cases. Over all 37 cases the model makes 382 checks, 195 of which pass, and 9 of those need a repair. The end test takes two entries as copies, the false starts of ``copy_alone``. No real reply of any case is lost or gained in the workload or elsewhere, and the pairs of the earlier cases in which both entries pass (in ``false_start`` and ``false_start_after``) have no differing position, so their decision stands. ``make cases`` rewrites no file, and ``make expected`` rewrites only the expected files of the two new cases.

``make copy-trials`` decides 150 of 155 short pairs, 138 of 141 long pairs and 88 of 149 pairs whose end lies under a long A right, against 150 of 155, 138 of 141 and 88 of 150 at a0a6b09, so one pair under a long A that a0a6b09 decided wrong is left without a decision. Which rule left it was not traced. A first version of this change skipped the decision against a partner that was a copy already, and it decided 137 of 140 long pairs and 86 of 147 under a long A, because a second false start in a chain under A was then left unmarked.

A generic Yosys synthesis of the scheduler alone (``synth -flatten -noabc``, then ``abc -g simple``) reads 19,964 cells with 6,972 flops against 19,902 cells with 6,959 flops at a0a6b09, 223 of them scope cells in each. Twelve of the 13 flops are the ten end flags, ``copy_now`` and ``mark_partner``, and the thirteenth was not traced. With ``synth -flatten`` and its own ABC ahead of ``abc -g simple``, as in earlier records, the count moved between 20,419 and 22,372 cells over versions of this change against 20,092 at a0a6b09, so that figure was not used.

Not checked
-----------

The scheduler was not synthesized in the flow, placed or timed, and gatesim was not run. A copy whose empty bits lie under a stronger reply's pulses reads them with high confidence and passes without a repair, and one whose empty bits noise reads as zeros passes without one too. Both are found only through a partner. The bound of zero differing positions rests on the derivation above, and no case holds a pair of passing entries whose positions differ through noise.
