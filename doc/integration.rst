Biya-ADSB integration notes
===========================

``biya_adsb`` is a hard block of 4,233.6 x 3,024 um in IHP SG13G2. It holds four hardened ``beam_quad`` partitions, two 256x64 SRAMs and its own logic, and it uses Metal1 to TopMetal2. Its ports, registers and message formats are given in the interface document (Biya-ADSB interface), and its function, clocking and floorplan in the specification (Biya-ADSB specification). These notes tell you what you need to place the block in the chip, feed it, time it and test it.

The figures below come from the ninth routed run of the top (runs/biya_adsb_route9.rst) and run F of the partition (runs/beam_quad_route_f.rst), and from the sign-off runs on those databases. The partition is signed off on run F, and the top is not signed off on the ninth run. The final run will give new figures, and every figure marked "ninth run" or "run F" will change with it. The eleventh run (runs/biya_adsb_route11.rst), built on the partition's run G, is the latest routed top, but no hand-off set was collected from it. Two of its changes reach you: in shift mode the partitions' functional inputs are bounded by one main clock period without a hold check (constraints/biya_adsb_shift.sdc), and each partition's clock pin sits behind 2 to 4 clock buffers that bring its registers level with the top's. The outline, the pins' edges and layers, the taps, clocks, resets and budgets are set by the floorplan scripts and the constraints and will not change. The pin positions in the table are those of the ninth run, and the final run's abstract gives them exactly.

Hand-off set
------------

``make handoff`` collects the set from the routed databases in build/ into build/handoff/biya_adsb and build/handoff/beam_quad. ``make handoff-beam_quad`` and ``make handoff-biya_adsb`` collect one level. On the ninth run and run F ``make handoff`` took 306 s, the partition's target 81 s and the top's 237 s, with 4 threads for the view sessions.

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

On the ninth run the functional IR reports of the top come from the second sign-off run on that database (``-D variant=func --only lock,design,lvs,power,ir,levels,goals``), because the first one ran before the partition's sign-off runs were in place. ``make handoff IR_func_biya_adsb=build/signoff/biya_adsb-func-b`` names that folder.

Outline and pins
----------------

The block is a rectangle of 4,233.6 x 3,024 um with its origin at the south-west corner. Its core is 98.88 to 4,134.72 um in x and 60.48 to 2,963.52 um in y. Every signal pin is 0.2 x 0.72 um on the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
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

The abstract blocks Metal1 to TopMetal2 over the whole outline, apart from the keep-out. Your chip must not route over the block outside the keep-out.

Keep-out
--------

The south-east corner of the block is kept free for the chip's process and temperature monitor. The box is x 3,200.64 to 4,233.6 um and y 0 to 1,032.96 um (1.07 mm2, a twelfth of the block), as the keep-out obstruction of the routed database gives it. The block places no cell in it and draws no shape below TopMetal2 there (``make keepout`` on the ninth run: no shape and no cell in the box). The block keeps TopMetal2 over the box for itself, although the ninth run draws nothing there either.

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

The block keeps its static drop within 2% per rail at 1.25 times the power of its functional peak and shift workloads, measured from the taps as ideal sources. By the specification's shares it may use 1.6% at its own power, 1.1% in the top's grid and 0.5% in a partition's. That is what the block guarantees, and whatever your grid drops up to the taps adds to it.

On the ninth run and run F the block used much less (runs/exit_criteria.rst). The functional workload dropped 0.271% on VSS at the top and 0.044% in a partition, 0.394% together at 1.25 times the power. The top's functional sign-off run counted each partition at 8.44 mW, its shift figure, where the partition's own functional run measured 30.16 mW. With that figure the top draws about 160 mW and drops about 0.59%, an estimate and not a run, or about 0.79% together with the partition at 1.25 times the power. On those runs your grid could therefore add about 1.2% at the taps at 1.25 times the block's power before the cells saw 2%. The final run will give new figures.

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

