Weaker reply under a stronger one (R1), model trials
====================================================

Finding R1 stays open. The trials below were run on the reference model only, and none of them was taken into the specification or the RTL, because each one lost more required replies than it gained.

Cause
-----

In run ``under``, B starts 100 us into A on beams 4 and 5, 6 dB weaker. At B's preamble test (vector 1549, beam 4) the model reads:

::

   level 513  floor 251.7  threshold 566  pulses 228 621 606 597  quiet 414 18 16 8
   A explains pulses 1 to 3, not pulse 0; A touches quiet tap 1

Two tests reject B, not one. The floor has followed A to about half of A's level, so the threshold of 2.25 times the floor lies above any reply that is weaker than A. The level also averages three taps that hold A's pulses with the one that holds B alone (228), so B's own pulse fails the pulse test (2 x 228 < 513) even with a floor at the noise. A fix at the floor alone therefore does not find B.

A third cause lies in the scheduler. An entry learns that it is under from the overlapped or finish event, not from the open event. B of the long pair in run ``under`` is short and finishes 44 us after A, and by then A's window has left the ring, so its pass is skipped even when the partition finds B.

Trials
------

Each trial ran ``model/check_cases.py`` of commit 2bf479c, the frozen model, over its 15 cases as commit 6c1ad2d writes them (111 required replies). The frozen model decodes 71 of them, 23 of 52 in the workload, with 45 passes and 18 skips.

.. list-table::
   :header-rows: 1

   * - Trial
     - Required replies
     - Workload
     - Workload passes and skips
     - Run ``under``
   * - Frozen model
     - 71 of 111
     - 23 of 52
     - 45 and 18
     - 2 of 4
   * - Floor updated only from chip sums below twice its value, every test
     - 45
     - 7
     - 36 and 49
     - 1 of 4
   * - Floor held while any slot of the partition is busy, every test
     - 51
     - 10
     - 47 and 57
     - 2 of 4
   * - For a candidate under A only: a second floor as in the first trial, the level taken as the smallest pulse tap that A does not explain, that level below A's, twice the threshold, the retrigger margin over every slot marked under on the same beam, and the open event's under flag kept by the scheduler
     - 70
     - 21
     - 74 and 68
     - 3 of 4

With a lower floor the partitions open slots on the weak copies of every reply and on the data pulses of replies that are not the strongest covering slot. The retrigger margin over slots marked under, with the level below A's, cuts the false slots marked under in the workload from about 3,000 to 30, against 28 true ones. The last trial finds and decodes B of the long pair in run ``under``, and keeps run ``full_table`` whole. It still crowds the pass engine with passes for false and weak slots, so the workload loses two replies and skips 68 passes.

Not done
--------

No trial was built in the RTL, and the partition's cell count and timing are unchanged by this record. The trials ran before the S4 rule (runs/s4_format_length.rst) was taken in. The short pair of run ``under`` was not found by any trial. The scheduler change in the last trial lies outside the scheduler's length path, which is the only part of it that this work was to change.
