Reference model on the test cases
=================================

``make model`` runs the bit-accurate reference model (model/biya_model.py) on every case and compares the messages it queues with the truth, that is the replies that were sent. The bench then holds the RTL to the model's messages (tests/cases/*.mdl), so this record measures the method itself.

First run and the rule changes
------------------------------

The first model run, on the specification as first written, decoded 74 of 141 required messages. Its findings led to these changes of the specification:

- ``THRESH`` resets to 0x24 (2.25). At 4.0 the floor, which holds a preamble's own pulses, rejected every reply 8 dB or more below an 80 LSB reply, and 0 of 45 weaker replies in the workload were found.
- The stronger-reply reference A of the preamble tests is the busy slot of the highest level on any beam of the partition, and the quiet taps on its pulse chips are left out in every step. Before, a retriggering preamble had to pass the full quiet test, so a leading weaker reply within about 8 dB hid it.
- Overlap marking is done whether the preamble merges or opens a slot.
- Dispatch needs B marked overlapped or under, or failed. A plain open B swamped the engine: 142 passes were tried in the workload and 108 skipped.
- The skip margin is 32 vectors. The first margin of 280 rejected every long reply with a lead-in, since only 256 vectors remain then.

A second run tried holding the noise floor while a slot was busy, to find weaker replies under a stronger one. It decoded only 37 of 141: with the floor held, the under test accepted 365 false starts in the workload (from a reply's own pulses and from noise on weak beams), which filled the slots and the table. The hold was taken out again. Variants with the level taken over the candidate's own taps, or two unexplained taps required, did not recover the under cases either (36 to 56 of 141).

The offsets case was then changed so that B starts 300 samples before A on another beam of A's partition. A's preamble marks B overlapped, so each collision gets its pass with a lead-in, and the reference of A leaves out the first 360 window samples, where B is still on the air.

Results
-------

Model at the committed specification, ``SLOTS`` = 6:

==========  ==========  ======  =======
Case        Required    Passes  Skipped
==========  ==========  ======  =======
workload    51 / 106    119     45
collide     4 / 8       2       0
under       2 / 4       0       1
lead        2 / 2       1       0
multibeam   3 / 4       1       0
offsets     6 / 8       4       0
single      7 / 7       0       0
own_pulses  1 / 2       0       0
**total**   **76 / 141**
==========  ==========  ======  =======

Cancellation of A after subtraction, from the model's signature store: 29.2 dB at 0 kHz, 22.1 dB at 10 kHz, 16.6 dB at 20 kHz and 8.8 dB at 50 kHz, against 22.8, 16.8 and 9.0 dB from the specification's relation.

Required replies
----------------

A reply of a case is required when the method must deliver it. Every reply is required except those that the case marks as ones the method may lose: a weaker reply whose four preamble pulses all touch a chip of the stronger reply that holds a pulse or is not yet sliced (the limit stated under Preamble detection in the Biya-ADSB specification), a reply built with its parity turned, a weaker reply whose pass is turned off, and a weaker reply on a beam where the stronger one is absent, whose estimate there takes in the weaker reply's pulses. The case generator writes the flag into bit 215 of each truth line (tests/cases/README.rst). ``make model`` counts a required reply as decoded when a queued message has its bits, length and beam and a time within two samples, and it ends with the total over all cases. At commit 36bbcf2 it reads:

::

   model decodes 70 of 115 required replies over 16 cases

The frozen model of commit 2bf479c decodes 73 of the same 115, and 71 of the 111 of its own 15 cases. The README's earlier figure of 66 of 106 came from before case ``stop_in_pass``. The results table above is that of the first cases and was not run again.

What the losses come from
-------------------------

- Weaker replies under a stronger one (review finding R1, cases under, own_pulses, multibeam) are not found: the floor follows the stronger reply, and the threshold rejects the weaker one. Finding R1 is therefore open.
- In the dense workload, passes for weaker replies that overlap in time but not in space crowd the engine, and 45 are skipped. Finding R13's skipped-pass count of zero is not met there.
- B's pulses leak into A's estimate (second review case S2). In collide pair 2 this leaves B with three bit errors, two of high confidence, beyond repair.
- B at 20 and 50 kHz in offsets: A's residual is within a few dB of B.