In the test modes the functional ports are held steady by the tester, so their paths are bounded to 8.695 ns and have no hold check. In the functional mode the same holds for ``scan_in`` and ``scan_out``.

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

Each Liberty view was written from the routed database in an OpenROAD session that loaded its corner alone, because with several corners loaded the fast view takes the slow corner's clock-to-output. The session extracts the parasitics afresh, scales them as above, propagates the clocks and clears the source latency. It reads the flow's own SDC of the routed database with every ``set_driving_cell`` removed, because the view would otherwise count the clock port's driving cell into every arc. That SDC holds the clocks of every mode at once (``clk``, ``hclk``, the five test clocks in capture's aligned waveform, and again in shift's staggered waveform), so the views carry arcs to each clock port. That SDC sets derates of 0.95 early and 1.05 late on cell and net delays, but ``write_timing_model`` does not apply them: the partition's fast view written once with them and once without is identical. The arcs therefore hold nominal delays of their corner, and you must derate the block's arcs as you derate any cell (sign-off applies 5% early and late).

The top's views read the partition through the partition's own views of the same corner. The partition's views are made the same way from its own database.

Note that the scan inputs' hold depends on where the tester's edge is counted from. The budget of ``scan_in[8q+7:8q]`` counts from the mean arrival of ``tclk_q<q>`` at its registers, and those registers lie inside partition q. Where the top reads the partition as its Liberty view, the shift and capture SDCs count the budget from the arrival of ``tclk_q<q>`` at the partition's ``clk`` pin, which is earlier than the registers' mean by the partition's own insertion (2.114 to 2.355 ns on its run G), and add 2.4 ns to the setup budget for the same reason. Flat timing sees the partition's registers and counts from their mean arrival. Until the fourteenth run the SDCs counted from the clock port with no latency, because sign-off's helper finds no register of that clock in the top, and hold repair then put about 2.9 ns (fast corner) of delay cells on every scan input. For the tester this means: hold ``scan_in[8q+7:8q]`` after the edge of ``tclk_q<q>`` at the pins for at least the latency of the test clock line to partition q's clock pin; the hold arc of ``scan_in`` against ``tclk_q<q>`` in the top's own timing views gives the bound that the routed top needs.

Scan
----

The block has 32 chains. Chain ``i`` runs from ``scan_in[i]`` through chain ``i mod 8`` of partition ``i div 8`` on ``tclk_q<i div 8>``, through that chain's lockup latch, and then through a segment of the top's own flops on ``tclk_top`` to ``scan_out[i]``. Every flop is an ``sg13g2_sdfrbpq_1`` with reset, and the lockup latches are ``sg13g2_dllrq_1``.

To test the block:

1. Hold ``test_mode`` high and ``rst_n`` high, and keep the functional inputs steady.
2. Raise ``scan_en`` and shift for as many cycles as the longest chain needs (808 on the ninth run), with the five test clocks staggered as in the clocks table. Drive ``scan_in[8q+7:8q]`` against ``tclk_q<q>`` and strobe every ``scan_out`` 4 ns before ``tclk_top`` rises (36 ns into the cycle). Shorter chains take their first bits as padding.
3. Leave one 40 ns cycle without a clock pulse, and lower ``scan_en`` in it.
4. Give one capture pulse on all five clocks at once.
5. Raise ``scan_en`` and shift out the captured state while the next pattern goes in.

A lockup latch that holds its bit for a whole cycle adds a cycle to its chain. On the ninth run that is the latch of every chain through partitions 2 and 3 (chains 16 to 31), because its clock falls no more than half a period before the top's next edge. The chain definitions give each chain's cycles, so you do not need to work this out.

.. list-table::
   :header-rows: 1

   * - Chains (ninth run)
     - Partition clock
     - Flops
     - Lockup latch adds
     - Shift cycles
   * - 0 to 15
     - ``tclk_q0``, ``tclk_q1``
     - 806, and 807 in chains 7 and 15
     - 0
     - 806 or 807
   * - 16 to 31
     - ``tclk_q2``, ``tclk_q3``
     - 806, and 807 in chains 23 and 31
     - 1 cycle
     - 807 or 808

