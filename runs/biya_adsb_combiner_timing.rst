Combiner timing at the same cycle behaviour
===========================================

The combiner takes a chip in five steps. In each step an operand stage registers one beam pair's weights and chip sums for each of the three complex units and the real multiplier, a product stage forms the products, and a sum stage adds them into ``total_real`` and ``total_imag``. The absolute, magnitude and decision stages follow once a chip, and the threshold is formed one fraction bit a cycle. This record moves logic between these stages so that every register-to-register path of the combiner keeps more than 3 ns of setup slack on the synthesized netlist without wires. No stage is added, and the combiner's cycle timing, the pass timing and the model are unchanged.

Cause
-----

Sign-off with ``--only`` on the fourteenth run's routed top, run B (runs/biya_adsb_route14.rst), puts the combiner's multipliers at the worst func setup endpoints at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.52945 ns ... u_hub/u_combiner/g_unit[1].u_multiplier.weight_i_held[8]$_DFF_PN0_/Q to ...product_real[18]$_DFF_PN0_/D; 19 of 26807 endpoints miss, by 2.923 ns in all
   -0.338 ns  u_hub/u_combiner/product_step[2] -> g_unit[2].u_multiplier.chip_i_triple[11]
   -0.336 ns  u_hub/u_combiner/product_step[0] -> g_unit[1].u_multiplier.chip_q_triple[11]

Run A lists the multiplier's product stage too, and the hub placement record (runs/biya_adsb_hub_place.rst) names ``weight_i_held`` to ``product_imag``, ``sum_step`` to ``total_imag`` and ``serial_step`` to ``threshold_acc`` among the paths that lose about 3.7 ns to wires once placed. The project's rule for new logic is 3 ns of slack at the slow corner without wires.

Without wires, the combiner's worst paths had 2.20 to 2.92 ns. The product stage decoded the radix-8 Booth digits from ``weight_i_held``, selected six rows a part and summed them in the same cycle. The sum stage decoded ``sum_step`` into the masks of the running total and of the real multiplier's product before a five-word add, and the threshold selected its fraction bit from ``serial_step``. The flow's ABC area script maps every adder to a ripple chain of 0.11 to 0.22 ns a bit at the slow corner, so a 24-bit sum (the totals, the decision stage's difference and sum) left about 5 ns of the period to its carry chain alone.

The paths from ``product_step`` to the chip triples read 4.8 to 4.9 ns without wires here and -0.34 ns on run B's routes, so the wires took about 5.2 ns of them, through ``product_step``'s fanout to every unit's operand multiplexers.

Fix
---

- The operand stage registers the Booth multiples. Each unit selects its beam pair with a one-hot step register of its own (``g_unit[N].select``, kept apart by a keep attribute, which synthesis otherwise merges), forms the chip triples and decodes the weight digits, and registers the twelve 13-bit multiples (``real_multiples``, ``imag_multiples``) and the digit signs. The product stage holds the adder tree alone. The real multiplier registers its three multiples the same way, with the negation folded in.
- The sum stage's selects (``sum_first``, ``last_to_real``, ``last_to_imag``) are decoded from ``operand_step`` a cycle early. The five words of each part are reduced to two by carry-save adders and added in two 12-bit halves, with the upper half summed for both carries.
- The decision stage forms both differences of the two chips' magnitudes in the same split form and takes the positive one. ``first_larger`` is the sign of the second minus the first, and ``decision_sum`` uses the split adder too.
- The fraction bit comes from a shift register (``fraction_bits``) loaded at the second chip.
- The hub placement report's multiplier family starts at the multiple registers. The operand registers ``weight_i_held``, ``weight_q_held``, ``chip_i_held``, ``chip_q_held``, ``chip_i_triple`` and ``chip_q_triple`` of the complex units, and ``weight_held``, ``chip_held``, ``chip_triple`` and ``negate_held`` of the real multiplier, are gone. Every other register of the combiner keeps its name.

