Cases for the copy and table rules of the scheduler
===================================================

The last two changes to the scheduler added three rules that no case reached: the end test's branch for format 11 without a repair, the bound of zero differing positions between two entries whose own bits pass, and the shadow rule of the reply table. Cases ``copy_code`` and ``pair_noise`` now reach the first two, and ``close_join`` the third, in a scene that the model found only with the noise floor held low.

Cases
-----

In ``copy_code`` a short format 11 D ends in bits 1, 1, x, 0, 0, 1, 1, and a format 5 R starts at D's bit 49, both on partition 0 without noise. R's preamble pulses all lie on D's pulses inside D's span, so R has no slot. A start 50 samples after R lies after D's span, takes D's last two pulses and R's pulses of bits 0 and 1, and reads R's bits 5 to 55 and five ties. R's bits 5 to 9 read format 11, and R's address is solved so that the remainder of the copy is 0x1F in the first scene and 0x05 in the second. The copy then passes as format 11 without a repair, and it has no partner, so only the end test's format 11 branch can take it. Note that the copy's remainder depends on the real reply's address, so a format 5 reply whose bits 5 to 9 read format 11 leaves a copy that passes for only 31 of the 2^24 addresses.

In ``pair_noise`` two long format 17 replies start 29 samples apart on beams 4 and 6, with noise of 2.5 LSB. R2's bits 8 to 47 repeat R1's bits 11 to 50 but for one position, so R2's compare counts one differing position of 40 and R1's two. Both pass parity on their own bits. The difference is planted in the replies' bits and is not made by noise. A bit that noise tips in a counted position is high-confidence, and the code holds no codeword of weight three at 56 or 112 bits, so an entry with such a bit cannot pass by a repair of one or two bits. A pair whose difference comes from noise therefore has a failing entry, which the other branch of the rule decides.

Case ``close_join`` is the scene of the search below. All three cases are played in run ``errors``, after ``skipped``.

Results
-------

``signoff run signoff/biya_adsb.toml --only lock,design,bench`` on this branch passes::

   PASS  bench        21 of 21 items passed, 423 s
   copy_code: 2 messages received, 2 of 2 model messages matched, 0 unexpected, 0 out of order
   copy_code: 0 messages with good parity that no reply sent
   pair_noise: 2 of 2 sent replies delivered
   close_join: 5 messages received, 5 of 5 model messages matched, 0 unexpected, 0 out of order
   close_join: PASSES 2, PASS_SKIPS 13, PASS_CYCLES_MAX 2026

``signoff run signoff/beam_quad.toml --only lock,design,bench`` passes too (``PASS  bench        15 of 15 items passed, 410 s``). The top bench with ``rtl/scheduler.v`` of a0a6b09 in a scratch copy (``--only design,bench``) fails run ``errors`` on all three cases, besides runs ``collide`` and ``multibeam`` on the earlier cases. That run had the testbench before partitions 0 and 1 were allowed ``STATUS.slot_full`` in ``close_join``, so it also failed that case's sticky check::

   ERROR at 1090874.1 ns: copy_code: message 14 has good parity and is no sent reply: time 920 beam 0 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 277 words 0000039800a40515 5ae1dad36dfb7f00 0000000000000000
   ERROR at 1090874.1 ns: copy_code: message 16 has good parity and is no sent reply: time 2420 beam 0 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 272 words 0000097400a40510 5ff8704204f01f00 0000000000000000
   ERROR at 1292874.1 ns: pair_noise: required reply at time 300 beam 4 was not received: bits 8c7a94b9f03fb389dcf454296ef1
   ERROR at 1637565.5 ns: close_join: message 20 differs from the model in flags 01001/01101 other word 0 bits message bits
   ERROR at 1637565.5 ns: close_join: model message 0 not received: time 410 beam 5 long 1 resolved 0 under 1 overlapped 0 parity_ok 1 level 246 words 0000019a500680f6 8d57d5b6409d3aae d55a846515660000
   ERROR at 1638054.1 ns: close_join: PASS_SKIPS reads 9, the model skipped 13

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of a0a6b09
     - This branch
   * - ``copy_code``
     - both D, the copies at 920 and 2,420 with good parity, one pass
     - both D, no copy, no pass
   * - ``pair_noise``
     - R2 alone, R1 taken as its copy
     - R1 and R2
   * - ``close_join``
     - no message for A2, B2 without ``resolved``, 9 skips
     - A2 on beam 5, B2 ``resolved``, 2 passes and 13 skips

