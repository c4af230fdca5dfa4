Weaker reply in the stronger reply's estimate (finding S2)
==========================================================

The pass estimates A as the mean of the samples under A's pulses in each 4 us segment. Where B's pulses fall on those samples, the mean takes in a share of B, and the subtraction then removes that share from B's chips. Finding S2 of the design review asks for A and B to be estimated jointly, with B's bits as unknowns, so that pair 2 of case ``collide`` decodes with no bit error. The specified method is kept, because every joint estimate found misses the pass's cycle budget or needs far more cells than the top has left. This record gives the failing figures, the estimate that was tried on a copy of the reference model, and its cost.

Cause
-----

Pair 2 of ``collide`` is a long B on beam 13 from vector 2,300 and a short A, 8 dB stronger on beams 13 and 1, from vector 2,500. B's chips line up with A's, so every bit of B has one chip under a pulse of A. If B's pulses cover ``m`` of the ``n`` samples under A's pulses in a segment, the signature is ``a + (m/n) b``. Three segments go wrong:

=========  ================================  =====  ====================
Segment    A's pulse samples                 m/n    B's bits in error
=========  ================================  =====  ====================
0          chips 0, 2 and 7 (15 samples)     1      12
1          chip 9 (5 samples)                1      16
2          bits 0 to 3 (20 samples)          1      21, 23
=========  ================================  =====  ====================

In each of them B's pulses cover every pulse of A. In segment 2, for example, B's bits 20 to 23 equal A's bits 0 to 3, so the samples of the segment are the same whether they hold A or A + B. No estimate confined to such a segment can separate them, which rules out the simplest form of the joint estimate. Segment 3, with ``m/n`` = 1/4, has no error. The specification now states the leak and this case (section Estimate).

Test
----

Case ``collide`` now sets ``CTRL.keep_failed``, so the B of pairs 2 and 3 are queued with their failed parity and the testbench compares their words with the model's. The testbench's score also names, for each sent reply that is not delivered, the bits in which the message at its time differs. On the RTL, which is unchanged, bench run ``collide`` passes with:

.. code-block:: text

   [763626.2 ns] collide: sent reply at 2300 on beam 13 not delivered, message 2 has 4 bits wrong: 12 16 21 23
   [763626.2 ns] collide: sent reply at 4100 on beam 6 not delivered, message 4 has 3 bits wrong: 22 23 32
   [763626.2 ns] collide: 6 messages received, 6 of 6 model messages matched, 0 unexpected, 0 out of order
   [763626.2 ns] collide: 4 of 8 sent replies delivered

``python3 model/check_cases.py --passes collide`` prints the same bits from the model's passes, with bits 12, 16 and 21 of pair 2 and bits 22 and 32 of pair 3 marked high-confidence, which puts both beyond the two-bit repair.

Joint estimate on a copy of the model
-------------------------------------

A copy of the model's collision pass, kept outside the repository, tried these steps with the pass timing unchanged:

1. Estimate A as specified and subtract it from a copy of the window, then decode B from that copy (the trial bits).
2. Mark B's pulse samples from its preamble, the bits of its table entry and the trial bits.
3. Estimate A again in each segment as the mean under A's pulses, less ``(m/n) b``, with ``b`` the mean of B's pulse samples outside A's pulses in the segment and its two neighbours.
4. Subtract that estimate from the original window and decide each bit of B by the squared error of its two pulse positions, with A's new estimate and ``b``.

=====================================================  ==================  ==================  ========================
Estimate                                               Pair 2, bits wrong  Pair 3, bits wrong  ``collide`` required
=====================================================  ==================  ==================  ========================
specified                                              12, 16, 21, 23      22, 23, 32          4 of 8
steps 1 to 3, ``b`` from the segment alone             16, 21              none                5 of 8
steps 1 to 3, ``b`` from three segments                16                  none                5 of 8
steps 1 to 4                                           none                none                6 of 8
steps 1 to 4 with B's true bits in step 2              none                none                6 of 8
=====================================================  ==================  ==================  ========================