The arithmetic is unchanged. Beside the top bench, a side-by-side simulation of the old and new combiner (Icarus Verilog, not in the repository) fed both with the same 12,000 random chips, weights and confidence fractions, and compared their outputs and ``total_real``, ``total_imag``, ``magnitude``, the decision registers and ``threshold_acc`` in every cycle, with no difference. Two deliberate faults in copies of the new RTL (one in the split adder, one in an imaginary carry) both made it fail.

Results
-------

The figures are from ``make synth-biya_adsb``, with the partition's routed views as ``make top-views`` copies them, and OpenSTA on its netlist with the slow Liberty, ``clk`` at 8.695 ns, 0.261 ns of setup uncertainty, ideal clocks and no wire load. The before column is commit c41f0b7, the after column commit 6755adf, whose RTL the later commits keep.

==============================================================  ==================  ==================
Path (setup slack without wires, ns)                            Before              After
==============================================================  ==================  ==================
``weight_i_held[8]`` to unit 1's ``product_real[18]``           +2.892              register removed
Worst into unit 1's ``product_real[18]``                        +2.681              +3.753
Worst into any unit's products                                  +2.415              +3.522
``product_step[2]`` to unit 2's ``chip_i_triple[11]``           +4.892              register removed
``product_step[0]`` to unit 1's ``chip_q_triple[11]``           +4.834              register removed
Worst into the units' operand registers                         +4.208              +4.551
Worst into the real multiplier's product                        +3.012              +4.508
``sum_step`` to ``total_real``, worst into ``total_real``       +2.197              +3.604
``sum_step`` to ``total_imag``, worst into ``total_imag``       +2.335              +3.582
``serial_step`` to ``threshold_acc``, worst into it             +2.918              +3.692
Worst into the decision registers                               +2.844              +4.147
Worst into ``magnitude`` (logic unchanged)                      +3.179              +3.603
Worst of the combiner                                           +2.197              +3.522
==============================================================  ==================  ==================

After the change, ``sum_step`` and ``serial_step`` reach no data register of the sums, and the worst ten paths of the combiner are:

.. code-block:: text

   3.522  g_unit[1].u_multiplier.weight_q_sign[2] -> g_unit[1].u_multiplier.product_imag[19]
   3.563  g_unit[0].u_multiplier.weight_q_sign[2] -> g_unit[0].u_multiplier.product_imag[19]
   3.575  g_unit[2].u_multiplier.real_multiples[6] -> g_unit[2].u_multiplier.product_real[19]
   3.582  sum_first -> total_imag[21]
   3.592  g_unit[2].u_multiplier.imag_multiples[4] -> g_unit[2].u_multiplier.product_imag[19]
   3.603  absolute_real[2] -> magnitude[22]
   3.604  g_unit[0].u_multiplier.product_real[1] -> total_real[23]
   3.611  g_unit[1].u_multiplier.real_multiples[3] -> g_unit[1].u_multiplier.product_real[19]
   3.623  g_unit[0].u_multiplier.real_multiples[3] -> g_unit[0].u_multiplier.product_real[19]
   3.647  absolute_real[2] -> magnitude[21]

Before, all ten were the totals from ``sum_step[1]`` (+2.197 to +2.484) and the products from ``weight_i_held`` (+2.415 to +2.515).

The magnitude stage was not changed, and its 0.42 ns gain is the variation of ABC's mapping between runs. Unchanged modules moved by up to 130 cells between syntheses of the same RTL (the scheduler read 15,943, 15,984 and 16,073).

==================================  ==========  ==========
Cells (flow synthesis)              Before      After
==================================  ==========  ==========
``chip_combiner``                   11,432      11,770
its flip-flops                      1,569       1,905
top's own cells                     47,953      48,423
==================================  ==========  ==========

The size check's limit is 75,000 of the top's own cells.

