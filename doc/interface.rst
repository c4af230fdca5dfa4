Biya-ADSB interface
===================

This document gives what you see at the ports and registers of ``biya_adsb`` and of its partition ``beam_quad``. It is written so that you can verify the block from it. Where two requests can meet on one address or resource, the outcome is stated, or it is stated that the order is free. The algorithms behind the registers are in the specification (Biya-ADSB specification).

Conventions
-----------

A cycle is one period of ``clk`` unless another clock is named. A signal is sampled at the rising edge that ends the cycle in which it is driven. When a signal is driven in cycle P, "cycle P+k" is the cycle k periods later, so a registered copy of it is driven in cycle P+1. A vector is one 64-bit word of four beams of one sample. The vector index ``n`` counts accepted vectors from 0 after the main reset. Complex samples are 8-bit two's complement, I in the lower byte of each beam's 16 bits and Q in the upper byte.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Main-domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``tclk_top``, ``tclk_q0`` to ``tclk_q3``
     - in
     - 1 each
     -
     - Test clocks, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the test clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - tclk
     - Scan shift enable
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32
     - tclk
     - Scan chains; ``scan_in[8q+7:8q]`` on ``tclk_q<q>``, ``scan_out`` on ``tclk_top``
   * - ``smp<q>_valid``, ``smp<q>_data[63:0]``
     - in
     - 1, 64
     - clk
     - Sample stream q (beams 4q to 4q+3), q = 0 to 3
   * - ``msg_valid``, ``msg_data[63:0]``
     - out
     - 1, 64
     - clk
     - Message stream
   * - ``msg_ready``
     - in
     - 1
     - clk
     - Message stream ready
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs

Sample streams
~~~~~~~~~~~~~~

Each stream carries one vector of its partition's four beams per valid cycle. Beam 4q+j of stream q is ``smp<q>_data[16j+15:16j]``. A vector is accepted only when all four ``smp<q>_valid`` are high in the same cycle and at least 11 cycles have passed since the last accepted vector (an interval of exactly 11 is accepted). Every other cycle in which at least one valid is high drops the vector in all partitions, increments ``VECTOR_DROPS`` once and sets ``STATUS.vector_drop``. One stream a cycle late therefore costs two drop counts and one vector. No vector is accepted while ``rst_n`` is asserted. After its release, valids before the cycle in which a vector can first be accepted (see Resets) are ignored and not counted.

Message stream
~~~~~~~~~~~~~~

A beat is transferred at each rising edge of ``clk`` with ``msg_valid`` and ``msg_ready`` both high. Once ``msg_valid`` is high, it stays high and ``msg_data`` holds until the beat is taken or ``rst_n`` is asserted. Every message is three beats, in this order:

.. list-table:: Message word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - ``time``
     - Vector index of the first sample of the reply's preamble (low 32 bits)
   * - 31:28
     - ``beam``
     - Beam 0 to 15 on which the reply had its highest level, where a partition that sees a stronger reply one to five whole bits from it counts only when every partition does (Biya-ADSB specification, Scheduler)
   * - 27:21
     - ``low_conf``
     - Number of delivered bits marked low-confidence, repaired bits included
   * - 20:19
     - ``repaired``
     - Number of bits inverted by the parity repair (0 to 2)
   * - 18
     - ``parity_ok``
     - The 24-bit parity checks (after repair)
   * - 17
     - ``long``
     - 112-bit reply (1) or 56-bit reply (0)
   * - 16
     - ``resolved``
     - A collision pass ran for the reply. Its bits inside the stronger reply's window are those of the pass unless its own bits had already passed parity (Biya-ADSB specification, Messages). Where the pass found the two chips of a bit equal, the bit keeps its own value and is low-confidence (Biya-ADSB specification, Subtract and re-decode)
   * - 15
     - ``under``
     - The reply was found under a stronger one
   * - 14
     - ``overlapped``
     - A stronger reply began during this one
   * - 13:12
     - reserved
     - Zero
   * - 11:10
     - ``parity_source``
     - Rule that accepted the parity. 0 for a zero remainder or failed parity, 1 for the interrogator code of format 11, and 2 for an address in the address table, which formats 0, 4, 5, 16, 20, 21 and 24 to 31 carry in their parity (Biya-ADSB specification, Scheduler). 3 is not used
   * - 9:0
     - ``level``
     - Preamble level (mean pulse sum, see the specification)

Word 1 holds message bits 0 to 63, bit 0 (the first bit on air, the most significant bit of the downlink format) in bit 63. Word 2 holds bits 64 to 111 in bits 63:16 and zero in bits 15:0. A 56-bit reply has its bits in word 1 bits 63:8, zero in word 1 bits 7:0, and a zero word 2.