``LEVEL_chains.txt`` is a plain text file of keyword lines. Its header gives the design, the database it was traced in, the period, each clock's rise and fall, the ``scan_out`` strobe, the values of ``test_mode`` and ``scan_en``, the shift cycles of a load and the dead cycle. Each chain then has a block from ``chain N`` to ``end chain N`` with its ``scan_in`` and ``scan_out`` ports and their clocks, its flop count (``length``), its shift cycles, the padding cycles it takes in a load of the longest chain, each clock segment with its cells, each lockup latch with the cycle it adds, and one ``cell`` line a flop in chain order with its unload cycle (1 is the first bit that leaves ``scan_out``). A lockup latch that adds a cycle has a ``cell`` line too, and the tester must mask its bit.

``make scan-sim-biya_adsb`` shifts, captures and unloads every chain of the final netlist in a Verilator simulation with the five staggered clocks and the dead cycle, and ``make check-chains-biya_adsb`` checks the chain rules. Both pass on the ninth run (runs/exit_criteria.rst).

Known limitations
-----------------

Every miss that sign-off or the project's own checks report stands in signoff/pending, and every open finding of the design review in doc/design_review.rst. On the runs that these notes describe they are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top slack (``biya_adsb:slack``)
     - func setup -1.07 ns on 73 endpoints in ``clk``, recovery -0.31 ns from ``u_rst_main``, hold -0.048 ns (slow) and -0.063 ns (fast) into the message queue SRAM's data pins; capture and shift hold -0.32 ns (slow) and -0.22 ns (fast) on ``scan_in[22]`` into partition 2, recovery -0.50 ns from ``rst_n`` through the reset bypass; shift setup -1.25 ns on 4 endpoints from partition 1's lockup latch
     - ninth run, no ECO
   * - Top electrical limits (``biya_adsb:electrical``)
     - 155 pins over the slew limit (worst 3.4 ns) and 96 over the capacitance limit (worst 451 fF) at the slow corner
     - ninth run, no ECO
   * - Top clock-pin slew (``biya_adsb:clocks``)
     - 397 ps at the typical corner against 150 ps at 4 hub registers behind a long-wire buffer
     - ninth run
   * - Top exceptions before layout (``early/biya_adsb:exceptions:paths``)
     - ``scan_out``'s exceptions match no path in the synthesized netlist, because the top's segments are stitched after global placement
     - synthesized netlist
   * - Partition clock tree (``clock_tree_beam_quad``)
     - skew 0.639 ns against 0.435 ns, insertion delay 2.098 to 2.737 ns against 2.17 ns
     - run F
   * - Top clock tree (``clock_tree_biya_adsb``)
     - ``clk`` skew 3.179 ns against 0.435 ns, insertion delay 1.987 to 5.166 ns against 2.17 ns
     - ninth run
   * - Flat timing (``flat_timing``)
     - func setup -0.745 ns, hold -0.081 ns (slow) and -0.030 ns (fast); capture hold the same; shift setup -1.016 ns
     - ninth run with run F
   * - Weaker replies under a stronger one (review finding R1)
     - not found by the specified method, because the noise floor follows the stronger reply; the model decodes 66 of 106 required replies of the test cases
     - model and RTL
   * - Leak of the weaker reply into the stronger reply's estimate (review finding S2)
     - pair 2 of bench run ``collide`` leaves the weaker reply with three bit errors; a joint estimate is not built
     - model and RTL

The hand-off itself has these weaknesses:

- The top's functional IR figures count each partition at its shift power, so the functional drop is measured only for the top's own cells (see Power).
- Sign-off and flat timing count the ``scan_in`` budget from different clock arrivals, the partition's clock pin and its registers' mean, which differ by the partition's own insertion (see Timing views).
- The mode SDC files name a register clock pin as each budget's reference. They fit the block's own netlist, and a Liberty-only session must take the budgets from the table above instead.
