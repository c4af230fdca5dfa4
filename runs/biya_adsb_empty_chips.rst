Re-decoded ties from chips without energy
==========================================

A pass takes B's signature from the lead-in or from the residual over B's preamble, and then decides each of B's bits from the two chip magnitudes of the combined residual. Without noise, a false start can have a preamble that lies on the end of another reply and data chips that lie where the residual is zero. Its signature is then not zero, so the zero-signature rule lets the pass decode, but every bit compares two magnitudes of zero. The combiner decided a tie as zero and marked it low-confidence. The word of 56 zeros has a remainder of zero, so the pass queued a format 0 message with good parity for a reply that nobody sent.

Cause and fix
-------------

The combiner took ``first_larger`` as the bit in every case, and ``first_larger`` is zero when the magnitudes are equal. A tie now makes no decision. The bit keeps the value that B's table entry held at dispatch, which the hub already receives as ``pass_b_bits`` for the lead-in's pulse mask, and it stays low-confidence. The false start's own bits fail parity, and with 56 low-confidence bits the repair does not run, so the reply is dropped. A real reply with a tie in noise gets its own sliced bit there, still low-confidence, so the repair can still turn it.

The own bit is selected by the bit index in the decision stage and registered beside ``decision_value`` (one flop, ``decision_own``). The tie test reuses the zero test of ``decision_difference`` that the low-confidence rule already had, and a 2-to-1 select feeds the byte registers. Nothing is added to the product stage or to the scheduler. A Yosys synthesis of ``chip_combiner`` alone with the slow-corner Liberty (``synth -flatten``, ``abc -D 8695``) gives 10,019 cells against 9,885 before, 1,907 flops against 1,906, and 178,820 um2 against 177,425 um2. These figures are from that standalone run and not from the flow's synthesis, and the new paths were not timed.

The reference model makes the same choice in ``collision_pass``. ``make expected`` on every case changes no ``.mdl`` file of the earlier cases, so no tie in them changes a queued message.

Test
----

Two cases in run ``under`` of the top bench play the scenes without noise:

- ``empty_chips``, with the default registers: B of format 4 from Z on the four beams of partition 0, and a long A from 55.9 us into it. A preamble 34 samples into A lies on A's last two preamble pulses, B's last bit and A's bit 0, and A's pass takes it as B.
- ``empty_chips_quiet``, with ``THRESH`` 0x18 and ``NOISE`` 0x100F: a short A and a long B from 3.5 us before A ends, both on all 16 beams. A false start 33 samples before B opens a slot under B, and B's pass decodes it.

The model before the fix queues ``0000037d07058118`` and ``00000368c7058095``, each followed by two words of zeros, and after it queues neither.

.. list-table::
   :header-rows: 1

   * - Case
     - Model before the fix
     - RTL with the fix, run ``under``
   * - ``empty_chips``
     - 2 messages, the second ``0000037d07058118`` with two words of zeros
     - 1 of 1 model messages matched, 0 unexpected
   * - ``empty_chips_quiet``
     - 3 messages, the third ``00000368c7058095`` with two words of zeros
     - 2 of 2 model messages matched, 0 unexpected

The RTL of commit bd7a9c6, built with the new bench and cases from sign-off's own Verilator command line (C++ at -O0), fails run ``under`` on both cases (seed 1):

.. code-block:: text

   ERROR at 2953287.7 ns: empty_chips: message 46 is not in the model: time 893 beam 0 long 0 resolved 1 under 1 overlapped 0 parity_ok 1 level 280 words 0000037d07058118 0000000000000000 0000000000000000
   [2953287.7 ns] empty_chips: 2 messages received, 1 of 1 model messages matched, 1 unexpected, 0 out of order
   ERROR at 3212167.6 ns: empty_chips_quiet: message 49 is not in the model: time 872 beam 12 long 0 resolved 1 under 1 overlapped 0 parity_ok 1 level 149 words 00000368c7058095 0000000000000000 0000000000000000
   [3212167.6 ns] empty_chips_quiet: 3 messages received, 2 of 2 model messages matched, 1 unexpected, 0 out of order
   BENCH FAIL: 2 errors in run under

With the fix, ``signoff run signoff/biya_adsb.toml --only lock,design,bench`` passes all 21 items:

.. code-block:: text

   [2953287.7 ns] empty_chips: 1 messages received, 1 of 1 model messages matched, 0 unexpected, 0 out of order
   [3212167.6 ns] empty_chips_quiet: 2 messages received, 2 of 2 model messages matched, 0 unexpected, 0 out of order
   286 checks passed
   BENCH PASS
   PASS  bench        21 of 21 items passed, 402 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow

With ``--only lock,design,bench,coverage,mutants`` the bench passes again (21 of 21) and coverage passes (3 of 3 items), and the combiner's new select is not among the uncovered branches. The two cases add 4,600 vectors to run ``under``, whose watchdog goes from 3 ms to 4 ms of simulated time.

Not checked
-----------

No queued message of the bench holds a tie, so the own bit that a tie keeps is seen only in messages that are dropped. A word in which every bit ties at equal non-zero magnitudes (for example a steady carrier over both chips of every bit, without noise) now keeps B's own bits as well, and no case plays one. The RTL of commit bd7a9c6 was run only in run ``under``. Sign-off's mutants check was started with the change and had not ended when it was committed. Gate-level runs, synthesis in the flow and timing were not run with this change.
