Top cells and pass length after the combiner rework
===================================================

The top was synthesized with the flow's own synthesis (``make synth-biya_adsb``, ORFS with ``ABC_AREA = 1``, buffers removed, the units kept as modules) at each step, and the top's bench (``signoff run signoff/biya_adsb.toml -D variant=func --only bench``) and ``make reset-sim`` were run after each. The counts below are those of ``synth_stat.txt``.

Cause
-----

The workload run's passes took about 10% longer than the model's, with ``FIGURE pass_cycles 2310`` against the model's longest of 2,025. The combiner took eight cycles a chip (four half-complex units, two real products each), while the subtraction delivers a chip every five reads once the estimate has finished. A trial with a combiner of unlimited speed brought the passes to the model's length, so the combiner's rate is the main cause of the longer passes.

The cells were spread over the combiner's multipliers and its result path (336 result flops preloaded with B's bits and written under a 112-bit select), duplicated registers (a middle stage of the sample pipeline, the lanes' skid registers, four partition read registers in the configuration fan-out) and the flow's Kogge-Stone carry logic in every adder.

Fix
---

- Each of the four units is now a full complex multiplier: it forms ``conj(w) * h`` for one beam a cycle from two trees of radix-8 Booth rows, so a chip takes four cycles. The Booth rows were checked against the plain products on 200,000 random operands, edge values included.
- The combiner keeps only the first and last decided bit instead of a 112-bit mask, the scheduler decodes the merge mask from them, and the sequencer reads B's slot bits from ``pass_b_bits``, so the result registers are no longer preloaded.
- The sample pipeline loads the partitions' pin registers on the accept, the lanes write a pushed-back residual from their accumulate register, one register captures partition read data, and the lanes' chip sums are 14 bits.
- ``SYNTH_OPERATIONS_ARGS`` is set, which drops the flow's Kogge-Stone carry map in favour of Yosys's Brent-Kung carry logic.

Results
-------

=======================  ===========  ===========
Unit                     456bdf1      75edd9e
=======================  ===========  ===========
scheduler                14,628       14,275
chip_combiner            13,415       12,865
hub (lanes, merge, fan)  11,643       11,455
pass_sequencer           4,309        4,024
register_block           1,663        1,751
signature_estimate       1,630        1,490
message_queue            1,172        1,189
sample_pipeline          1,050        767
ahb_slave                335          335
top module               64           64
**total**                **49,909**   **48,215**
buffers and ties         2,939        3,201
=======================  ===========  ===========

Without buffers and ties the synthesized netlist holds 45,014 cells, against 42,000 (1.5 times the ceiling of 28,000) that the size check allows.

=========================  ==============  ==============  =======
Workload figure            456bdf1         75edd9e         model
=========================  ==============  ==============  =======
``pass_cycles``            2,310           2,023           2,025
PASSES                     46              45              49
PASS_SKIPS                 18              18              13
messages matched           25 of 25        25 of 25        25
=========================  ==============  ==============  =======

Every other bench run passes, and ``make reset-sim`` passes (seeds 1 to 4), at every step.

A pass now takes the model's time, but the scheduler starts each pass 30 to 180 vectors later than the model, which dispatches at the event that finishes A with no delay of its own. In the RTL the finish event is loaded a byte at a time, the parity check takes one bit a cycle (126 cycles), the repair search can take a few hundred more, and the scan and dispatch take about 60. From the seventh pass on, the later dispatch lets a different B be chosen first, and more windows are too old when their turn comes.

Not checked
-----------

The synthesized netlist was timed in OpenSTA without wires at the slow corner: the worst ``clk`` path is the combiner's product stage, 6.02 ns against 8.23 ns required. The top was not placed, so the Brent-Kung carry paths and the four-cycle combiner have no timing with wires yet. Gate-level simulation, coverage and mutants were not run.
