Biya-ADSB specification
=======================

Biya-ADSB is the Mode S and ADS-B receiver core of a satellite surveillance payload. It takes 16 antenna beams of 8-bit complex samples at 10 Msps, finds replies by their 8 us preamble, slices their pulse-position bits and resolves pairs of overlapping replies. The stronger reply of a pair is regenerated and subtracted from every beam, and the weaker one is then decoded again with the beams combined by its own spatial signature. Messages leave as a 64-bit stream with a time stamp, beam and confidence. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) in IHP SG13G2.

The ports, registers and formats are given in the interface document (Biya-ADSB interface). This document gives the function behind them, the clocking and reset rules, the floorplan, and the derivation of every size and margin that verification and closure need.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Partition
     - ``beam_quad``
     - ``u_quad0`` to ``u_quad3`` (beams 0-3, 4-7, 8-11, 12-15)
     - 16,000 each
     - three 512x64 ring banks and one 256x64 magnitude line
   * - Top
     - ``biya_adsb``
     - one
     - 14,000 of its own (about 49,600 as built)
     - one 256x64 signature store and one 256x64 message queue

``beam_quad`` is hardened once and placed four times. The parameter ``SLOTS`` sets the reply slots of a partition (4 to 8). It is set from the first synthesis so that a partition comes nearest 16,000 cells, and the top never overrides it.

The requirements estimate the top's own logic at about 14,000 cells, and the limit is 28,000, of which sign-off's size check allows 1.5 times (42,000). At full size the pass engine, the combiner and the scheduler need far more: the top's own logic synthesizes to about 49,600 cells (sign-off's synthesis, buffers included, 46,272 with buffers and ties aside), so the size check fails. Accepting that growth is the customer's decision. The cells fall into the following parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Source
   * - Scheduler (reply table, bit store, dispatch, parity repair)
     - 11,300
     - synthesis after RTL freeze
   * - Hub (window lanes, event merge, configuration fan-out)
     - 10,600
     - synthesis after RTL freeze
   * - Combiner (three complex units and a real multiplier in five steps)
     - 10,500
     - synthesis after RTL freeze
   * - Pass sequencer, signature estimate
     - 5,200
     - synthesis after RTL freeze
   * - Register block, message queue, sample pipeline, AHB slave
     - 3,500
     - synthesis after RTL freeze
   * - Buffers that synthesis adds
     - 3,000
     - synthesis after RTL freeze (44,065 cells in all)
   * - Address table of 32 entries (finding S5)
     - 3,850
     - synthesis with the table (47,910 cells in all)
   * - Reply check during a pass (workload alignment), re-decoded length (finding S4)
     - 150
     - synthesis of each change
   * - Combiner's Booth multiples registered ahead of the product stage, split adders in the sum and decision stages
     - 350
     - synthesis of the change (48,423 cells in all)

A joint estimate of A and B (finding S2) or the removal of A's carrier offset (finding S3) would each add about 17,000 and 14,000 cells to the top's own logic.

Signal conventions
------------------

A sample of beam b is ``x_b(n) = I + jQ``, with I and Q 8-bit two's complement. Time is counted in vectors: ``n`` is the vector index, one sample period (0.1 us) a step. A Mode S reply starting at ``s`` has its preamble chips (0.5 us, 5 samples each) 0 to 15 over samples ``s`` to ``s+79``, with pulses on chips 0, 2, 7 and 9. Data bit ``i`` occupies chips ``16+2i`` and ``17+2i``. A one has its pulse on the first chip and a zero on the second. Chip ``c`` covers samples ``s+5c`` to ``s+5c+4``. A reply of 56 bits spans 640 samples (64 us) and one of 112 bits spans 1,200 samples (120 us). A reply is long when the first of its five downlink-format bits is one (format 16 or above).

Partition function
------------------

Magnitude and pulse sums
~~~~~~~~~~~~~~~~~~~~~~~~

For each beam the magnitude is ``m = max(|I|,|Q|) + (min(|I|,|Q|) >> 1)``, with ``|-128| = 128``, so ``m`` lies in 0 to 192. The pulse sum ``P_b(n)`` is the sum of ``m`` over samples ``n-4`` to ``n`` (one 0.5 us chip), in 0 to 960. Samples before vector 0 count as zero. The sums of one vector form one word of the magnitude line, beam b in bits ``16b+15:16b``, written at address ``n mod 256``. The line holds 25.6 us. "Tap k" is ``P_b(n-k)`` for the newest vector ``n``.

Preamble detection
~~~~~~~~~~~~~~~~~~

Each vector is tested once on each beam, one beam per cycle, for a preamble that starts at ``s = n-49``. No preamble is found before vector 49, whose taps do not exist yet. Its taps are:

.. list-table::
   :header-rows: 1

   * - Use
     - Chip
     - Tap
   * - pulse ``p0`` to ``p3``
     - 0, 2, 7, 9
     - 45, 35, 10, 0
   * - quiet ``q1``, ``q3``, ``q5``, ``q8``
     - 1, 3, 5, 8
     - 40, 30, 20, 5

The level is ``L = (p0+p1+p2+p3) >> 2``. The noise floor of each beam is a 16-bit value in 12.4 fixed point, updated on every vector as ``F = F + (((P_b(n) << 4) - F) >>> k)``, where ``>>>`` is an arithmetic shift and ``k = NOISE[3:0]``. Within a vector the floor is updated before the preamble test, and the beams are tested in order, beam 0 first. The test treats the bit that each slot slices in the same vector as already sliced. Every beam of a vector uses the same ``CTRL``, ``THRESH``, ``RETRIG`` and ``NOISE``, which the partition takes once as the vector arrives (the cycle is given in the interface document). The floor used in the test is ``Fe = max(F, NOISE[15:8] << 4)``. A preamble is found when all of these hold:

- threshold: ``(L << 8) > Fe * THRESH``;
- pulses: ``2*p_i >= L`` for every pulse tap;
- quiet zone: ``2*q < L`` for every quiet tap in use;
- ``CTRL.detect_enable`` is set.

What happens next depends on the busy slots of the partition.

Let A be the busy slot of the highest level, on any beam of the partition, whose span covers ``s``. Of covering slots of equal level, A is the one with the lowest number. When A exists, the quiet taps whose five samples touch a chip of A that holds a pulse, or that A has not sliced yet, are left out of the quiet test, for every step below. The four beams of a partition see overlapping parts of the sky, so a reply is taken to be present on all of them.

