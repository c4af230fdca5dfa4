Length of a reply whose format bit lies under a stronger one (S4)
=================================================================

Cause
-----

A slot learns its length from its own bit 0 and stops after bit 55 when that bit reads zero. Under a stronger reply A, bit 0 of a weaker long reply B can read zero because A's pulse falls on its second chip. The slot then takes B as short, sends its finish event after bit 55, and bits 56 to 111 are never sliced. A pass that later decodes bit 0 correctly cannot bring them back, and the scheduler kept the length of the last event.

Fix
---

A slot that is opened under a stronger reply, or that is marked overlapped while bit 4 is not yet sliced in the vector of the marking, slices 112 bits. Its span is that of a long reply, and its events still give its own bit 0 as the length. The scheduler keeps the length that a pass re-decodes from bit 0, so a later event does not change it, and it gives the pass engine B as long when B is long, under, holds fewer than five bits or more than 56. The rule is in the specification (Slicing and confidence, Scheduler) and the interface's event header.

The bench found one more difference between the model and the RTL. The model frees a slot when it slices the last bit, while the RTL keeps it busy until its finish event has left, and the RTL's span test still counted it. In the workload a preamble at vector 4,249 in partition 1 found such a slot as its stronger reply and was marked under in the RTL and not in the model. A slot's span now ends with the vector that slices its last bit (``start + 30 + 10*bits``), in the specification, the model and ``slot_array``.

Test
----

Case ``format`` in run ``under`` holds two pairs, with ``CTRL.keep_failed`` set. In pair 1, B is long (format 16) on beams 6 and 7, and A, 7.7 dB stronger on beam 6 alone, starts 7.5 us into it. A's preamble pulse on chip 2 falls on the second chip of B's bit 0, and A's preamble marks B overlapped after four bits. Pair 2 is the geometry of the review (A long from 0 to 120 us, B long and 6 dB weaker from 70 us, A's bit 70 a zero).

On the frozen RTL the bench failed three runs against the new model (``signoff run signoff/biya_adsb.toml --only lock,design,bench`` at commit 6c1ad2d with the new bench):

::

   ERROR at 1127466.8 ns: format: model message 1 not received: time 500 beam 6 long 1 resolved 1 under 0 overlapped 1 parity_ok 0 level 189 words 000001f4610340bd 83105a97019ca447 a5ccc51ec44d0000
   ERROR at 659354.1 ns: full_slots: model message 1 not received: time 800 beam 11 long 1 resolved 0 under 1 overlapped 0 parity_ok 1 level 90 words 00000320b006805a 8a15bf66b689056f 64d52ba352220000
   ERROR at 983654.1 ns: workload: PASSES reads 45, the model ran 43
   fail run/test=workload, run/test=under, run/test=multibeam

After the change all 12 top runs pass (``--out build/signoff/s4b.bench``, commit 36bbcf2), and so do the partition's runs with its own bench:

::

   [983654.1 ns] workload: PASSES 43, PASS_SKIPS 17, PASS_CYCLES_MAX 2023
   PASS  bench        21 of 21 items passed, 371 s
   figures: bench_pass_cycles=2023 bench_sample_interval=11

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (model and RTL of commit 2bf479c)
     - After (commit 36bbcf2)
   * - Required replies, ``make model``, 16 cases
     - 73 of 115
     - 70 of 115
   * - Case ``format``, pair 1 B
     - queued short, 56 bits, parity failed
     - queued long, 112 bits, parity failed with bits 10, 25, 46 and 61 wrong
   * - Workload replies (model)
     - 23 of 52
     - 20 of 52
   * - Workload passes and skips (model and RTL)
     - 45 and 18
     - 43 and 17
   * - ``FIGURE pass_cycles``, ``FIGURE sample_interval``
     - 2023, 11
     - 2023, 11
   * - Top bench runs passing against the model of commit 6c1ad2d
     - 9 of 12
     - 12 of 12

Coverage and mutants
--------------------

``--only lock,design,bench,coverage,mutants`` at commit 36bbcf2 for the top (``build/signoff/s4.top.ci``) and at commit 50c1c95 for the partition (``build/signoff/s4.bq.ci2``), whose own bench first failed on the rule (``finish event of reply 0: long 0, count 112``) and now compares only a short reply's own bits:

=========  ======================  ======================  ============  ================
Level      Lines                   Branches                Mutants, all  Mutants, control
=========  ======================  ======================  ============  ================
partition  99.4% (709 of 713)      99.3% (274 of 276)      30 of 30      20 of 20
top        99.3% (2,617 of 2,636)  98.2% (1,096 of 1,116)  26 of 30      17 of 20
=========  ======================  ======================  ============  ================

Both checks pass at both levels. The top's survivors are ``noise_floor.v:56``, ``pass_sequencer.v:101``, ``window_port.v:57`` and ``scheduler.v:1121`` (the README's ``scheduler.v:1118``, moved by three lines), which were known, and three new ones:

