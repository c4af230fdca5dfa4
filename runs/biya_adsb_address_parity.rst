Address parity in the scheduler
===============================

Cause
-----

The scheduler passed a reply only when the remainder over all its bits was zero. That holds for formats 11 (with interrogator code 0), 17 and 18, whose last 24 bits are plain parity. Formats 0, 4, 5, 16, 20 and 21 overlay the parity with the sender's address, so a correct reply of format 4 from address 4840D6 leaves the remainder 4840D6. It failed, the repair search then looked among its low-confidence bits for a remainder of zero, and as the stronger reply A of a collision it never got a pass, because dispatch needs A with good parity. Format 11 replies to an interrogator with a non-zero code failed in the same way.

Fix
---

The rule is in the specification (Scheduler, Address table) and in the model (``model/scheduler.py``). The remainder passes by the downlink format as received: zero for most formats, 0 to 127 for format 11, and zero or an address of the table for the address formats. The repair search keeps its order and timing and tests each candidate remainder against the same rule. The table holds the 32 addresses most recently confirmed by messages of formats 11, 17 and 18 queued with good parity, and it moves a confirmed address to the front. An address-format remainder that is not zero is first looked up in the table, in 2 cycles. Word 0 of the message gives the rule that took it in ``parity_source`` (bits 11:10).

In the RTL, ``address_table`` is a new unit inside the scheduler. It compares one value with all 32 entries, either the repair search's candidate remainder or, in the cycle of ``msg_push``, the confirmed address. ``parity_repair`` forms that candidate remainder (the key) and accepts it by the format's rule, and it has a lookup phase ahead of the search. The scheduler takes the format from the first byte of the check and confirms the address from the message bits. A candidate still takes 2 cycles. A reply that is not of an address format takes the same steps as before unless the new rule for format 11 passes it without a search.

The generator's failing replies had their last parity bit turned, which format 11 now accepts as interrogator code 1. They now turn the eighth-last bit, so cases ``full_slots``, ``full_table``, ``two_passes`` and ``skipped`` were written again with the same intent and counts (``full_slots`` and ``two_passes`` change their ``.mdl`` files). No other case's messages or counts change, and the workload still runs 45 passes and skips 18.

Tests
-----

Case ``address`` (bench run ``lead``) sends formats 17, 11 (with interrogator code 15 hex) and 18 to confirm three addresses, then formats 4 and 20 from them, clean and with one and with two wrong low-confidence bits, format 4 and format 5 from an address that nothing confirms, format 11 with a code and a wrong bit, and a collision of a format 17 B under a stronger format 4 A as in ``lead``. Case ``address_age`` (bench run ``under``) confirms 33 addresses with passes off, and then sends format 4 from the first two. The one confirmed first has left the table and fails, and the other passes.

Run on the frozen RTL, the first version of case ``address`` (13 messages) failed the ``lead`` run:

::

   ERROR at 1311126.4 ns: address: model message 11 not received: time 4650 beam 5 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 504 words 0000122a500409f8 2710382fe2248100 0000000000000000
   ERROR at 1311126.4 ns: address: model message 12 not received: time 4350 beam 5 long 1 resolved 1 under 0 overlapped 1 parity_ok 1 level 189 words 000010fe502740bd 8e06a1e55be7b29c 3f7bed7c304d0000
   [1311126.4 ns] address: 13 messages received, 4 of 13 model messages matched, 9 unexpected, 0 out of order
   [1311126.4 ns] address: 3 of 13 sent replies delivered
   BENCH FAIL: 18 errors in run lead

The final cases on the frozen RTL (``signoff run signoff/biya_adsb.toml --only design,bench`` in a worktree of the frozen commit with this bench and these cases) failed runs ``lead`` and ``under`` and passed the other ten:

::

   [1339805.8 ns] address: 14 messages received, 4 of 14 model messages matched, 10 unexpected, 0 out of order
   BENCH FAIL: 20 errors in run lead
   ERROR at 1213565.9 ns: address_age: model message 33 not received: time 4850 beam 5 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 336 words 000012f250040950 265afebbafd67e00 0000000000000000
   [1213565.9 ns] address_age: 35 messages received, 34 of 35 model messages matched, 1 unexpected, 0 out of order
   BENCH FAIL: 2 errors in run under

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - Required replies of ``address`` that the model delivers
     - 2 of 12
     - 12 of 12
     - the reference model at the frozen commit and at this one, on the same vectors
   * - Required replies of ``address_age`` that the model delivers, and format 4 replies that pass
     - 33 of 33, none
     - 33 of 33, one (from the second address)
     - the same
   * - Model messages of ``address`` that the RTL matches
     - 4 of 14 (4 of 13 in the first version of the case)
     - 14 of 14
     - bench run ``lead``
   * - Model messages of ``address_age`` that the RTL matches
     - 34 of 35
     - 35 of 35
     - bench run ``under``
   * - Simulated time of runs ``lead`` and ``under``
     - 0.739 and 0.651 ms
     - 1.340 and 1.214 ms
     - Verilator's report in the sign-off bench logs
   * - Top's own cells after synthesis
     - 44,065
     - 47,910 (scheduler 12,092 to 15,948)
     - ``make synth-biya_adsb``
   * - Worst setup slack into the repair search and the table
     - 4.676 ns
     - 3.870 ns
     - OpenSTA, synthesized netlist
   * - Workload ``FIGURE pass_cycles`` and ``sample_interval``
     - 2023 and 11
     - 2023 and 11
     - bench run ``workload``, 45 passes and 18 skips