1. Overlap. Every busy slot whose span covers ``s``, that has not sliced its last bit, and whose level ``L_X`` gives ``L > (L_X * RETRIG) >> 4`` is marked overlapped, when the preamble then merges or opens a slot, and not when it is dropped. A slot sends an overlapped event at its first marking, and again at a later one only when the marking preamble opens a slot. Markings before that event's packet starts give one event. A slot's margin uses the ``RETRIG`` value of the test that opened it or last gave it a new level in a merge, so a later write to ``RETRIG`` does not reach open slots.
2. Merge. If a busy slot that has not sliced its first bit has a start within two samples of ``s`` (``|s - start| <= 2``), on any beam, the preamble is the same reply. If ``L`` exceeds that slot's level, the slot takes the new beam, start and level. No slot is opened. One reply therefore holds one slot in each partition that sees it.
3. Retrigger. Otherwise, if A exists and ``L > (L_A * RETRIG) >> 4``, a new slot opens.
4. Under. If A exists and the preamble is not stronger by the margin, it is a candidate under A. A pulse tap is explained by A when any of its five samples lies in a chip of A that holds a pulse or that A has not sliced yet. The candidate is accepted only if at least one of its four pulse taps is not explained by A. It then opens a slot marked under.
5. New reply. If A does not exist, a new slot opens.

A slot's span covers ``s`` when ``start + 2 < s < start + 35 + 10*bits``, where ``bits`` is the number of bits that the slot slices (see Slicing and confidence), 112 until it knows its length. The test of the largest such ``s`` comes four vectors after the vector that slices the last bit. A start up to there can still hold all four pulse taps on the slot's last five bits (bits 51 to 55 of a short reply, 107 to 111 of a long one), and the span must reach it so that step 4 can explain those pulses. A slot has sliced its last bit, and is marked no more, once ``s >= start + 30 + 10*bits``.

A slot is free once its span has ended and its finish event has left the partition, whichever comes later. The finish event can wait behind other packets for longer than the four vectors, so the slot can stay busy after its span has ended, but it then covers no start. A preamble that opens a slot takes the lowest free slot. When no slot is free the preamble is dropped and ``STATUS.slot_full`` is set. ``PREAMBLES`` counts the slots opened.

The rule in step 4 keeps a strong reply's own data pulses from opening slots under it. Where A's bits read 1,1,x,0,0 its pulses fill all four preamble chips of a false start. Those pulses are all explained by A and the start is rejected. This holds also for A's last five bits, since A's span covers that start. A real weaker reply is accepted when one of its first pulses falls on a chip that A has sliced as quiet, which holds for most relative timings. A weaker reply all of whose pulses land on A's pulses is lost. This is a known limitation of the method.

Step 4 tests the pulse taps against A alone. It therefore accepts a false start whose pulse taps A and another reply explain together, for example one bit before or after that reply, with two taps on its preamble pulses and two on pulses of A. The other reply can be stronger or weaker than the false start, and its slot need not exist yet. The false start's slot then slices the same chips as the other reply's slot, shifted by whole bits, and the scheduler finds the pair by their bits (see Messages).

Slicing and confidence
~~~~~~~~~~~~~~~~~~~~~~

A slot holds its beam, start, level, state flags, 112 bits and 112 low-confidence flags. Bit ``i`` is sliced at vector ``n = start + 89 + 10i`` from the first half-chip sum ``A1 = P(n-5)`` and the second ``A2 = P(n)`` of the slot's beam. The bit is one when ``A1 >= A2``. It is marked low-confidence when ``|A1 - A2| < (L * CONF) >> 8`` or ``A1 = A2``, with ``L`` the slot's level. Chips without energy tie at zero, for example where a start is found after every reply on its beams and the samples carry no noise. A tie is read as one because 56 zeros make the word of zeros, whose remainder is zero, and a message with good parity for a reply that nobody sent. Read as ones, such a slot takes itself as long and slices 112 ones, which fail parity. After five bits the slot knows its length. After bit 55 or bit 111 it sends its finish event, and it becomes free as Preamble detection states. Slots are served one per cycle over the vector interval, so all slots slice within the 11 cycles of one vector.

A stronger reply can corrupt the five format bits of a weaker one. A slot that is opened under a stronger reply, or that is marked overlapped before it has sliced five bits, therefore slices 112 bits whatever its bit 0 reads, and its span is that of a long reply. Its events still give the length that its own bit 0 reads, and the scheduler decides the length (see Scheduler). For example, with A long from 0 to 120 us and B long from 70 us under it, B's bit 0 can read 0 under A's pulse. A slot that took B as short would stop at 134 us, and B's bits 56 to 111 would never be sliced.

Overlapped slots keep slicing. Their bits inside the stronger reply are wrong in general, and the top decodes them again.

Partition errors
~~~~~~~~~~~~~~~~

``STATUS.spacing`` is set when two ``smp_valid`` are sampled less than 11 cycles apart. The vector is still written and counted, so the ring stays aligned with the top's count, but the detection and slicing of that interval are not defined. The window conflicts are given in the interface document.

Top function
------------

Sample pipeline
~~~~~~~~~~~~~~~

The west pins feed input registers. A vector is accepted by the rule in the interface document. The data registers load the pins in every cycle in which the spacing would allow an accept, so the last vector that they load is the accepted one. They then hold it for the 11 cycles of the spacing, which is as long as a vector at the minimum spacing leaves it, and drive the partitions directly, while the common valid follows through two registers. Their clock gate takes no valid pin, because the pins' input delay leaves too little of the cycle for a gate that is clocked ahead of its registers. The top keeps the vector index ``N`` (32 bits) of accepted vectors. Because every partition receives exactly the accepted vectors, the partitions' ring addresses always equal the top's.

Hub
~~~

The hub sits at the band centre. It merges the four event streams into one, a packet at a time in round-robin order, and tags each packet with its partition. It fans one configuration bus out to the four partitions with a ``cfg_req`` for each. It also holds the gather and subtract logic and the signature store.

Scheduler
~~~~~~~~~

The scheduler keeps a table of 16 replies. An open event whose global start lies within two samples of an entry's start joins that entry. The entry keeps the start of its first open event. Its beam and level are those of the open event of the highest level, and of equal levels those of the first one seen, with one exception. An open event is shadowed when its partition holds a busy entry of a higher level whose start lies one to five whole bits from it (10k-2 to 10k+2 samples, as for partners in Messages). Such an event can be a false start on that entry's pulses, whose bits are the stronger entry's shifted by whole bits, so an entry takes the beam and level of an open event that is not shadowed ahead of a shadowed one, whatever their levels. Otherwise the open event takes a free entry. With no free entry the reply is lost and ``STATUS.table_full`` is set. The global start is rebuilt from the event's 16-bit start and ``N``. An overlapped or finish event updates the entry's bits and flags only when it comes from the partition of the entry's beam. An entry is finished when every partition that opened it has sent its finish event. An entry is long when its bit 0 is one. Its length is taken from the events until a pass decodes bit 0 of the reply again, and from the re-decoded bit after that, so that a later event does not change it. A pass takes B as long when B's entry is long or marked under, or holds fewer than five bits or more than 56, since B's slot may then slice 112 bits.

