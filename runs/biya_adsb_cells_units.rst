Top cells after the five-step combiner
======================================

The top's own units were synthesized with a Yosys script of the same shape as the flow's synthesis: the RTL of ``designs/biya_adsb.json`` with ``beam_quad`` as a black box, the same units kept as modules, ``synth -booth``, ``dfflibmap`` and ``abc -D 8695`` on the slow Liberty, counted per module with ``stat``. It was run twice on each netlist, once with Yosys's own ABC script and once with the flow's ABC area script (``abc_area.script`` with the flow's driver and load). The second gives 47,832 cells on the starting RTL, 44,939 without buffers, against 48,215 and 45,014 from ``make synth-biya_adsb``, so its counts stand in for the flow's below. The flow's synthesis itself was not run, because it needs the partition's views.

The top's bench (``signoff run signoff/biya_adsb.toml -D variant=func --only lock,design,bench``) and ``make reset-sim`` were run after every step.

Cause
-----

The size check allows the top's own logic 42,000 cells without buffers, and the flow gave 45,014. Within the units outside the scheduler the cells were spread over the combiner's four complex multipliers (about 1,900 cells each), the window lanes (about 2,400 each, of which 556 flops, nearly all of them needed by the read, write and accumulate pipeline), a 224-bit result register written under a per-bit select, and registers that copied values held elsewhere: the sample pipeline's second data stage, the configuration bus and read result, and the lanes' write address.

The combiner receives a chip at most every five reads but finished it in four steps, so a quarter of its multipliers idled one step in five.

Fix
---

- The combiner takes five steps a chip. Three complex units take beams 0 to 14, five each, and a real multiplier forms beam 15's four products in steps 0 to 3. The order and magnitude stages are merged, with both orders of the magnitude formed beside the comparison, so a chip's result comes in the same cycle as before.
- The Booth digits are decoded into one-hot multiple selects. The products are 20 bits and the magnitude path 23 bits, because a weight stays within 248 and a chip sum within 640 in magnitude.
- Each decided bit is merged into one byte register and copied whole into its byte under the byte's own clock gate.
- The sample pipeline loads its data pin registers only for a vector that the next cycle accepts, so they hold it for the partitions and the second stage goes.
- The configuration bus is driven from the register block's access fields, the captured read data is the configuration result, and one register launches the window write address to all four partitions.

Results
-------

==================  ==================  ==================  ==================  ==================
Unit                flow's ABC script   flow's ABC script   Yosys ABC script    Yosys ABC script
                    519be79             a79e9e1             519be79             a79e9e1
==================  ==================  ==================  ==================  ==================
chip_combiner       12,728              11,401              10,288              9,474
hub                 11,438              11,245              8,429               8,261
pass_sequencer      3,989               4,009               3,033               3,060
register_block      1,656               1,654               1,492               1,508
signature_estimate  1,514               1,514               1,073               1,073
message_queue       1,175               1,175               878                 878
sample_pipeline     766                 440                 744                 418
ahb_slave           335                 335                 207                 207
**these units**     **33,601**          **31,773**          **26,144**          **24,879**
scheduler           14,204              14,166              11,689              11,637
**top**             **47,832**          **45,966**          **37,852**          **36,535**
without buffers     44,939              43,041              37,852              36,535
==================  ==================  ==================  ==================  ==================

The flow's ABC script counts buffers, the other none. Differences of about 50 cells in a unit that did not change are the ABC script's own spread. The flops of these units went from 6,544 to 6,042.

The worst path without wires (OpenSTA, slow corner, 8.695 ns, 0.261 ns uncertainty) in the combiner is the product stage, with 2.62 ns of slack against 2.34 ns before. The new input path from the ``smp*_valid`` pins to the sample registers' clock gate has 3.98 ns with the 3.9 ns input delay.

=========================  ==========  ==========  =======
Workload figure            519be79     a79e9e1     model
=========================  ==========  ==========  =======
``pass_cycles``            2,023       2,023       2,025
PASSES                     45          45          49
PASS_SKIPS                 18          18          13
messages matched           25 of 25    25 of 25    25
=========================  ==========  ==========  =======

Every other bench run passes, with the same PASSES and ``PASS_CYCLES_MAX`` in each, and ``make reset-sim`` passes (seeds 1 to 4), at every step.

Not checked
-----------

The top's own logic is still about 1,000 cells above 42,000 without buffers by these counts. The flow's synthesis, placement, gate-level simulation, coverage and mutants were not run. The bench prints only the longest pass of each run, so that no single pass got longer rests on the unchanged combiner latency, not on a per-pass comparison.
