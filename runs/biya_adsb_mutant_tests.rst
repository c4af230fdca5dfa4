Tests for two surviving mutants of the top
==========================================

Two mutants of sign-off's draw at the top had no test after S4: ``slot_array.v:116``, which never marks slot 4 of partition 2 overlapped, and ``scheduler.v:975``, the state ``S_FIND_END`` taken as matched in the logic of the entry's bits flag. The second one stands at ``scheduler.v:1044`` in this RTL, since the address table of S5 moved the lines. Both now fail the bench: the first in a second scene of case ``full_slots`` in run ``multibeam``, the second in the new case ``split_finish`` in run ``collide``. The RTL is unchanged.

Slot 4 of partition 2
---------------------

The mutant ties ``accepted & decide_overlap[slot]`` to 0 for ``u_quad2.u_slots.g_slot[4].u_slot.mark``, so the reply in that slot is never marked overlapped. Case ``full_slots`` is the one written to fill that slot, and its reply there, R4, is under R0 and fails parity, so the scheduler drops it without a message. The model also shows that R4 is not marked at all: A's measured level (698) falls short of twice R4's (392), so only B in slot 5 is marked. Giving R4 good parity makes R4 a stronger reply with R1, R2 and B under it, so passes start, and a pass over B would replace the own bits on which the test of slot 5 rests.

The overlapped mark reaches a message only through a reply that is queued. A reply with good parity that is marked overlapped becomes a stronger reply for any weaker one that it covers, so the new scene queues a failed reply instead: ``CTRL.keep_failed`` is set, and a failed reply that is not under is queued after its last check. The second scene of ``full_slots`` begins at vector 3,200, once A of the first scene has finished:

.. list-table::
   :header-rows: 1

   * - Reply
     - Start
     - Beam
     - Amplitude
     - Slot and flags in the model
   * - S0, long
     - 3,200
     - 8
     - 12 LSB
     - slot 0, level 66, overlapped by X
   * - S1 to S3, long
     - 3,260, 3,320, 3,380
     - 9, 10, 11
     - 12 LSB
     - slots 1 to 3, under S0, overlapped by X
   * - X, short
     - 3,440
     - 8
     - 26 LSB
     - slot 4, level 165, not under, overlapped by Y after its sixth bit
   * - Y, short
     - 3,540
     - 9
     - 100 LSB
     - slot 5, level 583, not under

Every reply has its eighth-last parity bit turned, so no pass runs. The model queues S0, X and Y with failed parity, and X's word 0 carries the overlapped flag. The case grows from 2,700 to 4,900 vectors, and the first scene keeps its messages (R0, and B with its own bits, marked under and overlapped).

Entry bits flag in the scheduler
--------------------------------

The mutant forces the select of ``S_FIND_END`` high in the multiplexer that sets ``work_has_bits``. In the mutated netlist of this run (``mutants/mutated.v``) the tree takes ``S_UPDATE`` and ``S_CLEAR`` first, then ``S_READ``, then the ``S_FIND_END`` arm, so in every other state the flag follows that arm. It is cleared whenever ``match_found`` is 0, ``header_kind`` is an open and ``free_found`` is 1. These registers hold those values from the table scan of an open event that takes a new entry until the next header, so in that interval every table write from the working record (after a check, a merge or a release) writes the flag as 0, and a release skips the clearing of the entry's bits.

Some of these writes cannot reach an output. A check reads the bit store whatever the flag says, and a released entry's stale bits are overwritten by the next reply's finish event before a check reads them. Two paths do reach one. A B whose flag a merge has cleared and that a second pass takes again gives the engine zeros for its bits. The path tested here is a merge into B while B waits for its last partition. The partition of B's highest level loads B's bits with its finish event and sets the flag. If a merge then writes the entry back with the flag at 0, the finish from the other partition reaches ``S_EVENT_END`` with ``work_has_bits`` at 0, and the entry is closed without a check, so B's message is lost.

Case ``split_finish`` builds that order:

.. list-table::
   :header-rows: 1

   * - Reply
     - Start
     - Beams
     - In the model
   * - D, short, parity turned
     - 400
     - 14 at 60 LSB
     - ends at vector 1,039, before A begins, so no pass takes it
   * - B, short
     - 800
     - 5 at 35 LSB, 13 at 25 LSB
     - partition 1 (level 189) finishes it at vector 1,439; in partition 3 it is under D, slices 112 bits and finishes at 1,999
   * - A, short
     - 1,100
     - 5 at 85 LSB
     - marks B overlapped in partition 1; its pass for B runs from vector 1,765 to 1,867
   * - E, short
     - 1,700
     - 1 at 60 LSB
     - opens a new entry at vector 1,789, the last event before the merge

The model queues D (failed), A, B with the pass's bits and good parity, and E, with one pass.

Mutants applied by hand
-----------------------

Each mutant was applied to a copy of the RTL in the build folder, and sign-off's bench check was run on the copy through a configuration there that names the copied files (``--only design,bench``). The case ``full_slots`` also changed the scene that caught ``reply_slot.v:119`` (slot 5 of partition 2 takes its flags in every cycle but the one that opens it), so that mutant was applied again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Result
   * - ``slot_array.v:116``
     - partition 2 built from copies of ``beam_quad`` and ``slot_array`` whose slot 4 takes ``mark = 0``
     - run ``multibeam`` fails, the other 11 pass
   * - ``scheduler.v:1044``
     - after the sequencer's case statement, ``work_has_bits <= 0`` in every state but ``S_UPDATE``, ``S_CLEAR`` and ``S_READ`` when ``match_found`` is 0, ``header_kind`` an open and ``free_found`` 1
     - run ``collide`` fails, the other 11 pass
   * - ``reply_slot.v:119``
     - slot 5 of partition 2 clears ``overlapped`` whenever ``open`` is low
     - run ``multibeam`` fails, the other 11 pass

With ``slot_array.v:116``, X arrives without its overlapped flag:

.. code-block:: text

   ERROR at 908274.1 ns: full_slots: message 6 differs from the model in flags 00000/00001
   ERROR at 908274.1 ns: full_slots: model message 3 not received: time 3440 beam 8 long 0 resolved 0 under 0 overlapped 1 parity_ok 0 level 165 words 00000d70800040a5 5ef4d280a9285300 0000000000000000

With ``scheduler.v:1044``, the pass still runs and B's message is lost:

.. code-block:: text

   ERROR at 1252167.5 ns: split_finish: model message 2 not received: time 800 beam 5 long 0 resolved 1 under 0 overlapped 1 parity_ok 1 level 189 words 00000320500540bd 59bf4926f5ad0a00 0000000000000000
   [1252674.1 ns] split_finish: PASSES 1, PASS_SKIPS 0, PASS_CYCLES_MAX 1125

With ``reply_slot.v:119``, B of the first scene loses its flag as before:

.. code-block:: text

   ERROR at 908274.1 ns: full_slots: message 4 differs from the model in flags 11010/11011

Without a mutant, all twelve runs pass (``build/signoff/mutants2.new``):

.. code-block:: text

   [908274.1 ns] full_slots: 5 messages received, 5 of 5 model messages matched, 0 unexpected, 0 out of order
   [1252167.5 ns] split_finish: 4 messages received, 4 of 4 model messages matched, 0 unexpected, 0 out of order
   [1252674.1 ns] split_finish: PASSES 1, PASS_SKIPS 0, PASS_CYCLES_MAX 1125

Sign-off
--------

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants2.cov`` at commit b7e4db8 passed every check (``SIGNOFF PARTIAL``, 29 minutes on two CPUs). The draw is sign-off's own and did not change with the cases, since the RTL did not: both mutants are in it, as numbers 96 and 105 of the control draw, and both are now caught.

.. code-block:: text

   96,control,caught,test=collide,"rtl/scheduler.v:1044: the case match for 'S_FIND_END: begin' stuck at 1, in the logic of u_sched.work_has_bits"
   105,control,caught,test=multibeam,"rtl/slot_array.v:116: 'accepted & decide_overlap[slot]' stuck at 0 in 'accepted & decide_overlap[slot] & slot_covers[slot]', in the logic of u_quad2.u_slots.g_slot[4].u_slot.mark"

The figures before are those of the top's check in ``make ci`` at commit f4e521b, whose RTL, bench and cases are those of this branch's base:

.. list-table::
   :header-rows: 1

   * - Top
     - Before (f4e521b)
     - After (b7e4db8)
   * - Lines
     - 99.3% (2,653 of 2,671)
     - 99.3% (2,653 of 2,671)
   * - Branches
     - 98.2% (1,118 of 1,138)
     - 98.2% (1,118 of 1,138)
   * - Mutants, all
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 17 of 20
     - 19 of 20

The survivors left are ``noise_floor.v:56``, ``pass_sequencer.v:101`` and ``window_port.v:57`` in the draw over all modules, and ``scheduler.v:1190`` (the load wait, listed before as ``scheduler.v:1118``) in control logic. The partition's configuration runs the top's bench as its own, and ``--only lock,design,bench`` passed there too (``build/signoff/mutants2.bq.bench``, 15 of 15 items). The top's bench alone passed on the same commit before the coverage run (``build/signoff/mutants2.new``, 21 of 21 items).

Because the partition's mutants check also runs the top's bench, ``signoff run signoff/beam_quad.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants2.bq.cov`` was run on the same commit as well. It passed with the figures of the partition's check in ``make ci`` at commit f4e521b: 99.4% of lines (709 of 713), 99.3% of branches (274 of 276), 30 of 30 mutants over all modules and 20 of 20 in control logic, with ``event_output.v:229`` set aside by sign-off's rule for the order of words.

``make probe-bench`` (the bench built with ``RTL_PROBES``) passed all twelve runs on the new cases too (commit 7948cfe), with the time base preset in run ``lead``. Its load-wait probe found every wait ended in the cycle it began, and its run ``collide`` made 166 checks against the 98 of sign-off's bench, run ``multibeam`` 6,288 against 5,924. The build took 34 minutes of one CPU.

Bench time
----------

The new scenes add 2,200 vectors to run ``multibeam`` and 2,500 to run ``collide``. Sign-off's bench check reported 40 s for the twelve runs on the base commit (``build/signoff/mutants2.base``) and 42 s after (``build/signoff/mutants2.new``), and 47 s inside the coverage run, which shared the machine with other work. Timed one run at a time on two cores, with each build in turn on each core and the base build reading the base cases:

.. list-table::
   :header-rows: 1

   * - Build
     - First core
     - Second core
   * - base (686d454)
     - 42.7 s
     - 43.4 s
   * - with the new cases (b7e4db8)
     - 44.1 s
     - 44.1 s

That is 2% to 3% more, within the 10% allowed. Runs ``collide`` and ``multibeam`` each take about 0.8 s more, and the same run varies by up to 1 s between repeats on this machine. ``FIGURE pass_cycles 2023`` and ``FIGURE sample_interval 11`` are unchanged.

Model
-----

``make model`` now reads ``model decodes 126 of 171 required replies over 20 cases``, against 123 of 168 over 19. The three new required replies are A, B and E of ``split_finish``, all decoded, and the workload still gives 41 passes, 21 skips and 23 messages at alignments 7 to 9. The other cases' vectors are written again unchanged by ``make cases``, and only ``full_slots.mdl`` and ``split_finish.mdl`` were written by ``model/write_expected.py``.

What failed or went unchecked
-----------------------------

- The other writes of the ``scheduler.v:1044`` mutant were followed by reading the RTL, not over all inputs. No case plays the second path above, a second pass over a B whose flag a merge has cleared.
- R0 of ``full_slots`` is marked overlapped in the truth but not by the model, which ``make model`` counts as one flag difference. It was so before this change. S0 of the second scene is queued with 34 wrong bits, because X covers it on beam 8. Both match the model, and neither reply is required.
- The earlier attempt with R4 at good parity failed in the scenes after ``full_slots`` with ``STATUS 0x00 lacks expected bits 0x04``. The cause is in the bench: ``check_passes`` adds ``STATUS.pass_skip`` to the expected bits when the model skipped a pass, and the scenes that follow start from a reset without clearing that expectation. No case of run ``multibeam`` skips a pass, so the bench was left as it is then. Since commit 33802fe ``apply_resets`` takes ``STATUS.pass_skip`` out of the expected bits, since the reset clears it, and sign-off's bench check passes with that (lock, design and bench, all twelve runs).
- The gate-level runs were not run on the new cases, and the probe build's bad target (``make probe-bench-bad``) was not run again.
- The hand-applied mutants follow the mutant's text and the mutated netlist, and are not the netlist that sign-off simulates.