Run ``errors`` now ends at 1.64 ms of its 2.0 ms watchdog (0.75 ms before). ``make cases`` writes every other file byte for byte, and ``make expected`` rewrites no other expected file. ``make model`` decodes 195 of 255 required replies over 41 cases, all four in ``copy_code`` and ``pair_noise`` and 2 of 5 in ``close_join``, where A1 arrives on beam 2 and neither B decodes with its pass.

Shadow rule
-----------

The reported scene needs a false start one bit after A1 that partition 0 opens within two samples of A2's start, at a level above A2's level in partition 1. Such a start has two pulse taps on A1's preamble pulses (chips 2 and 9) and two on A1's quiet chips 4 and 11, which only B1 fills. The pulse test needs each tap at half the level or more, so the level is at most twice B1's tap sum, about 260 where B1's chips fill both taps. With the registers at their reset values, A1's preamble and B1 have raised partition 0's noise floor to about 85 to 160 at that test, so the level must also exceed 2.25 times that floor, 190 to 360. In partition 1, A2's first and third pulses coincide with the lobe's pulses, so A2 opens at 246 or more in the scenes below where the false start opens.

The partitions of the model were run on the first 530 vectors of each scene, without noise, and each test near A2's start in partition 0 was logged. The scene was drawn as in ``lobe_scene`` (leads of 200 to 300 samples, random phases on every beam, carrier offsets within 8 kHz), with each reply's bits from a pool of 300 long replies without false starts of their own. The wider draw took A1's lobe at 15 to 35 LSB, A2 at 45 to 70 and B1 at 20 to 40. The low floor is the reported draw with ``THRESH`` 0x18 and ``NOISE`` 0x100F.

.. list-table::
   :header-rows: 1

   * - Draw
     - Scenes
     - Pulse test fails
     - Threshold fails
     - Quiet test fails
     - Opens at A2's start
     - Above A2's level
   * - as reported
     - 8,000
     - 4,714
     - 3,250
     - 33
     - 3 (218 to 227 against 303 to 340)
     - 0
   * - wider
     - 8,000
     - 4,333
     - 3,648
     - 14
     - 5 (177 to 184 against 332 to 429)
     - 0
   * - low floor
     - 4,000
     - 2,381
     - 0
     - 867
     - 706
     - 1 (seed 2816, 258 against 246)

The partition model is the same at a0a6b09 and on this branch. The scenes in which the false start opens at the reset values, and the nine of the low floor in which it opens with no stronger A2 open in partition 1, were played whole, with ``CTRL`` at 0x7, through the model of a0a6b09 and through that of this branch. In seven of the first eight, A2's message carries a beam of partition 1 under both rules, and in the eighth A2 fails parity under A1's lobe under both. In eight of the nine, A2 opens no slot in partition 1 at its start and gets no message under either rule, which was not traced further. The ninth, seed 2816, is the reported join: under the rule of a0a6b09 A2's entry takes partition 0's beam and is taken as A1's shifted copy, A1's second pass goes to a false start at 436, and A2's pair with B2 is never offered. This branch serves A1 with B1 and A2 with B2. Case ``close_join`` plays it, with the four replies' bits given in the generator because the pool is not part of it.

Not checked
-----------

Coverage and mutants were not run, nor gatesim. The search covered the draws above and no noise, and its screen of the partitions is not kept in the repository. The reported rate of one trial in sixteen was not reproduced: at the reset values no trial joined, and with the low floor one in 4,000.