Messages leave in the order in which they were queued. The queue holds 256 words. A message that finds fewer than three free words is dropped whole, ``MSG_DROPS`` is incremented and ``STATUS.msg_drop`` is set. A message is never split. With ``msg_ready`` held low the queue fills and every later message is dropped until it drains.

Only messages with ``parity_ok`` set are queued, unless ``CTRL.keep_failed`` is set. A reply found under a stronger one is queued only with good parity, from its own bits or from a collision pass, whatever ``keep_failed`` says. A reply that the scheduler takes as the shifted copy of a reply one to five bits away in its partition is never queued. A reply is taken as such a copy when its parity passes only by inverting low-confidence bits at its start or its end, where a copy reads empty chips, or when its bits agree with its partner's and the copy decision names it. A reply whose own bits pass is never taken as the copy of a partner whose compared bits differ from its own. A reply whose partner in that sense has not finished is queued no earlier than the partner's finish (Biya-ADSB specification, Messages).

AHB-Lite slave
~~~~~~~~~~~~~~

The slave supports single transfers and bursts of 32-bit words (``ahb_hsize`` = 2). ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. A transfer of another size ends with an ERROR response and has no effect. Every register lies in the main clock domain, so each transfer waits for a request and acknowledge handshake across the clocks and has at least four wait states. ERROR responses take the two cycles that AHB-Lite requires. Unmapped addresses read as zero and ignore writes, with an OKAY response. Writes to read-only registers are ignored.

The ``hclk`` domain sees ``rst_n`` through one two-stage synchronizer, which takes both its assertion and its release. From the second ``hclk`` edge after ``rst_n`` asserts until the second edge after its release, every transfer ends with ERROR and has no effect. Every transfer whose address phase is sampled after that completes normally, the first one included. A release within the synchronizer's setup time of an edge counts from that edge or from the next one. A transfer in flight when ``rst_n`` asserts ends with ERROR, unless the main domain had already acknowledged it. It then ends with OKAY within three ``hclk`` cycles of the assertion, and a read returns the register's value. Whether a write in flight took effect is not defined, and no write takes effect after the release that was not sampled after it.

While ``ahb_hresetn`` is asserted the slave's outputs are ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0. The slave samples an address phase in every cycle in which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high, from the first ``hclk`` edge after the release on. The main side of the handshake is released two ``hclk`` cycles and then two to three ``clk`` cycles after the port, and a transfer in its address phase in that time is extended by wait states and then completes normally. A write in flight when ``ahb_hresetn`` asserts may or may not take effect.

Top registers
-------------