When an entry finishes, its 24-bit parity is checked over all its bits with the Mode S generator polynomial 0x1FFF409. Which remainders pass depends on the downlink format, the reply's first five bits as they were received. The message's ``parity_source`` field tells you which rule accepted it (0 when parity fails).

.. list-table::
   :header-rows: 1

   * - Format
     - Last 24 bits
     - Remainders that pass
     - ``parity_source``
   * - 0, 4, 5, 16, 20, 21, 24 to 31
     - parity overlaid with the address
     - zero, or an address held in the address table
     - 2, or 0 for zero
   * - 11
     - parity overlaid with the interrogator code
     - 0 to 127
     - 1, or 0 for zero
   * - any other
     - parity
     - zero
     - 0

Format 24 (Comm-D) is known by its first two bits alone, so its first five bits read 24 to 31.

If the remainder does not pass and ``CTRL.repair_enable`` is set, the scheduler searches for one low-confidence bit, and then for two, whose inversion leaves a remainder that passes. The search takes the first solution in order of bit index, one bit before two. It considers at most 16 low-confidence bits, and a reply with more is not repaired. A remainder that still does not pass fails.

Address table
~~~~~~~~~~~~~

A reply of an address format carries its address only overlaid on its parity, so the scheduler keeps the addresses that other replies have confirmed. An address is confirmed when the message of a reply of format 11, 17 or 18 is pushed to the queue with good parity, also when the full queue drops it. The address is the reply's bits 8 to 31 (the AA field) after repair. The table holds 32 addresses, the most recently confirmed first. A confirmed address is put at the front. If it was already in the table, the entries ahead of its old place move back by one, and otherwise every entry moves back by one and the last one leaves. An entry therefore ages by one place for each other address confirmed after it, and it leaves once 32 other addresses have been confirmed since its own last confirmation. Entries do not age with time, and a reset of ``rst_n`` empties the table.

A stale entry costs little. A damaged reply of an address format is accepted in error only when a remainder that the search tries equals an entry, about 33 chances in 2^24 for each remainder tried. The cost of a small table is coverage. An aircraft's address-parity reply passes only while its address is among the last 32 confirmed. Once 32 other aircraft have been confirmed since its own last squitter, its replies fail as they did before the table existed.

The size is the largest that meets the top's budgets. The search compares each candidate remainder with every entry in the cycle of its zero test, and new logic must keep 3 ns of slack at the slow corner on the synthesized netlist without wires. An entry costs about 120 cells (25 flops, a clock gate, a 24-bit compare and the buffers of the compared value), and every entry adds to a top that is already over its cell limit. The flow's synthesis gives:

.. list-table::
   :header-rows: 1

   * - Entries
     - Top's own cells
     - Worst slack of the search
   * - none
     - 44,065
     - 4.68 ns
   * - 16
     - 46,227
     - 3.84 ns
   * - 32
     - 47,910
     - 3.87 ns
   * - 64
     - 51,009
     - 2.53 ns

64 entries miss both budgets, so the table has 32 (run record Address parity in the scheduler).

Dispatch rule
~~~~~~~~~~~~~

The scheduler offers passes after every event that it takes and after every pass that it merges, at the times that Scheduler timing gives. A pass is dispatched for a reply A and a reply B when:

- A is finished and passed parity (after repair);
- B has a lower level than A, and its span overlaps A's span;
- B is marked overlapped or under, or finished with failed parity, and its message is not yet decided;
- if B is marked overlapped or under, the partition of B's beam has opened A, and no pass has yet been merged into B when A's beam lies in another partition;
- no pass has yet been run or skipped for this pair;
- ``CTRL.pass_enable`` is set and the pass engine is idle.

A mark of overlapped or under comes from a stronger reply that holds a slot in the partition of B's beam. A pass subtracts only A, so it cannot help a marked B whose partition never opened A. Such a B is not a candidate of A, and it does not keep A's entry from being freed. A B that is only finished with failed parity has no known interferer and is a candidate of every stronger reply whose span overlaps its own.

A pair is crossed when B is marked and A's beam lies in another partition than B's beam, and direct otherwise. In a crossed pair B's partition may see A only as a weak lobe of a reply that is strong elsewhere, while B's own interferer is another reply that is strongest in B's partition. A crossed pair is therefore offered only when no direct pair is left, and once a pass has been merged into B it gets neither a pass nor a skip and no longer keeps A's entry.

An offer tries the A in the order in which they end, and for each A it takes its direct B. A B that began before A is taken ahead of one that began inside A's window, because its pass reads a lead-in and must start 80 vectors earlier. Of the B that began before A, the one that began first is taken, because a false start that a B's pulses form with A's begins after that B. Of the B that began inside A's window, the one with the highest level is taken. Of equal starts or levels, the lowest entry is taken. Every A gets its first pair before any A gets a further one. An A that has had a pass or a skip with a B whose entry is still held is therefore passed over in an offer's first round. When that round passes over an A that still has a direct B, every A is tried again in the same order for its further direct B. When no A has a direct B left and the offer's scans have seen a crossed pair, every A is tried again in the same order for its crossed B. The engine is busy from dispatch until its result is merged. A pass whose first samples would be overwritten before they are read and written back is skipped: it is dispatched only if ``t0 + 1536 - N >= 32``, where ``t0`` is the first sample that it reads (``tA - 80`` with a lead-in, else ``tA``) and ``N`` is the number of vectors accepted before the cycle of the test. A skipped pass increments ``PASS_SKIPS`` and sets ``STATUS.pass_skip``. The margin of 32 vectors (352 cycles at the full rate) covers the setup, the lead-in and the first residual write. After that the pass moves through the window about seven times faster than new vectors arrive, so no later sample is overwritten first.

Clearing ``CTRL.pass_enable`` stops dispatch but lets a running pass finish. While passes are off, a finished stronger reply is freed on the scheduler's first visit to its entry after its message is queued (see Messages). A reply that has just finished is visited ahead of the rest of the table. A freed reply is never offered again, so its pairs get neither a pass nor a skip, even when ``pass_enable`` is set again before the weaker reply finishes. A stronger reply whose pairs wait for the engine when ``pass_enable`` is cleared, because another pass runs, is freed at the scheduler's next visit to its entry. Its waiting pairs get neither a pass nor a skip, and the running pass finishes and is merged. If ``pass_enable`` is set again before that visit, the reply is not freed and its pairs are offered as if passes had stayed on. That visit falls on a cycle that Scheduler timing fixes and that a write through the AHB clock crossing cannot aim at. Software that needs a known outcome keeps passes off until the weaker replies have finished.

Messages
~~~~~~~~