Bit 16 of pair 2 shows why step 4 is needed. B's pulse lies on A's only pulse of segment 1, the trial bit puts it in the other chip, and step 3 then finds no pulse of B under A and keeps the leak. The squared error sees that the other chip holds no signal and corrects the bit.

Steps 1 to 4 also decoded B of the beam-15 case with no bit error. In ``offsets`` they left bit 26 of B wrong in the 20, 50 and 250 kHz collisions, where B's pulse falls on A's only pulse of segment 1 and the trial bit is wrong in the same way. With B's true bits in step 2 every B of ``offsets`` decodes, so a better first decision would help more than a better estimate. The steps did not change the workload's count of required messages decoded (23 of 52), and in ``two_passes`` the optional B came out with two wrong bits instead of one.

Cost
----

The first subtraction must see every sample of B that lies in the window, and the final one must see them again with the new estimate. With a lead-in, a long A then needs 80 + 580 + 1,200 + 1,200 = 3,060 reads, and 3,640 if step 3 reads A's pulse samples again. At one read a cycle this exceeds the 3,000-cycle pass before any cycle is lost to new vectors or write-backs. Today 1,860 reads take 2,018 to 2,035 cycles.

A form that reads the window once would decide B's bits of a segment before its final subtraction, from sums held over the segment and its neighbour: 16 chips of 16 beams with 11-bit I and Q, about 5,600 flops. Step 4 needs a second beam combiner, since the products are taken with ``b`` of each segment and not with B's weights. The combiner synthesized to 11,401 cells (runs/biya_adsb_cells_units.rst), so this form would take the top's own logic from 44,065 to about 61,000 cells or more, above the estimate of 50,000. It was not designed further.

Result
------

==========================================  ======================  ======================
Figure                                      Before                  After
==========================================  ======================  ======================
Pair 2, B's bits wrong (model and RTL)      12, 16, 21, 23          12, 16, 21, 23
Pair 2, high-confidence                     12, 16, 21              12, 16, 21
``collide`` messages compared with model    4 (B not queued)        6 (B queued failed)
``pass_cycles``, workload                   2,023                   2,023
Cells of the top's own logic                44,065                  44,065 (RTL unchanged)
==========================================  ======================  ======================

Not checked
-----------

The joint estimate was tried only in floating point and with the specified pass timing, so its fixed-point widths and its own timing are not known. Its squared-error decision sets no low-confidence flag. The workload count rests on the copy's scheduling, which moved with its decisions (51 passes and 12 skips against 45 and 18). No RTL of it exists, so no synthesis or timing was run. With the register write, a pass monitor in a throwaway copy of the testbench saw the RTL start the two passes of ``collide`` 1 cycle earlier and 12 cycles later than the model, counted from vector 0, and take 1,144 and 2,026 cycles against the model's 1,143 and 2,018. Without the write both passes start and end on the model's cycles. The testbench makes the write over AHB after reset, so vector 0 is accepted about 19 cycles later (354.1 ns against 187.0 ns in the run's log), while the model starts its scheduler 8 cycles before vector 0 in every case. The table sweep then stands elsewhere when the first events arrive, which moves each dispatch by a few cycles. The same holds for every case with a register write before its first vector (``beam15``, ``full_slots``, ``two_passes``, ``passes_off`` and ``stop_in_pass``). The messages and pass counts agree, and they are all that the testbench compares, so no bench check sees the difference. The model and the cases were left as they are, because the alignment belongs to the scheduler's timing.

With both changes to the testbench and the cases in place (commit 161c49b), sign-off's bench, coverage and mutants checks pass at both levels. The top reads 99.3% of lines and 98.2% of branches, with 27 of 30 mutants and 18 of 20 in control logic caught (the survivors listed in the README). The partition reads 99.4% and 99.3%, with 30 of 30 and 19 of 20. Sign-off's gate-level runs were not repeated with the longer ``offsets`` run and the new ``collide`` messages.
