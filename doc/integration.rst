Biya-ADSB integration notes
===========================

``biya_adsb`` is a hard block of 4,233.6 x 3,024 um in IHP SG13G2. It holds four hardened ``beam_quad`` partitions, two 256x64 SRAMs and its own logic, and it uses Metal1 to TopMetal2. The figures in these notes come from the top's fifteenth routed run and its two routed ECO rounds (runs/biya_adsb_route15.rst), the partition's run G (runs/beam_quad_route_g.rst), and the sign-off runs made on those databases. The partition is signed off on run G. The top is not signed off, and no hand-off set (``make handoff``) has been collected from the fifteenth run or from any later run.

Its ports, registers and message formats are given in the interface document (Biya-ADSB interface), and its function, clocking and floorplan in the specification (Biya-ADSB specification). These notes give what you need to place the block in the chip, feed it, time it and test it.

Each figure below names the run and database it was read on, and Known limitations lists the checks that were not run on the latest databases. The eighteenth run (runs/biya_adsb_route18.rst) builds the top again from synthesis with the scheduler's timing change and takes two routed ECO rounds. On it every sign-off check that was run passes, each with ``--only`` (timing and electrical in every mode and corner, DRC, LVS, power and IR in both workloads), and the four exit criteria are met (runs/exit_criteria18.rst), while flat timing misses hold at the fast corner by up to 0.154 ns on one partition port path. These notes move to its figures once a hand-off set is collected from it. The outline, the pins' edges and layers, the taps, clocks, resets and budgets are set by the floorplan scripts and the constraints, and they do not change from run to run.

Hand-off set
------------

``make handoff`` collects the set from the routed databases in build/ into build/handoff/biya_adsb and build/handoff/beam_quad. ``make handoff-beam_quad`` and ``make handoff-biya_adsb`` collect one level. The view sessions run on 4 threads (``HANDOFF_THREADS``).

.. list-table::
   :header-rows: 1

   * - File (build/handoff/LEVEL/)
     - Content
     - Made by
   * - ``LEVEL.gds``
     - Layout with every macro merged. For the top, the four ``beam_quad`` cells and the two SRAMs hold their full layout
     - The flow's finish stage (``6_final.gds``). ``scripts/check_gds_cells.py`` checks the number of placements and that each partition and SRAM holds active area, which an abstract never does
   * - ``LEVEL.v``
     - Netlist of the level, with the partitions as instances of ``beam_quad``
     - The flow's finish stage (``6_final.v``)
   * - ``LEVEL.lef``
     - Abstract: pins and blockages
     - ``write_abstract_lef`` in ``flow/common/write_views.tcl``. For the top, ``scripts/open_keepout_lef.py`` then opens the keep-out below TopMetal2
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Liberty timing view per corner
     - ``write_timing_model`` in ``flow/common/write_views.tcl`` (``make views-LEVEL``), one OpenROAD session a corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the level's own nets per corner
     - ``extract_parasitics`` in the same session as the corner's Liberty view
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, with every port budget at a register clock pin of the level
     - ``scripts/write_mode_sdc.tcl`` from the committed constraints/LEVEL_MODE.sdc
   * - ``LEVEL_chains.txt``
     - Scan chain definitions for the tester
     - ``scripts/chain_definitions.py`` from the chains that ``scripts/write_chains.tcl`` traces in the routed database
   * - ``ir/LEVEL_func_VDD.log`` and the VSS, shift counterparts
     - Static IR reports of both workloads, one a rail
     - The sign-off command's IR check (build/signoff/LEVEL-func and LEVEL-shift)
   * - ``ir/LEVEL_func.png``, ``ir/LEVEL_shift.png``
     - Drop maps, VDD left and VSS right
     - ``scripts/drop_map.py`` from the IR check's voltage files

``IR_func_LEVEL`` and ``IR_shift_LEVEL`` name other sign-off folders for the IR reports and drop maps. On the fifteenth run the top's power and IR checks wrote build/signoff/biya_adsb-func-t15 and build/signoff/biya_adsb-shiftpw-t15, on the routed database before the ECO rounds. A set collected from an ECO round's database would therefore carry IR reports of the database before it.

