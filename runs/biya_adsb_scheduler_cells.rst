Scheduler cells at the same cycle behaviour
===========================================

The scheduler was the largest unit of the top, at 13,372 cells without buffers and ties, and the top's own logic stood at 43,230 against the size check's 42,000. The scheduler was made smaller in five steps without changing any of its ports in any cycle, because the workload run's pass and skip counts move with a single cycle of the dispatch.

The counts come from a Yosys script of the same shape as the flow's synthesis: the RTL of ``designs/biya_adsb.json`` with ``beam_quad`` as a black box, the units of ``SYNTH_KEEP_MODULES`` kept as modules, ``synth -booth``, ``dfflibmap`` with the flow's cells left out, and ``abc`` with the flow's ``abc_area.script``, driver and load at 8,695 ps. Cells were counted per module in the written netlist without ``sg13g2_buf*`` and ``sg13g2_tie*``. The same script gives 43,230 on the starting RTL, where the previous record (Top cells after the five-step combiner) gave 43,041. The flow's own synthesis was not run.

Cause
-----

With the flow's ABC area script a 16-way multiplexer costs about 18 to 30 cells a bit, and a register with a load enable about two cells a bit more than one behind a clock gate. The reply table's read port (16 entries of 86 bits), the bit store's read port, the merge lanes and the repair search's 112-entry syndrome table held most of the scheduler's logic. Several registers that load only in one state held their value through an enable multiplexer. The record kept flags that follow from other fields, and every pair change rewrote the whole record from the probe register.

Fix
---

- The event header, the pick and best results of the scans, the check byte, the pass times of A and B, the repair target and positions, and the parity check's position list load through their own clock gates.
- The ring margin tests take one offset sum with range compares instead of two three-operand sums and four signed compares. They were compared over all 65,536 differences.
- The record drops the finished flag, which equals an opened set equal to the finished set, and B's busy flag, which holds while the running pass names the entry as B. The count keeps 7 bits, because the partition sends at most 112 bits and the header's top count bit is always zero. An entry's own pair bit is held at zero.
- The pair mask and the has-bits flag have their own clock gate per entry, so a dispatch, a skipped pair or an unlink writes only those 17 bits and the other 66 are written from the working record alone.
- The find, pick and dispatch scans share one subtractor whose reference follows the state, since they never overlap. The event match tests the distance both ways, so its sign does not matter.
- The repair syndrome ``x^d mod G`` is formed from a 14-entry table of ``x^(8a)``, looked up a cycle ahead with the listed position, and shifted by the low three bits of ``d`` with the terms above ``x^23`` folded back. It equals the old table for all 128 positions of both lengths.
- The repair slots count down from the oldest listed position, and the rebuilt time takes one from the registered high half when the start has wrapped instead of keeping a second register.

Results
-------

====================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                  040055f     3a98cf8     78da168     e3e0166     f6bb474     bbf9d53
====================  ==========  ==========  ==========  ==========  ==========  ==========
scheduler             13,372      12,717      11,809      11,653      11,436      11,337
hub                   10,620      10,617      10,702      10,608      10,599      10,602
chip_combiner         10,546      10,456      10,463      10,511      10,470      10,470
pass_sequencer        3,760       3,765       3,760       3,760       3,760       3,760
register_block        1,621       1,613       1,578       1,578       1,621       1,621
signature_estimate    1,416       1,416       1,416       1,416       1,416       1,416
message_queue         1,110       1,110       1,110       1,110       1,110       1,110
sample_pipeline       437         437         437         437         437         437
ahb_slave             321         321         321         321         321         321
biya_adsb             27          27          27          27          27          27
**top**               **43,230**  **42,479**  **41,623**  **41,421**  **41,197**  **41,101**
with buffers          46,550      45,640      44,757      44,567      44,284      44,197
====================  ==========  ==========  ==========  ==========  ==========  ==========

Only the scheduler's RTL changed. The other units move by up to about 100 cells from the ABC script's own spread. The scheduler's flops went from 6,006 to 5,892.

A trace of every scheduler port, written at each falling clock edge whenever a value changed, was taken from a Verilator build of the top's bench for all 12 runs before the first change. The traces of every step were identical to it. The bench (``signoff run signoff/biya_adsb.toml -D variant=func --only lock,design,bench``) and ``make reset-sim`` were run at every step:

::

   [983165.4 ns] workload: 25 messages received, 25 of 25 model messages matched, 0 unexpected, 0 out of order
   [983654.1 ns] workload: PASSES 45, PASS_SKIPS 18, PASS_CYCLES_MAX 2023
   Reset simulation: PASS, seeds 1 2 3 4

Eleven runs pass and the workload run fails with the same figures as before. OpenSTA on the scheduler of each netlist (slow corner, 8.695 ns, 0.261 ns uncertainty, ``sg13g2_buf_4`` driving, no wires, reset and scan enable paths left out) gives a worst slack of 4.83 ns against 4.89 ns at the start. The deepest path has 27 gates (``late_offset`` to ``tried``, 2.79 ns) against 24 at the start (``work_start`` to ``plain_short``, 2.69 ns). The path from the time's high half through ``msg_word0`` to the queue's write register, which now holds the decrement, arrives at 2.98 ns. Over the whole top, with the reset synchronizers' nets left out, the 20 worst paths through the scheduler have 5.18 ns of slack against 5.22 ns, and the deepest of them is the unchanged one from ``pass_a_time`` into the pass sequencer, with 25 gates.

Not checked
-----------

The flow's synthesis, placement, gate-level simulation, coverage and mutants were not run. The timing above has no wires and leaves the high-fanout nets unbuffered. That the partition never sets the count's top bit rests on its RTL (``event_output``), not on a check at the scheduler's port.