Size and timing
---------------

The cells are those of the flow's synthesis (``make synth-biya_adsb``, partition views from the CI build), counted in ``synth_stat.txt`` without the two SRAMs and four partitions. The table sizes 16 and 64 were synthesized from a copy of this RTL with only ``ENTRIES`` changed.

.. list-table::
   :header-rows: 1

   * - Entries
     - Top's own cells
     - Scheduler
     - Worst slack of the new paths
   * - none (frozen RTL)
     - 44,065
     - 12,092
     - 4.676 ns (repair search alone)
   * - 16
     - 46,227
     - 14,339
     - 3.836 ns
   * - 32
     - 47,910
     - 15,948
     - 3.870 ns
   * - 64
     - 51,009
     - 19,091
     - 2.525 ns

Timing is from OpenSTA on ``1_2_yosys.v`` with the slow Liberty views of the cells, the SRAMs and the partition, the functional SDC (8.695 ns, 0.261 ns setup uncertainty, late derate 1.05), ideal clocks and no wires. The unbuffered reset tree from ``u_rst_main`` and the clock gates' scan enable pins are left out. With 32 entries the worst path runs from the repair search's shift register through the syndrome, the key, the compare with every entry and the accept decision into ``u_repair.source``:

::

   Startpoint: u_sched/u_repair.base_shift[0]$_DFF_PN0_
   Endpoint: u_sched/u_repair.source[1]$_DFFE_PN0P_
               4.344   data arrival time
               3.870   slack (MET)

The path from the confirmed address through the compare into the entries' clock gates reaches 4.305 ns (3.914 ns of slack). The path from an entry into the search arrives at 2.365 ns. At 64 entries the compare's fan-out pushes the clock gates' enable to 5.693 ns (2.525 ns of slack), below the 3 ns that new logic must keep, and the top's count passes its 50,000-cell estimate, so the table has 32 entries.

Sign-off
--------

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants`` on this RTL passed the bench (all 12 runs, 21 of 21 items), coverage (99.29% of lines, 98.24% of branches) with no line or branch of ``address_table`` or ``parity_repair`` left uncovered, and mutants (27 of 30, and 18 of 20 in control logic). The draw put one mutant in the table (its compare stuck at 1), which run ``under`` caught, and one in the repair search, which run ``errors`` caught. The five survivors are those listed in the README before this change, and the two in the scheduler moved from lines 957 and 1118 to lines 1026 and 1187 with the added code. Its first run on the RTL before the last two test additions listed two branches untaken (a format 11 repair that leaves a code, and a lookup miss with no search), and the ``address`` case gained a reply for each. The partition's bench (``signoff/beam_quad.toml``, lock, design and bench) passed with the final cases too. The 12 runs took 32.4 s of CPU on a loaded machine, against 23.9 s before the change on a quiet one. At the bench's usual 400 us of simulated time a second, the two new cases add about 2.9 s.

Not checked
-----------

The flow was not taken past synthesis, so placement, the wires, scan insertion and the gate-level runs are not known for the new logic. The hub's placed paths lost up to 3.7 ns to wires, and the new worst path has 3.870 ns without them, so it may come close to the period once placed. The 32-entry table takes 3,845 of the 5,935 cells between the frozen count and the 50,000 estimate, which leaves 2,090 for the other open changes. ABC's spread of about 100 cells between runs shows in the 16-entry slack, which reads lower than the 32-entry one.

The partition's coverage and mutants were not run again, since its RTL is unchanged and its bench only gained cases. Entries do not age with time, which the specification states, and a sky with more than 32 aircraft confirmed between an aircraft's squitter and its address-parity reply loses that reply. Format 18 replies confirm their AA field whatever their CF field says, so a non-ICAO address of format 18 can enter the table. A remainder of zero still passes for an address format, as it did before, although no aircraft has address 000000.