Outline and pins
----------------

The block is a rectangle of 4,233.6 x 3,024 um with its origin at the south-west corner. Its core is 98.88 to 4,134.72 um in x and 60.48 to 2,963.52 um in y. Every signal pin is 0.2 x 0.72 um on the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position on the ninth run (um)
   * - ``smp0_*`` to ``smp3_*`` (260)
     - west
     - Metal3
     - y 1,392.7 to 1,632.1, beside the band between the partition rows
   * - ``msg_valid``, ``msg_data[63:0]``, ``msg_ready``
     - east
     - Metal3
     - y 1,185.2 to 1,239.8, above the keep-out
   * - ``clk``, ``tclk_top``, ``tclk_q0`` to ``tclk_q3``
     - north
     - Metal2
     - x 1,465.0 to 1,470.7, at the channel between ``u_quad0`` and ``u_quad1``
   * - ``ahb_*`` (99, ``ahb_hresetn`` among them), ``hclk``, ``rst_n``
     - north
     - Metal2
     - x 3,398.4 to 3,554.9, over the east region
   * - ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``, ``test_mode``
     - north
     - Metal2
     - x 3,483.8 to 3,573.1, among the AHB pins
   * - ``VDD``, ``VSS``
     - taps
     - TopMetal2
     - six a rail, below

flow/biya_adsb/pins.tcl sets each group's edge and centre, the flow's pin layers set its layer, and neither has changed since the ninth run. The pin placer sets each pin within its group, and the fifteenth run keeps the eleventh run's placement, so a pin's position on that run can differ from the table. The hand-off abstract gives every position exactly.

The abstract blocks Metal1 to TopMetal2 over the whole outline, apart from the keep-out. Your chip must not route over the block outside the keep-out.

Keep-out
--------

The south-east corner of the block is kept free for the chip's process and temperature monitor. The box is x 3,200.64 to 4,233.6 um and y 0 to 1,032.96 um (1.07 mm2, a twelfth of the block), as the keep-out obstruction of the routed database gives it. The block places no cell in it and draws no shape below TopMetal2 there. ``make keepout``, which fails on any such shape or cell in the box, passes on the fifteenth run's routed database before its ECO rounds. The block keeps TopMetal2 over the box for itself, although its grid stops 2 um short of the box on every layer and no signal is routed on TopMetal2.

You can place the monitor in the box and route to it on Metal1 to TopMetal1. The hand-off abstract leaves those layers open over the box and blocks TopMetal2. The box touches the block's south and east edges, so your wires reach it from outside without crossing the block. No pin of the block lies in the box.

Power
-----

Each rail enters the block at six TopMetal2 taps on the core ring, three on the north edge and three on the south edge. Each tap sits where one of the top's TopMetal1 supply columns meets the ring.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD (x0, y0, x1, y1 in um)
     - VSS (x0, y0, x1, y1 in um)
     - Size (um)
   * - north, west corner
     - 66.88, 2,967.52, 94.88, 2,991.52
     - 34.88, 2,995.52, 62.88, 3,019.52
     - 28 x 24
   * - north, channel line
     - 1,451.18, 2,967.52, 1,465.84, 2,991.52
     - 1,469.84, 2,995.52, 1,484.5, 3,019.52
     - 14.66 x 24
   * - north, east region
     - 3,637.68, 2,967.52, 3,665.68, 2,991.52
     - 3,669.68, 2,995.52, 3,697.68, 3,019.52
     - 28 x 24
   * - south, west corner
     - 66.88, 32.48, 94.88, 56.48
     - 34.88, 4.48, 62.88, 28.48
     - 28 x 24
   * - south, channel line
     - 1,451.18, 32.48, 1,465.84, 56.48
     - 1,469.84, 4.48, 1,484.5, 28.48
     - 14.66 x 24
   * - south, beside the keep-out
     - 2,840.3, 32.48, 2,868.3, 56.48
     - 2,872.3, 4.48, 2,900.3, 28.48
     - 28 x 24

