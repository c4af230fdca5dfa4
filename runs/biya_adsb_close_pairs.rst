Close collisions with false starts near the second stronger reply
=================================================================

Two collisions end 1 us apart, A1 over B1 in partition 0 and A2 over B2 in partition 1, each B long and beginning 200 to 300 samples before its A. A1 reaches partition 1 at 25 LSB. In about one scene in twenty a false start on B2's pulses and A2's first pulse begins 44 to 47 samples before A2, is marked in partition 1 and has a higher level than B2. Both B began before A2, so the lead-in rule did not separate them, and A2's one pass in time went to the false start by level. B2's pair then failed the skip test and B2 arrived without ``resolved``.

Cause
-----

For each A the offer took a B with a lead-in ahead of one without, and then the highest level. A false start that B2's pulses form with A2's begins after B2 but can be stronger than B2, because its last pulse tap lies on A2's first pulse.

The reported second outcome, a false start one bit after A1 in partition 0 that opens at A2's start and joins A2's entry, was not seen in the model. In partition 0 such a start needs B1's pulses on two of its taps, so its level stays below about 260, while A1's energy has raised the noise floor there. In the scenes that were probed it failed the threshold test, and where it passed its level (186) stayed under A2's level in partition 1 (313).

Fix
---

Of the B that began before A the one that began first is taken, and of those that began inside A's window the one of the highest level. An open event is shadowed when its partition holds a busy entry of a higher level one to five whole bits from it. An entry takes the beam and level of an open event that is not shadowed ahead of a shadowed one, so an entry joined by such a false start keeps the real reply's beam and level, and its bits are not those of the stronger entry shifted. The model (``shadowed`` and ``rank`` in ``model/scheduler.py``) and the RTL (``F_SHADOWED``, ``event_shadowed``, ``late_rank`` and ``best_rank`` in ``rtl/scheduler.v``) follow the same steps in the same cycles. ``late_rank`` is the inverted low 11 bits of the start offset for a B with a lead-in and the level for one without, so the best B's compare grows from 11 to 12 bits behind a 2-to-1 multiplexer and needs no adder. The record gains one bit.

Test
----

Case ``close_pairs`` (tests/cases/README.rst) plays two scenes of this kind from seeds 3 and 25, and a lone reply after them, at the end of run ``collide``.

.. list-table::
   :header-rows: 1

   * - ``close_pairs``
     - Model and RTL before the fix
     - Model and RTL after the fix
   * - Passes of each scene
     - A1 with B1, A2 with the false start, A2 with B2 skipped
     - A1 with B1, A2 with B2, the false start's pairs skipped
   * - ``PASSES`` and ``PASS_SKIPS``
     - 4 and 9
     - 4 and 9
   * - B2's messages
     - without ``resolved``
     - ``resolved``, parity fails

``make expected`` with the fix rewrites ``close_pairs.mdl`` alone. Every other expected file, the workload's 22 passes and 2 skips among them, is unchanged.

Trials
------

``make pair-trials`` (analysis/pair_trials/pair_trials.py) plays the scene of the report from seeds 0 to 127, with leads drawn from each seed, and counts the scenes in which A1-B1 and A2-B2 both get a pass.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Before the fix
     - After the fix
   * - 0 to 63
     - 53 of 64
     - 55 of 64
   * - 64 to 127
     - 55 of 64
     - 59 of 64
   * - all
     - 108 of 128
     - 114 of 128

The fix serves seeds 3, 25, 76, 80, 83 and 112, whose false starts at 363 to 366 took A2's pass. No scene that was served before is lost. The fourteen scenes left fall short in three other ways, none of them an order of the offers:

- A2 fails parity under A1's lobe (seeds 9, 23, 27, 50, 53, 102, 116, 120 and 125, the last not traced but with the pass list of 120). Partition 1 opens A2 on the beam where A2 and the lobe add at the preamble, and the two drift apart in phase through A2's bits. A reply that fails parity is never the stronger reply of a pass, so A1 takes B2 or A2 itself as its further B.
- B1 and B2 begin within two samples of each other (seeds 6, 17, 63 and 95), so they join one entry on B1's beam, and that entry is a crossed B of A2 that lapses with A1's pass.
- A1's lobe, with A2's first and third pulses on two of its pulse taps, opens in partition 1 above A1's own level in partition 0 (seed 33). A1's entry takes beam 5 and partition 1's bits. That open is not shadowed, because A2's entry does not exist yet when it arrives.

Results
-------

``signoff run signoff/biya_adsb.toml --only lock,design,bench`` on commit fa9fdad passes all twelve runs, and run ``collide`` ends at 2.945 ms, 55 us short of its former watchdog of 3.0 ms, which is why the watchdog is now 3.5 ms::

   PASS  bench        21 of 21 items passed, 470 s
   close_pairs: 9 messages received, 9 of 9 model messages matched, 0 unexpected, 0 out of order
   close_pairs: PASSES 4, PASS_SKIPS 9, PASS_CYCLES_MAX 2031

``signoff run signoff/beam_quad.toml --only lock,design,bench`` passes too (``PASS  bench        15 of 15 items passed``). The top bench with ``rtl/scheduler.v`` of commit a0a6b09 and the cases of fa9fdad (``--only design,bench``) fails run ``collide`` (``FAIL  bench        20 of 21 items passed``)::

   ERROR at 2942504.7 ns: close_pairs: message 31 differs from the model in flags 01001/01101 other word 0 bits message bits
   ERROR at 2942504.7 ns: close_pairs: message 35 differs from the model in flags 01001/01101 other word 0 bits message bits
   ERROR at 2942504.7 ns: close_pairs: model message 3 not received: time 202 beam 6 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 114 words 000000ca62234072 8dedf6737d46eedd 1b6a6dbb3dac0000
   ERROR at 2942504.7 ns: close_pairs: model message 7 not received: time 3094 beam 6 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 115 words 00000c1662a34073 8afa4c2f6cb2b4a2 8c806500d5de0000

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants`` on fa9fdad passes all five checks. No changed line is in the list of points not reached, and no mutant of the draw lies in the changed lines. The four survivors are those of earlier runs (``noise_floor.v:70``, ``pass_sequencer.v:101``, ``window_port.v:57`` and ``event_valid`` stuck at 1 in the scheduler's load wait, ``scheduler.v:1565``)::

   PASS  coverage     3 of 3 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 1471 s
   lines     99.33 % (at least 90), 2965 of 2985 covered
   branches  98.357 % (at least 90), 1257 of 1278 covered
   all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

``make cases`` into a scratch folder writes every ``.vec``, ``.exp`` and ``.ref`` file of tests/cases byte for byte, and ``make model`` decodes 183 of 240 required replies over 36 cases (5 of 9 in ``close_pairs``, with and without the fix). The workload keeps 22 passes, 2 skips and 23 messages at alignments 7, 8 and 9.

A generic Yosys synthesis of the scheduler with its submodules (no kit cells):

.. list-table::
   :header-rows: 1

   * - Module
     - a0a6b09
     - fa9fdad
   * - ``scheduler``
     - 4,858 (926 flops)
     - 4,967 (928 flops)
   * - ``reply_table``
     - 4,552
     - 4,603
   * - all
     - 18,322
     - 18,482

Not checked
-----------

The shadow rule has no case, because no trial of the reported scene reached it, and no case is known to reach its shadowed branch. The flow's synthesis and timing of the top, gatesim and the probe build were not run. The rank multiplexer lies in front of the best B's compare and its clock-gate enable, whose slack was not measured. Neither B decodes with its pass, as in ``lobe_collisions``. Without the lone reply at the end of ``close_pairs``, the last scene's B would wait for the lapsed crossed pairs of the other A until the next event, since the offers stop once every A has been tried and a further direct pair of A2 (the false start under it at 445) is then never offered. This was seen before the fix as well, and is left as it is.