A's message is queued when A finishes and passes parity. B's message is queued when B has finished and its last pass is done, if its parity (after repair) passes. Every reply is checked when it finishes, with its own bits and those of the passes merged into it by then, also while a pass for it is still running. A pass merges its bits into B only while B has not passed such a check, because bits that pass parity are taken as right and a pass that follows can only spoil them. When B passes, its later passes still run and set ``resolved``, but its message carries the bits that passed. Otherwise B's bits whose chips lie wholly inside A's window are those of its last pass, and its other bits those of its own slot.

A reply marked under is queued when its own bits pass parity (after repair) or a pass decodes it with good parity, and it is dropped otherwise. An under reply that passes the check at its finish is queued at once and is no longer a candidate for a pass. A pass that still runs for it finishes, but changes neither its bits nor its message.

A reply marked overlapped is not decided before ``N - start`` reaches 720 vectors, or 1,280 when the reply is long or its slot sliced 112 bits. The reply that marked it opens its slot when its own bit 0 is sliced, which is up to 40 vectors after the weaker reply's last bit, and has no table entry before that. The wait lets that entry appear, so that B then waits for its pass by the rules above.

A table entry is freed once its message is queued or dropped and no pass still needs it. While ``CTRL.pass_enable`` is clear no pass needs an entry, and a weaker reply waits only for the stronger replies that overlap it and have not finished, and for the age above when it is marked overlapped. Its message is then decided on its own bits by the rules above. A reply that fails parity is queued only with ``CTRL.keep_failed`` set, once no stronger reply that overlaps it is open.

Two entries whose beams lie in one partition and whose starts are one to five whole bits apart, within two samples (10k-2 to 10k+2 samples for k = 1 to 5, either way), are partners. Their slots slice the same chips. Where one of them is a false start, its bits are therefore the other's shifted by k bits, and where the bits shifted out are zero the result is a codeword. For example, a format 11 reply with code 0 whose last bit is zero reads as format 5 one bit late.