The block's budget is a static drop within 2% per rail at 1.25 times the power of its functional peak and shift workloads, measured from the taps as ideal sources. By the specification's shares it may use 1.6% at its own power, 1.1% in the top's grid and 0.5% in a partition's. Whatever your grid drops up to the taps adds to it.

Sign-off takes the power at the typical corner and feeds each level's drop from its own supply pins (the partition's TopMetal1 pins, the top's taps). The top's runs count each partition at the power of the partition's own sign-off run of the same workload.

.. list-table::
   :header-rows: 1

   * - Level and workload
     - Power
     - Worst drop, VSS and VDD
     - Share
     - Run
   * - top, functional
     - 153.7 mW
     - 0.473%, 0.324%
     - 1.1%
     - fifteenth run before its ECO rounds
   * - top, shift
     - 55.80 mW
     - 0.168%, 0.122%
     - 1.1%
     - fifteenth run before its ECO rounds
   * - partition, functional
     - 29.10 mW
     - 0.071%, 0.060%
     - 0.5%
     - run G
   * - partition, shift
     - 8.39 mW
     - 0.015%, 0.013%
     - 0.5%
     - run G

The top's functional drop is worst at the hub's clock delay buffers in the middle of the band. ``make exit-criteria``, which adds the two levels and scales them to 1.25 times the power, was not run on the fifteenth run. On the eleventh run with run G (runs/exit_criteria.rst), whose top read 0.472% and 0.168% on VSS, it gives 0.679% for the functional workload and 0.228% for shift. Your grid can therefore drop about 1.3% up to the taps at 1.25 times the block's power before the cells see 2%.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Waveform (rise, fall in ns)
     - Uncertainty (setup, hold in ns)
   * - ``clk``
     - ``clk``
     - func
     - 8.695 ns (115 MHz)
     - 0, 4.3475
     - 0.261, 0.05
   * - ``hclk``
     - ``hclk``
     - func, asynchronous to ``clk``
     - 20 ns (50 MHz)
     - 0, 10
     - 0.6, 0.05
   * - ``tclk_top``, ``tclk_q0`` to ``tclk_q3``
     - same names
     - capture
     - 40 ns (25 MHz)
     - 0, 20 for all five
     - 1.2, 0.05
   * - ``tclk_top``
     - ``tclk_top``
     - shift
     - 40 ns
     - 0, 20
     - 1.2, 0.05
   * - ``tclk_q0``, ``tclk_q1``, ``tclk_q2``, ``tclk_q3``
     - same names
     - shift
     - 40 ns
     - 8, 28 and 16, 36 and 24, 44 and 32, 52
     - 1.2, 0.05

``test_mode`` selects the mode. With it low the block runs on ``clk`` and ``hclk``. With it high every register of the top, ``hclk`` registers included, takes ``tclk_top``, each partition takes its own ``tclk_q<q>``, and the reset synchronizers are bypassed. ``test_mode`` is static in every mode, and ``scan_en`` is held high in shift and low in functional operation.

Each partition's clock pin is fed through a chain of clock buffers after the partition's clock multiplexer (flow/biya_adsb/quad_clock_delay.tcl), so that the partition's registers take the edge at about the top's mean register arrival. The chain delays the functional and the test clock of a partition alike, so the test clocks keep their offsets.

In shift the five test clocks rise 8 ns apart, ``tclk_top`` first, so that the tester's supply sees the flops switch in five groups. Between the last shift edge and the capture pulse the tester leaves one 40 ns cycle with no clock pulse, and ``scan_en`` falls in that cycle. Every domain then has at least 48 ns from its last shift edge to the capture edge, and the capture pulse is aligned on all five clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - Assertion and release
   * - ``rst_n``
     - low
     - 60 ns
     - Asserted asynchronously, released through a two-stage synchronizer in the top and one in each partition. Resets the main domain and the partitions
   * - ``ahb_hresetn``
     - low
     - 60 ns
     - Released on an ``hclk`` edge and timed like the other AHB inputs. Resets the AHB slave directly and the main side through two synchronizers. ``ahb_hreadyout`` stays low for four ``hclk`` edges after the release

