Close collisions with a stronger reply's lobe in the other partition
====================================================================

Two collisions end 1 us apart, A1 over B1 in partition 0 and A2 over B2 in partition 1, each B long and beginning 200 to 300 samples before its A. A1 is strong in partition 0 and reaches partition 1 at 25 LSB, where its lobe opens a slot under B2. Partition 1 has then opened A1, so the pairing rule of the time made B2 a candidate of A1. A1 ended first and took B1 and then B2, whose interferer A2 it does not remove, and A2's pair was skipped by the ring margin. In noiseless samples A2's preamble and A1's lobe also form a false start under A2 at 35 samples into it, with a higher level than B2, so that even without the lobe pair A2 gave its one pass in time to the false start.

Cause
-----

The offer paired a marked B with A by time, level and whether B's partition opened A, and took A's B by level alone. A lobe of a reply that is strong elsewhere counts as opened, and a false start that began inside A's window outranked the B whose pass reads a lead-in and must start 80 vectors earlier.

Fix
---

A pair is crossed when B is marked and A's beam lies in another partition than B's. The offer first tries every A, earliest end first, for its direct pairs, and only when none is left and a scan has seen a crossed pair does it try every A again for its crossed pairs. A crossed pair lapses once a pass has been merged into B, so it gets neither a pass nor a skip and no longer keeps A's entry. For each A a B that began before A is taken ahead of one that began inside A's window, then by level. The model (``model/scheduler.py``) and the RTL (``rtl/scheduler.v``) follow the same steps. The RTL adds ``late_crossed`` and ``late_round`` to the probe's second stage and the ``offer_crossed`` and ``crossed_seen`` flags, a 2-bit compare of the partitions, and one bit more in the compare of the best B. The crossed test and the round are registered with the probe, so the best B's clock-gate enable gains one AND input and the compare's extra top bit.

Test
----

Case ``lobe_collisions`` (``model/make_cases.py``, played at the end of run ``collide``) has two noiseless scenes of this geometry. In scene 1 the lobe opens a slot in partition 1, and the false start at vector 545 lies under A2. In scene 2 the false start at 3,045 lies under A2, and A1 takes no crossed pass. Case ``stop_waiting`` held a crossed pair too: the first A, strong on beam 5, reached partition 2 with a lobe and took the second pair's B ahead of its own.

.. list-table::
   :header-rows: 1

   * - Scene
     - Model and RTL before the fix
     - Model and RTL after the fix
   * - ``lobe_collisions`` 1
     - A1 with B1, A1 with the false start, A1 with B2 skipped, A2 with the false start skipped, A2 with B2 skipped
     - A1 with B1, A2 with B2, A2 and A1 with the false start skipped
   * - ``lobe_collisions`` 2
     - A1 with B1, A2 with the false start, A2 with B2 skipped
     - A1 with B1, A2 with B2, A2 with the false start skipped
   * - ``lobe_collisions``, ``PASSES`` and ``PASS_SKIPS``
     - 4 and 4
     - 4 and 3
   * - ``stop_waiting``, first pass
     - first A with the second B
     - first A with its own B
   * - ``quiet``, passes and skips
     - 4 and 8
     - 3 and 12
   * - ``workload``, passes and skips (23 messages, the same words)
     - 24 and 2
     - 23 and 2

Results
-------

``signoff run signoff/biya_adsb.toml --only lock,design,bench`` on the mended RTL passes all twelve runs (``PASS  bench        21 of 21 items passed``). Run ``collide`` reads::

   lobe_collisions: 8 messages received, 8 of 8 model messages matched, 0 unexpected, 0 out of order
   lobe_collisions: PASSES 4, PASS_SKIPS 3, PASS_CYCLES_MAX 2037

The same bench and cases with ``rtl/scheduler.v`` of commit bd7a9c6 (``--only design,bench``) fail four runs, ``collide``, ``ahb``, ``under`` and ``workload`` (``FAIL  bench        17 of 21 items passed``)::

   ERROR at 2018145.9 ns: lobe_collisions: model message 3 not received: time 231 beam 6 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 115 words 000000e762634073 8904cea77ab074d8 cb4a30054f8f0000
   ERROR at 2018145.9 ns: lobe_collisions: model message 6 not received: time 2768 beam 6 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 120 words 00000ad062834078 8812d3b7d501582a 1490158264b60000
   ERROR at 2018634.1 ns: lobe_collisions: PASS_SKIPS reads 4, the model skipped 3
   ERROR at 1488707.4 ns: stop_waiting: model message 3 not received: time 300 beam 5 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 187 words 0000012c51a340bb 8b305afe04aebc1f 07ec65dd53960000
   ERROR at 2714454.1 ns: quiet: PASSES reads 4, the model ran 3
   ERROR at 983654.1 ns: workload: PASSES reads 24, the model ran 23

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants`` on the same RTL passes bench and coverage (``PASS  coverage     3 of 3 items passed``), and no line of the change is in the uncovered list. Its mutants check passes too (``PASS  mutants      2 of 2 items passed``), with five survivors: ``scheduler.v:1128`` and ``scheduler.v:1294`` of the scheduler, and ``noise_floor.v:70``, ``pass_sequencer.v:101`` and ``window_port.v:57``, none of them in the changed lines.

``make model`` decodes 142 of 193 required replies over 26 cases. Of ``lobe_collisions`` it decodes 3 of 8: the four B arrive with 5 to 26 wrong bits (RTL and model alike), and scene 2's A2 arrives on beam 7, where A1's lobe adds to it, against beam 5 in the truth. A generic Yosys synthesis of the scheduler alone (no kit cells) grows from 18,521 to 18,559 cells, 5 of them flops.

Not checked
-----------

Neither B decodes with its pass in either scene, in the model or the RTL, as in case ``two_collisions`` (finding S2). A second direct B of the first A, such as a false start under A1, is offered ahead of the second collision, and no case plays that geometry. Timing and cell count of the change were not measured with the flow's synthesis of the top, the probe build and gatesim were not run, and the functional power and IR figures were not measured again with the workload's 23 passes.