A copy is found from its own bits first, so that it is found also when the real reply has no entry, for example where a stronger reply's pulses lie in the real reply's quiet taps. A copy that starts k bits early reads its first k bits from the real reply's quiet preamble chips, and one that starts k bits late reads its last k bits after the real reply's end. Where no other reply's chips lie there, those chips are empty, so the bits tie and read as low-confidence ones (Slicing and confidence). The copy's bits are a codeword only where those bits read zero, and for a late copy only where the real reply's first k bits are zero as well, so a copy passes parity only by inverting some of its empty bits. A check into which no pass has merged therefore takes its entry as the copy when every bit that the check inverts lies among the entry's first five bits, or every one among its last five, and every bit from that end up to the inverted bit farthest from it is low-confidence. The inverted bits are those of the repair. For format 11 without a repair they are the bits that a nonzero remainder marks (remainder bit j marks the reply's bit n-1-j, with n = 56 or 112), because a late copy of a reply of format 0 to 7 can read as format 11 with its empty last bits as the code. For example, a false start one bit before a long reply whose last bit is zero reads a tie and then the reply's bits 0 to 110, and the repair of bit 0 makes that a codeword. Note that where a stronger reply's pulses cover those chips, the copy reads them as high-confidence bits, and only its partner can show it as a copy.

An open event links its entry to the busy entry of the highest level among those of its partition that lie whole bits from it. Each of those entries that has no partner yet is linked back to the event's entry. An entry keeps its first partner. At a check of an entry into which no pass has merged, its bits 8 to 47 are compared with the partner's bits shifted by k, provided the partner is busy, has finished and has had no pass merged. A bit position counts when both bits are high-confidence. The two entries are taken as one reply when at least 16 positions count and at most a quarter of those differ, because two slots 2 samples apart on different beams slice a few chips differently under a stronger reply.

A half chip's sum in a slot that starts up to two samples off a reply's chips holds at least three samples of the intended chip and at most two of its neighbour. The reply's own pulse therefore gives the larger sum in both slots of a pair, and the two slots slice every bit of the reply alike. A counted position differs only where noise or another reply's chips in the samples that the two windows do not share tip one slot's bit. A copy passes its check only through its empty bits, which the test above finds, unless noise has read them as zeros, and its other bits then agree with the real reply's. An entry whose own bits pass its check (after repair) is therefore never taken as the copy when a counted position differs. Where the decision below names such an entry, its partner is the copy if the partner's own bits failed its check, and the pair has no copy if they passed. With no counted position differing, the decision stands. When the partner has already been taken as a copy, the entry is taken as the copy only where the decision names it and its own bits fail, and the partner is not marked again. The copy is decided once the repair search has ended, in the cycles of its wait.

Each link and each mark of another entry takes a read and a write of that entry (2 cycles) after the event's or the check's own table write. The partner's bits are read in the idle bit cycles of the check, which takes no more cycles.

Of such a pair, one entry is the real reply and the other its copy. Both slots slice the same chips k bits apart, so their bits agree wherever both lie on the real reply, and only the chips at its two ends tell the entries apart. When the earlier entry is real, the later entry's last k bits lie after the real reply's end. When the later entry is real, the earlier entry's first k bits lie on its preamble, and its bit k-1 on the preamble's last two chips, which are quiet. An empty chip pair slices as a low-confidence bit. Under a stronger reply a chip pair that holds only the stronger reply's chips slices as a high-confidence bit, and a low-confidence bit there shows the weaker reply's own chips against the stronger one's. The check keeps the confidence of each entry's bits 55, 56 to 59 and 111 and of the earlier entry's bit k-1, and decides as follows when both entries sliced 112 bits.

.. list-table:: Copy decision of a pair whose entries both sliced 112 bits
   :header-rows: 1

   * - Pair
     - Test
     - Real reply
   * - Long pair: the earlier entry's bit 111 is high-confidence
     - The later entry's bit 111
     - The later entry when it is high-confidence. The earlier entry when it is low-confidence, except at a distance of 10k-2 samples, which gives no decision, because the later entry can then be the real reply sliced two samples early.
   * - Short pair before empty chips: the later entry's bits 56 to 59 are all low-confidence
     - Which entries read a high-confidence bit 55 and a low-confidence bit 56
     - The entry that reads so, when only one does. When both do, the copy's bit 55 took part of the real reply's last chip, which it can only do from 10k-2 or 10k-1 samples after the real one, so the earlier entry is real at those two distances and the later one at the others. When neither does, no decision.
   * - Short pair whose end lies under a stronger reply: any other pair
     - The earlier entry's bit k-1 and the later entry's bit 55
     - The earlier entry when only its bit k-1 is low-confidence, the later entry when only its bit 55 is, and no decision otherwise.

When either entry sliced 56 bits, the real reply is the entry that reads a high-confidence bit 55 and a low-confidence bit 56, when only one of them reads so. Without a decision the copy is the entry marked under when only one of them is, the earlier one when both are, and otherwise the one of lower level (the earlier one at equal levels). Note that a stronger reply whose chips are far stronger than the weaker reply's, as at 60 against 40 LSB, leaves no low-confidence bit under it, so a pair whose end lies under it is decided by that fallback. The preambles cannot decide the pair. A false start one bit after a reply takes that reply's second and fourth pulses and two pulses of A, and one bit before a reply its first and third pulses and two of A. Either one passes the quiet test only where A holds a pulse at the later entry's quiet tap ``q5``, and where A also holds pulses at the other entry's remaining taps, each entry's pulses are explained by the other entry and A. The copy fails every later check whatever its remainder, also after a pass. It gets no message, confirms no address, repairs no bit and is never the stronger reply of a pass.

A reply whose partner is busy and has not finished waits for it. The check at its finish queues no message, and the sweep neither checks it again nor drops it until the partner has finished or has been freed. The result of that check still counts for the pass rules, so a reply whose own bits pass takes no bits from a pass while it waits, and it can be the stronger reply of a pass.

Scheduler timing
~~~~~~~~~~~~~~~~

The scheduler does one thing at a time, and a busy workload's pass and skip counts depend on the exact cycle of each step, so this section gives them exactly. Cycle 0 is the cycle in which a vector is accepted.

An event starts in its partition. The slicer posts a slot's open or finish event in cycle 8 of the vector that slices the bit, plus one cycle for each slot number, and the correlator posts an overlapped event in cycle 11 of the vector, plus the number of the beam under test (0 to 3 within the partition). A partition sends one packet at a time, from its lowest slot with an event, open before overlapped before finish. The header is presented two cycles after the packet starts. Each word is presented for one cycle, and the partition learns from its registered ready whether the hub took it, so the next word follows two cycles later at the earliest. The hub's merge holds one word of each partition and passes whole packets to the scheduler in round-robin order, a word two cycles after the partition presented it. An event header is therefore taken at the earliest 5 cycles after it is posted.

When it is idle, the scheduler chooses its next step in this order:

1. take an event header, once it has raised its ready for it;
2. merge the result of a finished pass into B's entry;
3. offer passes, when an event or a merge has asked for it since the last offer that found no A, the engine is idle and ``CTRL.pass_enable`` is set;
4. raise its ready for a waiting event, unless no sweep step has started since the last header, in which case one sweep step goes first;
5. take one sweep step.

The sweep visits the table's entries in turn, beginning with entry 0 in the first cycle after the scheduler leaves reset. After a reply's first check it visits that entry next, ahead of the rest of the table. An offer picks the untried finished A that passed parity with the earliest end, scans the table for its B and then runs the skip test. After a skip, or when it finds no B or cannot serve A, the offer tries the next A at the next idle cycle. In the first round a scan that finds a direct B for an A that has had a pass or a skip does not serve A and notes a further pair. When a pick finds no untried A and a scan of the first round has noted a further pair, every A becomes untried again for the further direct pairs, and the next pick follows at the next idle cycle. When a pick finds no untried A after that and a scan of the offer since the last event or merge has seen a crossed pair, every A becomes untried again for the crossed pairs in the same way. An event or a merge makes every A untried again and returns the offer to the first round.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Idle choice, ahead of each event, sweep step, offer and merge (it takes an event's header in the same cycle)
     - 1
   * - Header, then the table scan for the reply's entry and a free entry
     - 1 + 19
   * - Entry read and update, for an event whose reply has an entry
     - 2
   * - Bits and flags of an overlapped or finish event from the partition of the highest level
     - 9, 7, 9 and 7 for the four words, each from the first cycle in which the word is presented
   * - Words of an event from another partition, passed over
     - 2 a word
   * - Event end, for an overlapped or finish event
     - 1
   * - Table write
     - 1
   * - Level of each weaker entry one to five bits from an open event's start, after the event's table write: read, write
     - 1 + 1 an entry, lowest entry first
   * - Parity check, when a reply finishes and again before a message that waited
     - 126
   * - Repair start and wait
     - 2, plus 2 for the table lookup of an address format, 2 for each bit or pair tried and 2 for each bit that pairs start from
   * - Message, with ``msg_push`` in its last cycle
     - 17
   * - Sweep step on a free or unfinished entry: read, test
     - 2
   * - Sweep step on a finished entry: read, test, scan, act
     - 21, then its check, its release or the idle choice
   * - Offer: pick A, then read, test, scan and act
     - 18 + 21
   * - Skip test
     - 1
   * - Skip: read B and mark the pair
     - 3
   * - Dispatch: A's bits, B's read, B's bits, end
     - 14 + 2 + 14 + 1, with ``pass_start`` in the next cycle
   * - Merge: read, result bits, write
     - 1 + 14 + 1
   * - Release: clear the entry from every pair, clear its bits, write
     - 17 + 14 + 1, the bits only if it holds any

The repair search tries the low-confidence bits in the order of their index, then the pairs in the same order, and stops at the first solution. It runs only when the remainder does not pass, ``CTRL.repair_enable`` is set and one to 16 bits are low-confidence. A non-zero remainder of an address format is first looked up in the address table, in 2 cycles, whatever ``CTRL.repair_enable`` says, and the search follows only when it is not found. The table takes a confirmed address in the cycle of the message's ``msg_push``.

For example, take a finish event that completes a reply which needs no repair, with every word presented before the scheduler waits for it. The reply's message is queued 200 cycles after the cycle that takes the header. An offer that follows at once reaches its skip test 41 cycles after that, and ``pass_start`` comes 32 cycles after the skip test. With an empty table the sweep takes 3 cycles an entry, so an event that arrives while the scheduler is idle waits 0 to 2 cycles for the step in progress.

Collision pass
--------------

The window is A's span, ``tA`` to ``tA + NA - 1``, with ``NA`` = 640 or 1,200. A pass reads the samples of all 16 beams, one vector from each partition in the same cycle, through the four window ports.

Lead-in
~~~~~~~

When B began before A (``tB < tA``), the 80 vectors ``tA-80`` to ``tA-1`` are read first. B's signature is ``w_b = sum of x_b(t)`` over the lead-in samples that lie in B's pulse chips, given by its preamble and the bits that its table entry holds (a bit at or beyond the entry's count has no pulse), then shifted right by ``floor(log2(count))`` with count the number of such samples. When B begins inside the window, its signature is taken in the same way from the residual over its four preamble pulse chips (20 samples, a shift of 4). The pass still subtracts A but decodes none of B's bits (its result mask is zero) in three cases:

- the lead-in holds none of B's pulse samples;
- B begins inside the window and its preamble does not end inside it;
- ``w_b`` is zero on every beam.

A signature of zero gives every chip a magnitude of zero, so the pass would learn nothing of B. This happens when the samples carry no noise, for example at a false start that A's own pulses form, where the residual is zero after A is subtracted. In the third case B's chips still pass through the combiner, so the pass takes the same cycles as one that decodes them.

Estimate
~~~~~~~~

A's pulses are regenerated from its repaired bits. The window is cut into 4 us segments of 40 samples, segment ``k`` covering ``tA + 40k`` to ``tA + 40k + 39``. For every segment and beam the complex sum ``S`` of the samples under A's pulses is formed, and the mean ``a = (S * R + 32768) >>> 16`` is written to the signature store, with ``R`` = 4369 for 15 samples (segment 0), 13107 for 5 (segment 1) and 3277 for 20 (every data segment). Each word holds two beams, beam ``2w`` in bits 31:0 and beam ``2w+1`` in bits 63:32, each as 16-bit I (low) and Q (high). Segment k uses words ``8k`` to ``8k+7``. A long reply fills 240 words. The estimate reads only the samples under A's pulses.

The mean takes in any other signal under A's pulses. If B's pulses cover ``m`` of the ``n`` samples under A's pulses in a segment, and B keeps a fixed phase to A over it, the signature of each beam is ``a + (m/n) b``, where ``b`` is B's amplitude on that beam. The subtraction then leaves ``(1 - m/n) b`` in the chips of B that hold a pulse under A's pulses and ``-(m/n) b`` in its empty chips there. A bit of B with both chips under A's pulses is therefore inverted when ``m/n`` exceeds one half, and a bit with one chip under them is left to noise when ``m = n``. Segment 1 holds only A's pulse chip 9, so a pulse of B there gives ``m = n``. The samples of a segment with ``m = n`` cannot tell A from A + B, so no estimate confined to the segment can remove the leak. This is a known limitation of the method (Design review, finding S2).

Subtract and re-decode
~~~~~~~~~~~~~~~~~~~~~~

Each sample of the window is read again. Where A has a pulse, the residual ``r_b = sat8(x_b - a_b)`` of its segment is written back through the window port, I and Q each saturated to -128 to 127. The estimate runs at least two segments ahead of the subtraction, and the two share the read port by turns.

For B's data bits whose chips lie wholly inside the window, each chip's residual is summed on every beam to ``h_b``. The 16 sums are combined as ``c = sum over b of conj(w_b) * h_b`` in five steps a chip, which is the shortest spacing of two chips on the read port. Three time-shared complex multipliers take beams 0 to 14, five each, and one real multiplier forms the four products of beam 15. The chip magnitude is ``|c| = max(|Re c|, |Im c|) + (min(|Re c|, |Im c|) >> 1)``. The bit is one when the first chip's magnitude exceeds the second's and zero when it is smaller. When the two magnitudes are equal the pass makes no decision, and the bit keeps the value that B's table entry held at dispatch (zero where the entry held no bits). A bit is low-confidence when the difference is less than ``((M1 + M2) * PASS_CONF) >> 8`` or the two magnitudes are equal, so a tie is low-confidence also where that threshold rounds to zero, as it does for two magnitudes of zero or with ``PASS_CONF`` at zero. Chips that hold none of B's energy tie at zero, for example where B's data lies after the end of the reply that formed its preamble and the samples carry no noise. Reading such ties as zeros would give the word of zeros, whose remainder is zero, and a message with good parity for a reply that nobody sent. Because the combination uses the magnitude, the result does not depend on B's carrier phase.

Pass timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Reads for a 1,200-sample window
   * - lead-in
     - 80
   * - estimate (samples under A's pulses)
     - 580
   * - subtract and re-decode
     - 1,200
   * - total
     - 1,860

The read port delivers one vector of all 16 beams a cycle, and a pass loses cycles to new vectors, to its own write-back and to the estimate's arithmetic. The pass engine follows the rules below cycle by cycle, so that the reference model can reproduce every pass to the cycle. Cycle 0 is the cycle of ``pass_start``, and ``pass_done`` comes in cycle ``PASS_CYCLES_LAST``. A sample ``t`` lies in ring bank ``t mod 3``, and a new vector writes its bank in the cycle after its accept.

1. Setup takes cycles 1 to 10, and the first read is chosen in cycle 11.
2. In each cycle the engine chooses at most one read into its request register, and the read leaves in the next cycle. A read whose bank a new vector writes in that cycle, or a write-back uses, waits in the register, and no other read is chosen meanwhile. No read is chosen for the bank of the write-back of the next cycle.
3. The data of a read is captured 7 cycles after it leaves and added into the lanes in the cycle after that.
4. The estimate reads A's pulse samples in time order. It chooses the first sample of a segment only when 31 cycles without a waiting read have passed since it chose the last sample of the previous segment. A segment's means are written to the signature store 8, 12 and so on up to 36 cycles after its last sample is captured, and the segment counts as done in the cycle after the last write.
5. The subtraction reads the lead-in, if any, and then every sample of the window in time order. A window sample of segment ``k`` needs segment ``k+2`` done, or every segment. After a lead-in it also needs B's weights, which are ready ``floor(log2(count)) + 2`` cycles after the last lead-in sample is captured, with ``count`` the lead-in samples under B's pulses. A sample under A's pulse needs segment ``k``'s signature in the lanes or loaded next.
6. The signature of a segment is loaded once the segment is done and the lanes hold the one before. Its eight words are read a word a cycle from the next cycle, skipping cycles with an estimate write, and it counts as loaded two cycles after its last word is read. The lanes take it with the first pulse sample of its segment, and the loader may start on the next segment 7 cycles after that read leaves.
7. The estimate's read is chosen when it can go and the subtraction cannot, or when the lead-in runs, or when the estimate's segment is no more than two ahead of the subtraction's (samples 0 to 39 are segment 0, 40 to 79 segment 1). Otherwise the subtraction's read is chosen when it can go.
8. The residual of a sample under A's pulse is written in the cycle in which its data is captured. If a new vector writes that bank in that cycle, the write waits in a skid register. Every later residual then passes through the skid register, a cycle late, until a cycle in which no new residual arrives and the waiting write can go.
9. The combiner takes the last sample of each chip of B two cycles after its capture. It is busy for 10 cycles after taking the first chip of a bit and 18 after the second.
10. The pass ends in the first cycle in which both traversals have chosen their last read, the last window sample has been captured, no chip is on its way to the combiner or in it, and no write waits. ``pass_done`` follows in the next cycle.

A pass over a 1,200-sample window takes 1,998 to 2,041 cycles in the test cases, and ``PASS_CYCLES_MAX`` reads 2,040 after the workload. The limit is 3,000 cycles, which ``PASS_CYCLES_MAX`` reports and the workload checks.

Ring deadline
~~~~~~~~~~~~~

The ring holds 1,536 vectors (153.6 us). When a long reply A ends, its first sample is 120 us old, so 33.6 us remain, or 25.6 us with a lead-in. A pass of 3,000 cycles lasts 26.1 us at 115 MHz, but it reads its samples in time order and reaches the oldest first, so the dispatch margin of 32 vectors in the rule above is enough. A long reply with a lead-in may therefore wait up to about 22 us for an earlier pass, and one without a lead-in about 30 us. Two collisions that end 1 us apart are served back to back. The first A to end takes its own B. At the next offer it is passed over because it has had a pass, and the second A follows with its own B, whatever other entries the first A marked. This holds also when the first A's lobe opens a slot in the other B's partition, because that pair is crossed and lapses after the second A's pass, and when a false start lies under the second A, because a B that began before its A is taken first, and of those the one that began first. A false start one bit after the first A that the first A's partition opens at the second A's start joins the second A's entry, but it is shadowed there, so the entry keeps the second A's beam and level and is not taken as the first A's shifted copy. The promise does not hold when the second A fails parity, for example where the first A's lobe flips its bits on the beam of its slot, because a reply that fails parity is never the stronger reply of a pass. Nor does it hold when the two B begin within two samples of each other, because they then share one entry, or when the first A's lobe, with two pulses of the second A on its pulse taps, opens at a higher level than the first A's own open and gives the first A's entry its beam and bits. With both pairs long and each B ahead of its A, a first pass of 2,035 cycles leaves the second pass 48 vectors of margin at its skip test, 16 more than it needs. A first pass longer than about 2,200 cycles would have the second one skipped.

Carrier offset
~~~~~~~~~~~~~~

The signature is one complex amplitude per beam and segment. A carrier offset ``f`` turns A's phase during a segment of length ``T`` = 4 us, and the mean of a rotating phasor over the segment is ``sinc(fT) = sin(pi f T) / (pi f T)`` of its amplitude. The residual power is then ``1 - sinc^2(fT)`` of A's power, so the cancellation is ``C = -10 log10(1 - sinc^2(fT))``, about ``-10 log10((pi f T)^2 / 3)`` for small ``fT``.

The method covers an offset when it removes at least 9 dB of A, which leaves A's residual 3 dB below a B that is 6 dB weaker. ``C`` falls to 9 dB at ``fT`` = 0.2, so the covered range ends at 50 kHz.

.. list-table::
   :header-rows: 1

   * - Offset
     - fT
     - Cancellation
   * - 0 kHz
     - 0
     - limited by quantization and noise
   * - 10 kHz
     - 0.04
     - 22.8 dB
   * - 20 kHz
     - 0.08
     - 16.8 dB
   * - 50 kHz, end of the range
     - 0.2
     - 9.0 dB
   * - 100 kHz
     - 0.4
     - 3.7 dB
   * - 250 kHz
     - 1
     - 0 dB

Larger offsets remove less of A, which limits how much weaker B may be. At 250 kHz a segment holds one whole turn of A's phase. The four pulses of bits 1,1,1,1 then sum to zero, and nothing of A is removed. Offsets of this size lie well within a transponder's carrier tolerance, so the range is a known limitation of the method (Design review, finding S3). The testbench measures the cancellation at every offset of the table.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 8.695 ns
     - func
   * - ``hclk``
     - ``hclk``
     - 20 ns, asynchronous to ``clk``
     - func
   * - ``tclk_top``, ``tclk_q0`` to ``tclk_q3``
     - same names
     - 40 ns
     - capture, shift

Setup uncertainty is 3% of each period (0.261, 0.6 and 1.2 ns) and hold uncertainty 50 ps. In the partition the clock on port ``clk`` is named ``clk`` in func and ``tclk`` in capture and shift.

In capture the five test clocks are aligned. In shift they rise at 0, 8, 16, 24 and 32 ns, ``tclk_top`` first and then ``tclk_q0`` to ``tclk_q3``, so that the tester's supply sees the flops switch in five groups. Clock multiplexers selected by ``test_mode`` sit in the top next to each partition's clock pin and at the roots of the top's ``clk`` and ``hclk`` trees. ``hclk`` registers take ``tclk_top`` in test. Register banks with an enable are gated by ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable.

The tester leaves one 40 ns cycle with no clock pulse between the last shift and the capture pulse, and ``scan_en`` changes in that cycle. Every domain then has at least 48 ns from its last shift edge to the capture edge, so the aligned capture mode is a true bound. ``scan_en`` is timed with its port budget in capture and held by case analysis in shift and func.

SRAM access
~~~~~~~~~~~

The 512x64 SRAM gives read data 6.42 to 6.56 ns after its clock at the slow corner (its Liberty view), and the 256x64 5.15 to 5.29 ns. Of the 8.695 ns period, 0.261 ns go to uncertainty and 0.33 ns to the 5% late derate on the access, which leaves about 1.5 ns for the output register's setup, clock skew and the wire from the pin. The output register of every ring bank therefore sits at the SRAM's pin edge with no logic in front of it. This SRAM sets the main clock.

Each level's clock tree must keep the skew between the late arrivals at its register and macro clock pins within 0.435 ns (5% of the period), and the insertion delay from the clock port within 2.17 ns (a quarter of the period), at the slow corner. The skew goal leaves the SRAM read path above about 1 ns of its margin. The clock tree check (``make clock-tree-LEVEL``) measures both.

In a partition the SRAM clock pins are not left to the tree builder, which would put them on one tree with the clock gates and pad them with chains of delay buffers. Each is hung on the register leaf nearest to its pin, beside the registers that launch its address and data.

Window read latency
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - top request register
   * - 1
     - top launch register, at the hub
   * - 2
     - partition input port register
   * - 3
     - address stage near the SRAM (access cycle)
   * - 4
     - SRAM output, captured by the output register at the pin edge
   * - 5
     - output register
   * - 6
     - partition output port register
   * - 7
     - top capture register

Each of the three partition-to-hub crossings is one register-to-register path of a few hundred micrometres through the band.

Resets
------

``rst_n`` resets the main domain and ``ahb_hresetn`` the AHB domain. Each resets its own side alone and leaves the other running, with the outcomes given in the interface document. No port accepts a transfer while the logic behind it is in reset.

``ahb_hresetn`` is released on an ``hclk`` edge and uses half of its ``hclk`` period outside the block, like the other AHB inputs. It resets the AHB slave directly, and the slave drives ``ahb_hreadyout`` high in reset as AHB-Lite requires. The main side's copy is taken from a two-stage reset synchronizer on ``hclk`` and then passes a two-stage level synchronizer on ``clk``. The port's own paths therefore end in the ``hclk`` domain, and the crossing starts at an ``hclk`` register and is bounded like every other crossing between the clocks. The release reaches the main side two ``hclk`` cycles and then two to three ``clk`` cycles after the port. The slave samples an address phase at once and holds its data phase until the ``hclk`` copy has released, and the main side takes a request only once its own copy has released.

No flop reads a reset of the other clock domain as data. A reset that clears flops asynchronously reaches a flop of another domain at an arbitrary time before its clock edge, so two flops that read it could take the assertion on different edges. Each domain therefore reads the other domain's reset as a level through a synchronizer that the other reset does not clear (``u_sync_main`` on ``hclk`` and ``u_regs.u_sync_ahb`` on ``clk``), and every flop that decides on it reads that one register. No second synchronizer of that reset in the same domain may gate the same transfer, because two synchronizers can take one release on different edges. The request fields therefore have no reset. They are loaded at every address phase that the slave samples, so the first transfer after the release of ``rst_n`` is taken whole, and they stay steady across ``ahb_hresetn`` while the main side may still take them. The response fields are not cleared by ``rst_n``. They are cleared by ``u_rst_xing``, which can release one ``clk`` edge after ``u_regs.u_sync_ahb``. The register block writes them no earlier than the third ``clk`` edge after that copy releases, so they are always out of reset by then. The slave's two copies of ``ahb_hresetn`` (``u_rst_ahb`` and the clear of ``u_sync_main``) release on one edge, because the port is released on an ``hclk`` edge and timed. The top's ``u_rst_main`` and each partition's synchronizer can release one ``clk`` edge apart, and a vector reaches a partition's pins no earlier than the fifth edge after the top's release. The slave computes its request from its next state in every cycle, so every state that ends a transfer clears it.

The minimum length of each reset is 60 ns. ``rst_n`` clears every main-domain flop asynchronously, and the ``hclk`` side sees it on the second ``hclk`` edge after the assertion and drops a pending request on the third. 60 ns is three ``hclk`` periods, so the request is low before the main side can release and see it again. ``ahb_hresetn`` clears the request at once. Its ``hclk`` reset synchronizer asserts without a clock edge, so the main side sees the reset two to three ``clk`` edges later. 60 ns is seven ``clk`` periods, so the main side has cleared its end of the handshake before the slave can raise a new request.

Floorplan
---------

Partition
~~~~~~~~~

Each partition holds 543,500 um2 of SRAM (three 784.48 x 191.34 um and one 784.48 x 118.78 um) and about 300,000 um2 of standard cells with scan flops. At 54% utilization the core is about 1.56 mm2, for example 1,330 x 1,200 um. In its own frame (R0, band to the south), the four SRAMs form a column along the west edge. Ring banks 0 and 1 face each other across an upper interface channel of about 150 um. Ring bank 2 and the magnitude line, which stands on the south edge of the core, face each other across a lower channel of about 355 um, which takes the height that the first plan gave to a strip of logic under the column. Logic under the column would reach the channels only over an SRAM, where TopMetal1 is the only free vertical layer. The output registers and address stages sit at the SRAMs' pin edges. Every SRAM net leaves its channel through the channel's east end, because no signal can cross an SRAM on Metal4 and TopMetal1 is the only other vertical layer over the column. The upper channel is therefore 50 um higher than the first plan, and the ring's read multiplexer lies east of the column, between the two channel mouths. Slots, correlator and port registers fill the eastern 550 um. Global placement keeps out of both channels except the lower channel's east 200 um, so that the logic between the banks settles east of the column, and the rest of the lower channel takes buffers and repairs after it. Every signal pin is on the south edge at the east end. The partition routes on Metal1 to TopMetal1.

Top
~~~

The die is 1.4 times as wide as it is tall. Its height is two rows of partitions (1,217.16 um each), margins of 60.48 um for the core ring and the band between the rows. The band is sized by its traffic. About 1,050 nets must run along it east of the pin groups (the window lanes to the pass engine, or the pass engine to the scheduler, with the event, configuration and sequencer control nets). With the routing adjustments of the flow, a micrometre of band offers 1.19 Metal3 and 2.02 Metal5 tracks, and at 70% of them the band needs 467 um. The die is then 4,233.6 um wide and 3,024 um high (12.8 mm2), with a band of 468.72 um. ``u_quad0`` is north-west (R0), ``u_quad1`` north-middle (MY), ``u_quad2`` south-west (MX) and ``u_quad3`` south-middle (R180), with a plain channel of 40 um between the two of each row. With these orientations all four pin groups face the band centre. The window lanes sit beside their partitions' pin groups, and the rest of the hub lies in the band between them and the east region. The region east of the partitions, about 1,296 um wide, holds the scheduler, the AHB slave and the registers under the AHB pins, the signature SRAM at the band's height beside the pass sequencer, and the message queue SRAM above the keep-out. The signature SRAM stands outside the band so that the combiner's nets have the band's full height. AHB, scan and reset pins are on its north edge, and ``clk`` and the test clocks enter on the north edge at the channel between ``u_quad0`` and ``u_quad1``. The sample pins are on the west edge beside the band and the message pins on the east edge just above the message SRAM. No cell is placed in the plain channels outside the band, except clock and repair buffers, or under the TopMetal1 supply columns east of the partitions, whose vias close the layers below them.

The chip's process and temperature monitor takes a square keep-out of a twelfth of the die (1,032.96 um a side, 1.07 mm2) at the south-east corner. It holds no cells and no wire or via below TopMetal2. The 364 um between ``u_quad3`` and the keep-out hold a supply column and a south tap. The top adds TopMetal2 to the partitions' layers.

Power
-----

Static drop must stay within 2% per rail at 1.25 times the power of the functional peak workload and of the shift workload with random fill. The shift workload is the testbench's run ``shift``, which shifts random data for at least as many cycles as the longest chain needs before its power window opens, so every chain holds random data throughout the window. Drop scales with current, so this is 1.6% at the simulated power. It is shared as 1.1% for the top's grid and 0.5% for a partition's own grid. The core ring is fed by six TopMetal2 taps a rail, three on the north edge (west corner, channel line, east region) and three on the south edge (west corner, channel line, the gap beside the keep-out), each on one of the top's TopMetal1 columns. The top may not use TopMetal1 over a partition, so its vertical paths are the ring's west and east sides (about 40 um a rail), the line of the two plain channels, the east region and the gap beside the keep-out. Horizontal TopMetal2 straps join every partition's TopMetal1 straps. Inside a partition, Metal5 straps cross the SRAMs' Metal4 supply pins.

Scan
----

Every flop is a scan flop with reset (``sg13g2_sdfrbpq_1``). Each partition has 8 chains, each closed by a lockup latch (``sg13g2_dllrq_1``) on the partition's clock ahead of its ``scan_out``. Top chain ``i`` runs from ``scan_in[i]`` through partition ``i div 8``, chain ``i mod 8``, then through a segment of the top's own flops on ``tclk_top``, to ``scan_out[i]``. The top's flops are split evenly over the 32 segments, so every chain has nearly the same length and crosses phases once, through its latch. No chain is longer than 110% of the mean, and no chain ends on a synchronizer's first stage.