Either reset can be asserted alone, and the other domain keeps running. The interface document gives what each clears.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of the named clock. In the hand-off SDC that arrival is a register clock pin of the block (``-reference_pin``), which your timing session must read with the block's netlist and SPEF, or use the Liberty view, whose arcs already hold the block's own latency. The block was timed with an ``sg13g2_buf_4`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min in ns)
     - Output delay (max, min in ns)
   * - ``smp<q>_valid``, ``smp<q>_data``
     - ``clk``
     - 3.9, 0.5
     -
   * - ``msg_ready``; ``msg_valid``, ``msg_data``
     - ``clk``
     - 3.5, 0.5
     - 3.5, 0.0
   * - AHB inputs, ``ahb_hresetn`` among them; AHB outputs
     - ``hclk``
     - 10.0, 1.0
     - 10.0, 0.0
   * - ``scan_in[8q+7:8q]``
     - ``tclk_q<q>``
     - 20.0, 0.0 (capture and shift)
     -
   * - ``scan_out[31:0]``
     - ``tclk_top``
     -
     - 20.0, 0.0 (capture and shift)
   * - ``scan_en``
     - ``tclk_top``
     - 20.0, 0.0 (capture)
     -
   * - ``rst_n``
     - none
     - at most 8.695 ns to every reset pin, no hold check
     -

In the test modes the functional ports are held steady by the tester, so their paths are bounded to 8.695 ns and have no hold check. In the functional mode the same holds for ``scan_in`` and ``scan_out``. In shift the same bound, again without a hold check, covers the partitions' 784 functional input pins (constraints/biya_adsb_shift.sdc), because each of them is registered straight into a partition scan flop that takes its scan input while ``scan_en`` is high.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - View
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - ``_slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times the extraction rules
   * - ``_typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted
   * - ``_fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times the extraction rules

Each Liberty view is written from the routed database in an OpenROAD session that loaded its corner alone, because with several corners loaded the fast view takes the slow corner's clock-to-output. The session extracts the parasitics afresh, scales them as above, propagates the clocks and clears the source latency. It reads the flow's own SDC of the routed database with every ``set_driving_cell`` removed, because the view would otherwise count the clock port's driving cell into every arc. That SDC holds the clocks of every mode at once (``clk``, ``hclk``, the five test clocks in capture's aligned waveform, and again in shift's staggered waveform), so the views carry arcs to each clock port. That SDC sets derates of 0.95 early and 1.05 late on cell and net delays, but ``write_timing_model`` does not apply them: the partition's fast view written once with them and once without is identical. The arcs therefore hold nominal delays of their corner, and you must derate the block's arcs as you derate any cell (sign-off applies 5% early and late).

The top's views read the partition through the partition's own views of the same corner. The partition's views are made the same way from its own database.

Note that the scan inputs' hold depends on where the tester's edge is counted from. The budget of ``scan_in[8q+7:8q]`` counts from the mean arrival of ``tclk_q<q>`` at its registers, and those registers lie inside partition q. Where the top reads the partition as its Liberty view, the shift and capture SDCs count the budget from the arrival of ``tclk_q<q>`` at the partition's ``clk`` pin, which is earlier than the registers' mean by the partition's own insertion (2.114 to 2.355 ns on its run G), and add 2.4 ns to the setup budget for the same reason. Flat timing sees the partition's registers and counts from their mean arrival. Until the fourteenth run the SDCs counted from the clock port with no latency, because sign-off's helper finds no register of that clock in the top, and hold repair then put about 2.9 ns (fast corner) of delay cells on every scan input. The tester must therefore hold ``scan_in[8q+7:8q]`` after the edge of ``tclk_q<q>`` at the pins for at least the latency of the test clock line to partition q's clock pin. The hold arc of ``scan_in`` against ``tclk_q<q>`` in the top's own timing views gives the bound that the routed top needs.

Scan
----

The block has 32 chains. Chain ``i`` runs from ``scan_in[i]`` through chain ``i mod 8`` of partition ``i div 8`` on ``tclk_q<i div 8>``, through that chain's lockup latch, and then through a segment of the top's own flops on ``tclk_top`` to ``scan_out[i]``. Every flop is an ``sg13g2_sdfrbpq_1`` with reset, and the lockup latches are ``sg13g2_dllrq_1``.

To test the block:

1. Hold ``test_mode`` high and ``rst_n`` high, and keep the functional inputs steady.
2. Raise ``scan_en`` and shift for as many cycles as the longest chain needs (``shift_cycles`` in the chain definitions), with the five test clocks staggered as in the clocks table. Drive ``scan_in[8q+7:8q]`` against ``tclk_q<q>`` and strobe every ``scan_out`` 4 ns before ``tclk_top`` rises (36 ns into the cycle). Shorter chains take their first bits as padding.
3. Leave one 40 ns cycle without a clock pulse, and lower ``scan_en`` in it.
4. Give one capture pulse on all five clocks at once.
5. Raise ``scan_en`` and shift out the captured state while the next pattern goes in.

A lockup latch is open while its clock is low. The latches of partitions 0 and 1 open at 28 ns and 36 ns, before ``tclk_top`` rises at 40 ns, and pass their bit within the cycle. Those of partitions 2 and 3 open at 44 ns and 52 ns, after that edge, so each holds its bit for a whole cycle and adds a cycle to its chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition clock
     - Lockup latch adds
     - Shift cycles
   * - 0 to 15
     - ``tclk_q0``, ``tclk_q1``
     - 0
     - the chain's flops
   * - 16 to 31
     - ``tclk_q2``, ``tclk_q3``
     - 1 cycle
     - the chain's flops and 1

On the fifteenth run the 32 chains hold 831 to 833 flops each (1.001 of the mean). The chain definitions give each chain's length and cycles, so you do not need to work them out.

``LEVEL_chains.txt`` is a plain text file of keyword lines. Its header gives the design, the database it was traced in, the period, each clock's rise and fall, the ``scan_out`` strobe, the values of ``test_mode`` and ``scan_en``, the shift cycles of a load and the dead cycle. Each chain then has a block from ``chain N`` to ``end chain N`` with its ``scan_in`` and ``scan_out`` ports and their clocks, its flop count (``length``), its shift cycles, the padding cycles it takes in a load of the longest chain, each clock segment with its cells, each lockup latch with the cycle it adds, and one ``cell`` line a flop in chain order with its unload cycle (1 is the first bit that leaves ``scan_out``). A lockup latch that adds a cycle has a ``cell`` line too, and the tester must mask its bit.

``make scan-sim-biya_adsb`` shifts, captures and unloads every chain of the final netlist in a Verilator simulation with the five staggered clocks and the dead cycle, and ``make check-chains-biya_adsb`` checks the chain rules. Both pass on the fifteenth run's routed database before its ECO rounds, and neither was run on the ECO's databases.

Shift hold at the fast corner across every stagger boundary and partition port is the first exit criterion. ``make exit-criteria`` last judged it on the eleventh run with run G (runs/exit_criteria.rst) and found it missed by 0.040 ns on ``scan_in[30]`` into partition 3. On the fifteenth run after its second ECO round sign-off reads hold met in every mode and corner, +0.043 ns at worst at the fast corner, but the exit criteria were not judged on that database.

Known limitations
-----------------

Every miss that sign-off or the project's own checks report stands in signoff/pending, and every open finding of the design review in doc/design_review.rst. Their current figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top slack (``biya_adsb:slack``)
     - func setup -0.101 ns at the slow corner on 1 endpoint, the combiner's product stage before the combiner's timing change on the RTL (``weight_i_held[8]`` to ``product_real[18]`` in ``u_hub/u_combiner/g_unit[1].u_multiplier``). Hold is met in every mode and corner (+0.043 ns at the fast corner), and shift setup reads +0.325 ns. Before the ECO rounds sign-off read func setup -0.312 ns on 10 endpoints and hold -0.078 ns (func) and -0.114 ns (capture and shift) at the fast corner, the figures that the pending row still gives. A third round with later register clocks, not in the flow, read -0.099 ns and was not kept, because the multiplier's last ``sg13g2_xor2_1`` drives 109 fF with 1.41 ns of slew, has no stronger size, and the top's ECO inserts no buffers in setup repair
     - fifteenth run after its second ECO round
   * - Top electrical limits (``biya_adsb:electrical``)
     - no pin over the slew, capacitance or fanout limit at any corner, so sign-off reports that the pending row no longer matches a miss. Before the ECO rounds one pin (``u_hub/u_lane3.estimate_acc[13]``) read 376 fF against 300 fF at the slow corner
     - fifteenth run after its ECO rounds
   * - Top exceptions before layout (``early/biya_adsb:exceptions:paths``)
     - ``scan_out``'s exceptions match no path in the synthesized netlist, because ``scan_out`` is tied low until the top's segments are stitched after global placement. The exceptions check passes on the routed top
     - synthesized netlist, fifteenth run
   * - Partition clock tree (``clock_tree_beam_quad``)
     - skew 0.732 ns against 0.435 ns and insertion delay 1.917 to 2.649 ns against 2.17 ns, from the gate of ``scan_lockup_6`` to the clock pin of ``u_ring_bank2``. The tree changed after run H meets both goals at the tree stage on run H's placement, by 0.016 ns of skew (runs/beam_quad_clock_tree.rst), and has not been routed
     - run H
   * - Top clock tree (``clock_tree_biya_adsb``)
     - ``clk`` skew 2.352 ns against 0.435 ns, insertion delay 2.048 to 4.401 ns against 2.17 ns. The earliest sinks are the partitions' clock pins, whose registers lie about 1.9 ns further in, and the latest are the hub's lane registers. ``hclk`` meets both goals (0.267 ns, 1.316 ns)
     - fifteenth run before its ECO rounds
   * - Flat timing (``flat_timing``)
     - func setup -2.604 ns from ``scan_in[16]`` through eleven hold delay cells into partition 2, hold -0.087 ns at the fast corner in every mode, shift setup -0.183 ns on the segment head behind partition 1 (runs/biya_adsb_route12.rst). The pending row still names -0.418 ns, read before the shift bound on the partitions' inputs took its present form. Flat timing was not run on the fifteenth run
     - eleventh run before its ECO, with run G
   * - Weaker replies under a stronger one (review finding R1)
     - not found, in the model or the RTL, because the noise floor follows the stronger reply. ``make model`` decodes 123 of 168 required replies over the 19 test cases
     - model at commit ea34e2b, bench run ``under``
   * - Leak of the weaker reply into the stronger reply's estimate (review finding S2)
     - pair 2 of bench run ``collide`` leaves the weaker reply with 4 wrong bits (3 of them high-confidence), the same in the model and the RTL. A joint estimate needs at least 3,060 reads a pass against the 3,000-cycle limit and was not built
     - model and RTL (runs/biya_adsb_s2_leak.rst)
   * - Carrier offsets (review finding S3)
     - the specified method covers offsets up to 50 kHz, where 9 dB of the stronger reply is removed. Bench run ``offsets`` removes 4 dB at 100 kHz and 1 dB at 250 kHz, and the weaker replies of those collisions are not decoded
     - bench run ``offsets`` on the RTL (runs/biya_adsb_s3_offset.rst)

The hand-off itself has these weaknesses:

- Sign-off on the top ran as ``--only`` subsets. The benches, gatesim, equivalence, the RTL comparison and the goals were not run on the routed top, and no run without ``--only`` was made.
- Power, IR, LVS, DRC and the project's own checks (chain rules, shift simulation, keep-out, hold-buffer area, clock tree) ran on the fifteenth run's routed database before its ECO rounds. The databases of the ECO rounds have only the layout and timing checks.
- Sign-off and flat timing count the ``scan_in`` budget from different clock arrivals, the partition's clock pin and its registers' mean, which differ by the partition's own insertion (see Timing views).
- The mode SDC files name a register clock pin as each budget's reference. They fit the block's own netlist, and a Liberty-only session must take the budgets from the table above instead.
