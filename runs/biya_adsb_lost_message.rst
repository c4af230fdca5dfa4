A workload message lost at other reset alignments
==================================================

The reference model steps the scheduler cycle by cycle from the first cycle after reset, and the testbench releases the scheduler 8 cycles before it offers vector 0. At that alignment the model and the RTL both ran 45 passes and 18 skips and queued all 25 workload messages. With the scheduler leaving reset anywhere from 0 to 13 cycles before vector 0, other than 8, the model ran 48 passes and 13 skips and queued 24 messages. The missing message was the long reply at vector 4519, which the table holds under beam 0 with level 247, marked under and overlapped.

Cause
-----

The reply at 4519 is weaker than six replies that overlap it in time (3967, 4249, 4539, 4802, 5348 and 5610). At the bench's alignment the pass for 4249 is merged into its entry at vector 5627, the reply finishes at 5726, and its check at the finish finds good parity with the pass's bits 0 to 28 and its own bits 29 to 111. Because it is under, its message is queued at once, and it takes no further pass.

One cycle earlier or later, the 4249 pass is merged at 5606, the next pass (4249 with 3784) starts 20 vectors sooner, and the offer after it dispatches 4539 with this reply as B at 5728. The reply's finish event arrives at 5733 while that pass runs. The scheduler then skipped the check at the finish (``S_EVENT_END`` waited for ``!work_b_busy``), and the reply waited on the sweep until every stronger reply that overlaps it had been paired with it. Four more passes (4539, 4802, 5348 and 5610) each rewrote its bits inside their windows. The 4539 pass, with a lead-in, decoded bits 24, 39, 40 and 41 wrongly, and the later ones added more errors. At the final check (vector 6778) 12 bits were wrong, far more than a repair can invert, and the reply, under and failed, was dropped. The message was lost because a pass happened to be running when the reply finished, which the specification did not ask for.

Fix
---

A reply is now checked when it finishes, also while a pass for it runs (specification, Messages). An under reply that passes is queued at once and is no longer a candidate. The running pass finishes and is merged, but changes no message. Other replies only have their parity flag set earlier, as they already had when no pass for them was running at the finish. The model drops the ``b_busy`` test in its ``event_end`` state, and the RTL drops ``!work_b_busy`` from the same step in ``scheduler.v``. No register or state is added.

``make model`` now runs the workload with the scheduler 7, 8 and 9 cycles ahead of vector 0 and prints each run's passes, skips and messages. Model file ``workload_align9.mdl`` is the workload at 9 cycles, and the ``workload`` run plays the workload a second time from a reset, one cycle later, against it. That second play is the directed test.

Figures
-------

Model, alignments of the scheduler against vector 0 (cycles), with the messages compared word for word with those at 8 (time within 2 samples, as the testbench compares):

.. list-table::
   :header-rows: 1

   * - Alignment
     - Before: passes / skips / messages
     - After: passes / skips / messages
   * - 8 (testbench)
     - 45 / 18 / 25
     - 46 / 18 / 25
   * - 7, 9
     - 48 / 13 / 24
     - 46 / 18 / 25
   * - 0 to 13, other than 8
     - 48 / 13 / 24
     - 46 or 47 / 18 / 25 (47 at 0, 11 and 12)

The longest pass over the 14 alignments reads 2,019 to 2,030 cycles after the fix. Every other case keeps its messages and counts, and only the counts line of ``workload.mdl`` changed (45 to 46 passes).

RTL, ``workload`` run (Verilator build of the top bench, seed 1), before the fix on the RTL at the freeze with the new bench and model files:

.. code-block:: text

   workload: 25 messages received, 25 of 25 model messages matched, 0 unexpected, 0 out of order
   workload: PASSES 45, PASS_SKIPS 18, PASS_CYCLES_MAX 2023
   ERROR at 983654.1 ns: workload: PASSES reads 45, the model ran 46
   ERROR at 1968604.8 ns: workload_align9: model message 11 not received: time 4519 beam 0 long 1 resolved 1 under 1 overlapped 1 parity_ok 1 level 247 words 000011a70007c0f7 88d694d88c8fbcb3 c5c8b9e91f480000
   workload_align9: 24 messages received, 24 of 25 model messages matched, 0 unexpected, 0 out of order
   workload_align9: PASSES 48, PASS_SKIPS 13, PASS_CYCLES_MAX 2024
   BENCH FAIL: 4 errors in run workload

The RTL at the freeze therefore lost the same message as the old model when the bench waits one cycle longer, with the same counts (48 and 13), which also confirms that the model's alignment follows the bench's cycle for cycle. After the fix:

.. code-block:: text

   workload: 25 messages received, 25 of 25 model messages matched, 0 unexpected, 0 out of order
   workload: PASSES 46, PASS_SKIPS 18, PASS_CYCLES_MAX 2023
   FIGURE pass_cycles 2023
   FIGURE sample_interval 11
   workload_align9: 25 messages received, 25 of 25 model messages matched, 0 unexpected, 0 out of order
   workload_align9: PASSES 46, PASS_SKIPS 18, PASS_CYCLES_MAX 2024
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``FIGURE pass_cycles``
     - 2,023
     - 2,023
   * - ``FIGURE sample_interval``
     - 11
     - 11
   * - Passes and skips at the bench's alignment
     - 45 and 18
     - 46 and 18
   * - Messages at alignment 9
     - 24 of 25
     - 25 of 25
   * - Simulated time of the ``workload`` run
     - 0.99 ms
     - 1.97 ms (about 10 s of Verilator time)

Cells and timing
----------------

The flow's synthesis (``make synth-biya_adsb``) was run on the RTL at the freeze and with the fix, both from the same folder, because the cell count of a module moves by tens of cells when only the path of the sources differs.

.. list-table::
   :header-rows: 1

   * - Unit
     - At the freeze
     - With the fix
   * - scheduler
     - 12,092
     - 12,148
   * - chip_combiner (RTL unchanged)
     - 11,388
     - 11,485
   * - top, all cells
     - 44,071
     - 44,224

The change removes one term from a next-state condition, and the 153 cells are ABC's own variation: the combiner, whose RTL did not change, grew by 97. The top stays within its estimate of 50,000 and the size check's 75,000.

OpenSTA on the synthesized netlists, slow corner Liberty views of the cells, the SRAMs and the partition, no wires, ideal clocks, ``clk`` at 8.695 ns with 0.261 ns of setup uncertainty and ``test_mode`` and ``scan_en`` held at 0:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - At the freeze
     - With the fix
   * - The scheduler's state register
     - +5.902 ns
     - +5.930 ns
   * - Every flop of the scheduler (the repair search's busy flag)
     - +4.844 ns
     - +4.910 ns

The change adds no register and no logic level, and the paths through the changed condition keep more than the 3 ns asked of new logic.

Open
----

The pass and skip counts still depend on the alignment (46 or 47 passes), because the sweep's position decides which offer comes first, so the counts of a netlist whose reset reaches the scheduler a cycle earlier or later can differ from the model's at 8. The messages do not. Only alignments 8 and 9 are played at the testbench, and 0 to 13 only in the model. Gate-level runs were not repeated. The workload run now takes twice as long, which every sign-off run of the bench, coverage and mutants repeats.