The top bench (``signoff run signoff/biya_adsb.toml --only lock,design,bench``) passes all twelve runs after every commit of this change, with ``FIGURE pass_cycles 2023`` and ``FIGURE sample_interval 11`` as before and every cancellation figure unchanged, so the pass timing, the model and the specification's pass rules stand. Sign-off noted that the runs took 47 to 62 s in all against its 40 s aim, while other flow runs shared the machine, and 63 s for commit c41f0b7 in an exported copy under the same load, so the change does not slow the bench. ``make reset-sim`` passes on the final RTL (seeds 1 to 4, 21,978 to 22,086 samples of control signals, none unknown).

Coverage and mutants
--------------------

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants`` passed on the first change (commit 6755adf) with 99.3% of the lines and 98.2% of the branches (99.4% and 98.3% before), 26 of 30 mutants (27 before) and 19 of 20 in control logic (18 before). The draw follows each expression's text, so the rewritten multipliers drew other mutants than before. One of them survived:

.. code-block:: text

   survivor 29 (all): rtl/real_multiplier.v:41: '~size[2]' inverted in '~size[2] & size[1]', in the logic of u_hub.u_combiner.u_last_multiplier.multiples

The mutant sits in the select of the top Booth digit alone, in the real multiplier that forms beam 15's products. It drops the multiple 2 where that digit's low bits read 011 and adds it to the multiple 4, which only a weight of 96 or more in magnitude reaches. Case ``beam15``, the one case with B on beam 15 alone, gave B the weight 7 and -19 there. A first new seed (202, commit ddda9e4) gave 6 and 20, which still left the top digit at zero, and the mutant survived the second run of the check. The case now puts B at 58 LSB and A at 125 LSB 12.5 us into B, so that the lead-in holds six of B's pulse chips and B's weight on beam 15 is 98 and 43, with the top digits 2 and 1. With the mutant switched on in sign-off's own mutant build, run ``lead`` fails on this case (bits 15 and 19 of B come out wrong, 34 and 40 right), and it passes with no mutant on. The model's pass returns 9 of B's 63 re-decoded bits wrong, four of them high-confidence, and B fails parity, as in the old case. The bench passes with it.

On the final commit the same check passes with 99.3% of the lines and 98.2% of the branches, with nothing of the combiner among the uncovered lines, and 27 of 30 mutants and 19 of 20 in control logic. The survivors are the top's known ones:

.. code-block:: text

   survivor 9 (all): rtl/noise_floor.v:56: u_quad1.u_noise_floor.update is never reset
   survivor 10 (all): rtl/pass_sequencer.v:101: bit 0 of a constant inverted in '(digit == 2'd3) ? 2'd0 : digit', ...
   survivor 16 (all): rtl/window_port.v:57: u_quad0.u_window_port.vector_hit[1] stuck at 1 in 'vector_hit[bank] | write_done[bank]', ...
   survivor 91 (control): rtl/scheduler.v:1190: u_hub.u_event_merge.event_valid stuck at 1 as the condition of 'state <= S_LOAD_SHIFT;', ...

``scheduler.v:957``, a control survivor before, is no longer drawn, and mutant 29 is caught by run ``lead``.

Not checked
-----------

- The top was not placed or routed with this RTL, so the slack with wires is not known. The operand stage now holds the triple adder and the digit decode after the operand multiplexers (+4.55 ns without wires), the stage that lost about 5.2 ns on run B's routes. The per-unit step registers shorten its select nets, but whether they are enough is open until the next placement.
- No formal equivalence was run between the old and new combiner. The side-by-side simulation above and the top bench are the evidence.
- Gate-level simulation, sign-off's other checks and the partition's checks were not run. The partition's RTL is not touched.
- The 336 new flip-flops join the top's scan chains at the next placement, so the chain lengths of the eleventh run no longer hold. Their power was not estimated.
- The hub placement report was not run, since no placed database has this RTL. Its new multiplier family was only matched against the synthesized netlist (468 start and 60 end registers).
- Each figure comes from one synthesis. ABC's mapping moved unchanged paths by up to 0.4 ns between runs.
