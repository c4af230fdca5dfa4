Scheduler dispatch against the model's pass counts
==================================================

The workload run of the top bench compares the PASSES and PASS_SKIPS registers with the reference model's counts, and it failed with 45 passes and 18 skips against the model's 49 and 13, while all 25 messages matched. A trial of the scheduler measured where the dispatch time goes and whether a faster scheduler can reach the model's counts. Its RTL was not kept. The figures below come from the top bench's workload run on the committed RTL and on the trial's RTL, from a per-pass monitor in a throwaway Verilator build, and from copies of the model with added delays. Neither the monitor nor the model copies are in the repository.

Where the cycles go
-------------------

From the event that finishes reply A to the pass that the model starts at that event, the committed scheduler spends:

==========================================  ==================
Step                                        Cycles
==========================================  ==================
Wait behind earlier events                  1 to 65
Event load, a byte a cycle                  31 to 55
Parity check, a bit a cycle                 126 (252 on the first)
Repair search                               2 to 12 (208 to 238 in bad cases)
Message                                     16
Choice of A                                 18 to 54
Scan for B                                  20 to 60
Dispatch                                    32
==========================================  ==================

Between one pass's end and the next pass's start it spends 73 to 154 cycles, typically 92. The first seven passes start 28 to 56 vectors after the model's, and during a long run of back-to-back passes (vectors 4,300 to 6,800) the lateness drifted to 178 to 359 vectors.

The passes themselves also differ from the model's. From ``pass_start`` to ``pass_done`` the RTL's passes take 0 to 86 cycles more than the model's pass length, and only the longest matches (2,023 against 2,025 cycles). The finish events reach the scheduler 2 to 9 vectors after the model's event vector, from the partition's and the hub's latency and the event queue.

Trial
-----

The trial checked parity a byte a cycle (14 cycles and one per low-confidence bit), tested one repair candidate or pair a cycle, and chose the next A and B and loaded A's bits while a pass ran. The lateness of the first seven passes fell to 16 to 38 vectors and the gap between passes to 9 to 44 cycles. The workload run then read PASSES 49 and PASS_SKIPS 12, and the under reply at vector 4,519 was never delivered, so 24 of the 25 model messages matched. The scheduler grew by 449 cells. The trial also merged B's result after the next dispatch, which rests on the combiner's result bits staying unchanged for about 200 cycles. It was not kept, because it loses a message, grows the top that already misses its size limit, and adds that hazard.

Sensitivity of the counts
-------------------------

Copies of the model with added delays show how closely the counts follow the schedule:

===============================================  ==================
Change to the model                              PASSES / PASS_SKIPS
===============================================  ==================
None                                             49 / 13
Dispatch after an event one vector later         50 / 13
Dispatch after a pass one vector later           49 / 14
Every pass 10 cycles shorter to 10 longer        49 / 13
Every pass 12 cycles longer or more              49 / 14
The RTL's pass lengths, no scheduler delay       48 / 14
===============================================  ==================

With the RTL's own pass lengths, even a scheduler without any delay would not give the model's counts. The model reaches 49 and 13 only if every pass is 40 to 60 cycles shorter than the RTL's. The counts of this run therefore depend on the pass engine's and the event path's exact timing, which the specification then gave only approximately (about 2,100 cycles a pass), as well as on the scheduler.

Not checked
-----------

Gate-level simulation, coverage and mutants were not run on the trial. Its logic depth was not measured, because the timing run without wires was dominated by unbuffered high-fanout nets.

Timing written into the specification
-------------------------------------

The cause was a gap in the specification. It said that the dispatch rule is evaluated after every event and that a pass takes about 2,100 cycles, so the model dispatched at the event's vector, with no latency and its own pass length, while the RTL takes hundreds of cycles. The RTL was kept as it is. The specification now gives the event path from slice to header, the scheduler's order of choice and the cycles of each step, the vector count of the skip test, and ten rules for the pass engine's read port (sections Scheduler timing and Pass timing). The model steps the partitions' event output, the hub's merge, the scheduler and the pass engine cycle by cycle from those rules, and it starts the scheduler 8 cycles before vector 0, as the testbench does.

A throwaway monitor in a Verilator build of the top bench logged every event header, state change, skip test, pass and message of the workload run, and a script compared them with the model. Two of the model's own rules differed from the RTL on the way, and both now follow the specification. The model marked a reply overlapped even for a preamble that was then dropped, and never reported a second marking, so partition 2 sent one overlapped event fewer than the model. A lead-in weight also took bits that B's entry did not yet hold: when A at 7,551 was dispatched, B at 6,992 held 25 bits because its finish event was still waiting, so the RTL's pass decoded none of B's bits where the model had decoded 63. After both changes every step of the workload falls on the RTL's cycle:

.. code-block:: text

   112 of 112 event headers, 63 of 63 skip tests (decision and N), 45 of 45 passes (start, end, length)
   25 of 25 messages (cycle and word 0), and the same sequence of scheduler states over the whole run

.. list-table::
   :header-rows: 1

   * - Figure
     - Model before
     - Model after
     - RTL
   * - PASSES
     - 49
     - 45
     - 45
   * - PASS_SKIPS
     - 13
     - 18
     - 18
   * - Messages of the workload, equal to the model's
     - 25
     - 25
     - 25
   * - Longest pass (``FIGURE pass_cycles``)
     - 2,025
     - 2,023
     - 2,023
   * - Pass length against the RTL's
     - 0 to 86 cycles shorter
     - equal in all 45
     - 

Every other case keeps its messages and counts, and only the counts line of ``workload.mdl`` changed. The bench of both configurations now passes every run, and the workload run prints:

.. code-block:: text

   workload: 25 messages received, 25 of 25 model messages matched, 0 unexpected, 0 out of order
   workload: PASSES 45, PASS_SKIPS 18, PASS_CYCLES_MAX 2023
   FIGURE pass_cycles 2023
   FIGURE sample_interval 11
   BENCH PASS

To see the check fail once, a copy of the model held every skip test back by 11 cycles (one vector of dispatch latency). It ran 46 passes and 18 skips, and the workload run with its ``workload.mdl`` failed:

.. code-block:: text

   ERROR at 983654.1 ns: workload: PASSES reads 45, the model ran 46
   BENCH FAIL: 1 errors in run workload

``signoff run ... --only lock,design,bench`` then passed all 12 runs at both levels (27.5 s of simulation for the top's configuration, 22.7 s for the partition's), and failed only on the pending rows of the workload run, under which nothing fails any more. On the partition, ``--only coverage`` measured 99.4% of lines and 99.3% of branches (98.6% and 97.8% by the partition's own bench alone), and ``--only mutants`` caught 30 of 30 in the whole draw and 18 of 20 in control logic. The survivors are bit 2 of the event output's word count stuck at 0 when a word is presented (``event_output.v:229``) and the load condition of slot 4's retrigger level (``reply_slot.v:74``).

The counts depend on where the table sweep stands when the first events arrive, which reset sets. With the scheduler's start anywhere from 0 to 13 cycles before vector 0 other than 8, the model runs 48 passes, skips 13 and loses one message of the workload. The testbench's alignment is fixed, so its run is repeatable, but a netlist whose reset reaches the scheduler a cycle earlier or later would read other counts. The gate-level runs (PASSES 46 before this change) were not repeated, and the monitor, the comparison script and the late-dispatch copy of the model are not in the repository.