- ``reply_slot.v:119``, slot 5 of partition 2 taking its flags in every cycle but the one that opens it. Case ``full_slots`` had stopped marking B in slot 5 overlapped. With the case changed as described below, the mutant's bench of run ``multibeam`` fails on it (``full_slots: model message 1 not received``) and passes without it. With the changed case all 12 top runs pass again (``build/signoff/s4c.bench``), but neither level's coverage and mutants checks were run again, and the partition's figures above are from the earlier case.
- ``slot_array.v:116``, slot 4 of partition 2 never marked overlapped. It still survives run ``multibeam`` with the changed case, because R4 in slot 4 is under R0 and fails parity, so its overlapped flag reaches no message. Giving R4 good parity delivers it marked overlapped and catches the mutant, but it also starts passes in the case, and the later slot scenes of the run then failed their ``STATUS`` checks (``scene under a chain: STATUS 0x00 lacks expected bits 0x04``), so that version was not kept and the mutant has no test.
- ``scheduler.v:975``, the state ``S_FIND_END`` taken as matched in the logic of the entry's bits flag. It is a new draw in a state that this change did not touch, and it was not analysed.

Cells and timing
----------------

The partition was synthesized with the flow (``make synth-beam_quad``) at commit 36bbcf2 and at commit 6c1ad2d, whose RTL is the frozen one, and counted by sign-off's size check (``signoff run signoff/beam_quad.toml --only size``):

=======================  ======  ======
Partition                Before  After
=======================  ======  ======
cells (``synth_cells``)  16,760  16,988
logic cells              15,436  15,645
registers                3,464   3,470
=======================  ======  ======

The rule costs 228 cells, one flop and its logic in each of the six slots and the longer span and slice tests, against the plan's 16,000 and the ceiling of 32,000 in signoff/beam_quad.limits.toml.

OpenSTA on each synthesized netlist, at the slow corner with no wires, the functional constraints and 0.261 ns of clock uncertainty, gives these setup slacks between flops, leaving out the SRAM read paths (1.49 ns in both, set by the SRAM's access) and the reset net, which is buffered only at placement:

===================  =======  =======
Paths                Before   After
===================  =======  =======
worst between flops  3.70 ns  3.42 ns
into the slots       3.90 ns  3.85 ns
into the slicer      3.70 ns  3.73 ns
into the under rule  4.26 ns  3.99 ns
===================  =======  =======

The worst path after the change runs from the correlator's beam select to its pulse test. Its RTL did not change, and its slack fell from 3.72 ns to 3.42 ns with the mapping alone. The scheduler was synthesized alone with Yosys (``synth -flatten -booth``, flops mapped to ``sg13g2_dfrbpq_1``, ABC at 8,695 ps), which gives 10,169 cells against 10,205 before, a difference inside ABC's spread. Its netlist was timed in OpenROAD after ``repair_design`` had buffered fanout with every cell at one point, so without wires, at the slow corner with 0.261 ns of uncertainty. The worst path between flops keeps 4.24 ns (4.22 ns before), the path into ``pass_b_long`` 7.41 ns (7.96 ns) and the path into the entry's length 6.11 ns (6.13 ns).

What failed or went unchecked
-----------------------------

- B of pair 1 is now long and holds its own bits 63 to 111, but four bits inside A's window are still wrong, because A's estimate takes in B where their pulses meet (finding S2). No geometry of this kind was found in which the pass decodes B cleanly, since A must start 7.5 us into B.
- B of pair 2 is not found at all while R1 is open (runs/r1_under_floor.rst), so the under half of the rule is tested only through other cases' slots marked under.
- A short reply marked under now finishes 56 us later. In the workload three strong short replies (vectors 6,701, 7,279 and 8,389) are lost. The one at 6,701 is under another reply, a pass that treats it as B starts before it finishes, and the scheduler then judges it on the pass's bits alone, which fail parity. The other two were not traced. Case ``full_slots`` changed too: R1 to R4 are under R0 and now slice for 120 us, so A at vector 1,450 started inside R3, within its retrigger margin and with every pulse on a pulse of R3, and opened no slot, and B was no longer marked overlapped. The top's mutants check then left a mutant of slot 5's flags alive (below). A now begins at vector 1,850 at 125 LSB, after R3 has finished and above the margin over R4 and B, and the case is 2,700 vectors long.
- Case ``full_table`` was lengthened from 1,500 to 2,000 vectors, so that its replies under R0 finish inside it.
- The top was not synthesized with the flow, because the top's synthesis needs the partition's routed views, which this build does not hold. The scheduler's figures above come from a unit synthesis that differs from the flow's, and the top's placed paths, which lose up to 3.7 ns to wires, were not timed. Gate-level simulation was not run.