Addresses are byte addresses on ``ahb_haddr``. Reset values apply after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x5
     - [0] ``pass_enable``: dispatch collision passes. What clearing it does to replies that wait for a pass is given in the specification (Biya-ADSB specification, Dispatch rule). [1] ``keep_failed``: queue messages whose parity fails. [2] ``repair_enable``: repair up to two low-confidence bits
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0
     - Sticky: [0] ``vector_drop``, [1] ``msg_drop``, [2] ``pass_skip``, [3] ``table_full``, [4] ``partition_error`` (read-only, the OR of every partition's ``STATUS``)
   * - 0x0008
     - ``VECTOR_DROPS``
     - RO
     - 0
     - Cycles with a valid and no accepted vector
   * - 0x000C
     - ``MSG_DROPS``
     - RO
     - 0
     - Messages dropped at a full queue
   * - 0x0010
     - ``PASSES``
     - RO
     - 0
     - Collision passes completed. A pass is counted when it ends, before the signature store answers again
   * - 0x0014
     - ``PASS_SKIPS``
     - RO
     - 0
     - Passes skipped because the window would leave the ring
   * - 0x0018
     - ``PASS_CYCLES_LAST``
     - RO
     - 0
     - Cycles from dispatch to completion of the last pass
   * - 0x001C
     - ``PASS_CYCLES_MAX``
     - RW
     - 0
     - Longest pass since reset; any write clears it
   * - 0x0020
     - ``VECTORS``
     - RO
     - 0
     - Accepted vectors, low 32 bits of ``n``
   * - 0x0024
     - ``MESSAGES``
     - RO
     - 0
     - Messages queued
   * - 0x0028
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - Words in the message queue
   * - 0x002C
     - ``PASS_CONF``
     - RW
     - 0x20
     - [7:0] low-confidence fraction of a re-decoded bit, in 1/256 of the chip magnitude sum
   * - 0x1000 to 0x1FFF
     - partition registers
     - as below
     -
     - Partition q = ``haddr[11:10]``, register ``cfg_addr`` = ``haddr[9:2]``
   * - 0x2000 to 0x23FF
     - broadcast
     - WO
     -
     - A write goes to register ``haddr[9:2]`` of all four partitions. Reads return zero
   * - 0x4000 to 0x47FF
     - signature store
     - RO
     -
     - Word ``haddr[10:3]``, lower half at ``haddr[2]`` = 0. An access while a pass runs ends with ERROR. Writes end with ERROR

Bits outside the listed fields read as zero and ignore writes. ``STATUS`` bits are cleared by writing 1. When a write to clear meets a new event on the same bit in the same cycle, the bit stays set. Counters saturate at their maximum. A register write while traffic flows takes effect at one cycle boundary, so each vector, slot or message sees either the old or the new value of any register other than the partitions' ``CONF``.

Partition ports
---------------

Every signal pin lies on the partition's south edge at its east end. Every input is registered at the pin and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Clock, reset, test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - Scan chains
   * - ``smp_valid``, ``smp_data[63:0]``
     - in
     - 1, 64
     - Vector from the top's sample pipeline
   * - ``win_rd_req``, ``win_rd_bank[1:0]``, ``win_rd_row[8:0]``
     - in
     -
     - Window read request
   * - ``win_rd_data[63:0]``, ``win_rd_valid``
     - out
     -
     - Window read data
   * - ``win_wr_req``, ``win_wr_bank[1:0]``, ``win_wr_row[8:0]``, ``win_wr_data[63:0]``
     - in
     -
     - Window write request
   * - ``evt_valid``, ``evt_last``, ``evt_data[63:0]``
     - out
     -
     - Event stream
   * - ``evt_ready``
     - in
     - 1
     - Event stream ready
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - Configuration request
   * - ``cfg_rdata[31:0]``, ``cfg_ack``
     - out
     -
     - Configuration response

Sample ring and window port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Vector ``n`` is stored at ring address ``a = n mod 1536``, in bank ``n mod 3`` at row ``(n div 3) mod 512``. The partition counts ``n`` itself from its own ``smp_valid``. It writes a vector, and serves a window request, in its access cycle, which is cycle P+2 for a request or valid driven on its pins in cycle P.

If ``win_rd_req`` is high in cycle P, ``win_rd_valid`` is high in cycle P+5, with the word at (``win_rd_bank``, ``win_rd_row``) on ``win_rd_data``. Counted from the top's request register, with its launch and capture registers, the read returns in 7 cycles. A read and a write driven in the same cycle on different banks are both served. A read sees a write to the same address that was driven at least one cycle before it.

The following conflicts are errors. Each sets the partition's ``STATUS.window_conflict`` and is resolved as shown. The read keeps its latency in every case.

.. list-table::
   :header-rows: 1

   * - Sampled in one cycle
     - Outcome
   * - read and write to the same bank
     - The write is done. The read returns undefined data
   * - ``smp_valid`` and a read of bank ``n mod 3``
     - The vector is written. The read returns undefined data
   * - ``smp_valid`` and a write to bank ``n mod 3``
     - The vector is written. The window write is lost

A bank value of 3 is an error of the same kind, and the request is ignored (a read returns undefined data).

Event stream
~~~~~~~~~~~~

Events are packets of one or five words. A word is transferred at each edge with ``evt_valid`` and ``evt_ready`` high. ``evt_last`` marks the last word of a packet. Because ``evt_ready`` is registered at the pin, the partition offers a word for one cycle and then lowers ``evt_valid`` for at least one cycle. A word that was not taken is offered again unchanged, so a packet moves at most one word every two cycles. Packets of one partition are never interleaved.

.. list-table:: Event header (word 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 0 open, 1 overlapped, 2 finish
   * - 61:59
     - ``slot``
     - Slot number
   * - 58
     - ``under``
     - The slot was opened under a stronger reply
   * - 57
     - ``overlapped``
     - A stronger preamble has begun during this reply
   * - 56
     - ``long``
     - Bit 0 of the reply as the slot sliced it (112-bit reply); valid once five bits are sliced
   * - 55:54
     - ``beam``
     - Beam of the partition, 0 to 3
   * - 53:46
     - ``count``
     - Bits sliced when the header leaves
   * - 45:42
     - reserved
     - Zero
   * - 41:32
     - ``level``
     - Preamble level
   * - 31:16
     - reserved
     - Zero
   * - 15:0
     - ``start``
     - Vector index of the preamble's first sample, low 16 bits

An open event is the header alone. An overlapped or finish event adds four words: bits 0 to 63 (bit 0 in bit 63), bits 64 to 111 in bits 63:16, then the low-confidence flags in the same layout. The bits and flags are those sliced when the header leaves, and the rest read zero. A slot sends its open event when it slices its first bit, so a later merge cannot follow it. It sends an overlapped event when a stronger preamble begins on any beam of the partition, and a finish event after its last bit (bit 111 for a slot that slices 112 bits, see Slicing and confidence in the Biya-ADSB specification). Every slot's events leave in that order. A slot is free again once the hub has taken the last word of its finish event and its span has ended, whichever comes later. The span ends in the fifth vector after the one that slices the last bit (Preamble detection in the Biya-ADSB specification), so ``SLOT_BUSY`` holds the slot busy for at least four vectors after its last bit.

Configuration port
~~~~~~~~~~~~~~~~~~

The hub drives ``cfg_req`` high for one cycle with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. For ``cfg_req`` high in cycle P, ``cfg_ack`` is high for one cycle in cycle P+3, with ``cfg_rdata`` holding the register's value for a read and zero for a write. A write has taken effect by then. The preamble tests and noise-floor updates take ``CTRL``, ``THRESH``, ``RETRIG`` and ``NOISE`` once for each vector, so a write to one of them with ``cfg_req`` high in cycle P applies to every beam of the vectors whose ``smp_valid`` is high in cycle P or later, and to no beam of an earlier vector. A request driven before the previous one is acknowledged is ignored, except in the cycle of the acknowledge itself, where it is accepted.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``detect_enable``: open slots on preambles
   * - 0x01
     - ``THRESH``
     - RW
     - 0x24
     - [7:0] preamble threshold factor over the noise floor, 4.4 fixed point
   * - 0x02
     - ``RETRIG``
     - RW
     - 0x20
     - [7:0] retrigger margin over the active reply's level, 4.4 fixed point
   * - 0x03
     - ``CONF``
     - RW
     - 0x40
     - [7:0] low-confidence fraction of the level, in 1/256. Applies to each bit sliced after the write has taken effect, so a write during a reply gives its later bits the new threshold.
   * - 0x04
     - ``NOISE``
     - RW
     - 0x0806
     - [3:0] noise-floor shift k, [15:8] noise-floor minimum
   * - 0x05
     - ``STATUS``
     - RW1C
     - 0
     - Sticky: [0] ``spacing``: two valids less than 11 cycles apart, [1] ``window_conflict``, [2] ``slot_full``: a preamble found no free slot
   * - 0x06
     - ``SLOT_BUSY``
     - RO
     - 0
     - [SLOTS-1:0] busy slots
   * - 0x07
     - ``PREAMBLES``
     - RO
     - 0
     - Slots opened
   * - 0x08 to 0x0B
     - ``NOISE_FLOOR0`` to ``3``
     - RO
     - 0
     - [15:0] noise floor of beam 0 to 3, 12.4 fixed point
   * - 0x0C
     - ``VECTORS``
     - RO
     - 0
     - Vectors received, low 32 bits
   * - 0x0D
     - ``SLOT_COUNT``
     - RO
     - SLOTS
     - [3:0] number of reply slots

Other addresses, and bits outside the listed fields, read as zero and ignore writes.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the top and another in each partition. ``test_mode`` bypasses both. It resets the whole main domain, the four partitions and the crossing logic on the main side. The AHB slave reads its level through a two-stage synchronizer on ``hclk`` that ``rst_n`` does not clear, and ``test_mode`` bypasses that one too. ``ahb_hresetn`` resets the AHB interface flops directly and is timed as an AHB input. The main side reads a copy that is synchronized first on ``hclk`` and then, as a level, on ``clk`` (both bypassed by ``test_mode``), and clears its end of the handshake on a ``clk`` edge. The request fields have no reset, so they keep their values across both resets, and the response fields keep theirs across ``rst_n``. Each stays steady while the other side can still take it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What keeps running
   * - ``rst_n``
     - 60 ns (3 ``hclk`` periods)
     - Sample pipeline, partitions, scheduler, pass engine, message queue pointers, registers
     - The AHB slave, which answers ERROR for the main domain
   * - ``ahb_hresetn``
     - 60 ns (3 ``hclk`` periods, 7 ``clk`` periods)
     - The AHB slave and both ends of the request handshake
     - Samples, passes and messages

The minimum covers the two-stage synchronizer of the other clock and the handshake flags on both sides. The top registers keep their values across ``ahb_hresetn`` alone. SRAM contents are not cleared by a reset. A vector is accepted at the earliest in cycle P+3 when ``rst_n`` rises in cycle P. A message is never presented on ``msg_valid`` during reset. When both resets are asserted together, or overlap, each side releases on its own, and a transfer completes normally once its address phase is sampled after the ``ahb_hresetn`` release and after the second ``hclk`` edge that follows the ``rst_n`` release.
