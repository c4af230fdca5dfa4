Carrier offsets of the stronger reply (finding S3)
===================================================

The signature is one complex amplitude per beam and 4 us segment, so A's carrier offset turns its phase within the segment and the mean loses A. Finding S3 of the design review asks for A's offset to be estimated from the phase steps between its own pulses, removed before the samples are summed and applied again to the regenerated reply. The method was studied on a copy of the reference model and costed from the top's unit counts. It was not built, because its rotators would take the top's own logic well above the estimate of 50,000 cells. The specified method is kept, and the specification now states the range it covers and its cancellation at each offset (section Carrier offset).

Cause
-----

The mean of a phasor turning at ``f`` over a segment of ``T`` = 4 us keeps ``sinc(fT)`` of its amplitude, so the cancellation is ``C = -10 log10(1 - sinc^2(fT))``. It falls to 9 dB at 50 kHz, which the specification takes as the end of the covered range (A's residual 3 dB below a B 6 dB weaker). At 100 kHz ``fT`` is 0.4 and ``C`` is 3.7 dB. At 250 kHz a segment holds one whole turn, the four pulses of bits 1,1,1,1 lie 90 degrees apart and sum to zero, and ``C`` is 0 dB.

Test
----

Case ``offsets`` has two more collisions, with A at 100 kHz (beams 2 and 14, B on beam 0) and at 250 kHz (beams 5 and 9, B on beam 7). A's second beam of the 100 kHz collision is beam 14, because with beam 12 A's weak signal on beam 14 opened a false slot under it in partition 3 and added two passes. Their B are not required, since the method does not cover those offsets. Bench run ``offsets`` reads the signature store after each of the six passes, prints the cancellation as a figure and holds each offset within 3 dB of the specification's value, and 0 kHz to at least 20 dB. On the unchanged RTL it passes with:

.. code-block:: text

   [1238394.1 ns] collision 4: cancellation 3.7 dB
   [1477934.1 ns] collision 5: cancellation 0.2 dB
   [1477934.1 ns] offsets: 8 messages received, 8 of 8 model messages matched, 0 unexpected, 0 out of order
   [1477934.1 ns] offsets: 8 of 12 sent replies delivered
   FIGURE cancel_100khz_db 4
   FIGURE cancel_250khz_db 1
   [1478454.1 ns] the method's range ends at 50 kHz, where A's cancellation is 8.8 dB

The model (``make model``) gives 28.9, 22.0, 16.6, 8.8, 3.7 and 0.2 dB at 0, 10, 20, 50, 100 and 250 kHz, the same figures as the RTL to a tenth of a decibel.

========  =========  ===============  ===============  =========
Offset    Derived    Bench, before    Bench, after     Model
========  =========  ===============  ===============  =========
0 kHz     noise      30 dB            29 dB            28.9 dB
10 kHz    22.8 dB    23 dB            23 dB            22.0 dB
20 kHz    16.8 dB    17 dB            17 dB            16.6 dB
50 kHz    9.0 dB     9 dB             9 dB             8.8 dB
100 kHz   3.7 dB     not measured     4 dB             3.7 dB
250 kHz   0 dB       not measured     1 dB             0.2 dB
========  =========  ===============  ===============  =========

The 0 kHz figure moved because the case's noise was drawn again for its new length.

Offset removal on a copy of the model
-------------------------------------

A copy of the model's collision pass, kept outside the repository, formed the sum of each of A's pulse chips on every beam and took the phase step ``z`` as the sum over beams and chip pairs 1 us apart of ``conj(p_c) p_(c+2)``. The offset is ``arg(z) / (2 pi * 1 us)``, unambiguous up to 500 kHz. Each sample under A's pulses was rotated back before the segment mean, and the mean rotated forward again for the residual. The cancellation was measured against ``offsets.ref`` as in the testbench.

========  ===================  =====================  ======================  ======================
Offset    Estimated offset     Rotation per sample    Rotation per chip       Derived, per chip
========  ===================  =====================  ======================  ======================
0 kHz     0.0 kHz              30.1 dB                30.1 dB                 noise
50 kHz    49.7 kHz             29.9 dB                25.2 dB                 26.9 dB
100 kHz   98.5 kHz             30.1 dB                20.5 dB                 20.9 dB
250 kHz   249.0 kHz            29.5 dB                13.1 dB                 13.0 dB
========  ===================  =====================  ======================  ======================

With one rotation per chip the relation of the specification applies with ``T`` = 0.5 us, so 9 dB would be reached at 400 kHz.

Cost
----

A rotation per sample needs 16 complex products a read, in both traversals. A rotation per chip can be time-shared like the combiner, with 16 products in the five reads of a chip, which takes three complex units and a real multiplier for the estimate's chip sums and the same again for the regenerated chip of the subtraction. From the combiner's synthesis (about 1,900 cells a complex unit, runs/biya_adsb_cells_units.rst) the two rotators come to about 13,000 cells, and the chip-sum registers, the phase estimate and the sine table to about 1,000 more. The top's own logic would grow from 44,065 to about 58,000 cells, against the estimate of 50,000 and within the size check's 75,000. The combiner's product stage keeps 2.62 ns of slack without wires, so the rotators' products would need a stage more to keep the 3 ns that new logic must keep. The offset must be known before the first segment is estimated, which needs a first traversal of A's 580 pulse samples and brings a long pass to about 2,650 cycles, within the 3,000-cycle limit. These figures are derived, not synthesized.

Not checked
-----------

The offset removal was tried only in floating point. Its angle and sine widths, the noise of the offset estimate for weaker A, and the decoding of B after it were not studied. No RTL of it exists, so the cell and cycle figures above are estimates from other units. The bench's offsets run now takes 14,700 vectors instead of 9,700, and the top's whole bench went from 88 s to 94 s.

With both changes to the testbench and the cases in place (commit 161c49b), sign-off's bench, coverage and mutants checks pass at both levels. The top reads 99.3% of lines and 98.2% of branches, with 27 of 30 mutants and 18 of 20 in control logic caught (the survivors listed in the README). The partition reads 99.4% and 99.3%, with 30 of 30 and 19 of 20. Sign-off's gate-level runs were not repeated with the longer ``offsets`` run and the new ``collide`` messages.
