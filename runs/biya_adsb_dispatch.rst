Scheduler dispatch against the model's pass counts
==================================================

The workload run of the top bench compares the PASSES and PASS_SKIPS registers with the reference model's counts, and it fails with 45 passes and 18 skips against the model's 49 and 13, while all 25 messages match. A trial of the scheduler measured where the dispatch time goes and whether a faster scheduler can reach the model's counts. Its RTL was not kept. The figures below come from the top bench's workload run on the committed RTL and on the trial's RTL, from a per-pass monitor in a throwaway Verilator build, and from copies of the model with added delays. Neither the monitor nor the model copies are in the repository.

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

With the RTL's own pass lengths, even a scheduler without any delay would not give the model's counts. The model reaches 49 and 13 only if every pass is 40 to 60 cycles shorter than the RTL's. The counts of this run therefore depend on the pass engine's and the event path's exact timing, which the specification gives only approximately (about 2,100 cycles a pass), as well as on the scheduler.

Not checked
-----------

Gate-level simulation, coverage and mutants were not run on the trial. Its logic depth was not measured, because the timing run without wires was dominated by unbuffered high-fanout nets.
