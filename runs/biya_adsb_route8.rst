Top level, eighth run: test-clock lines and a slit-free grid
============================================================

The eighth run takes the top from synthesis to GDS with the RTL of the seventh run (freeze at 00d0744) and the partition's run F views. It answers three findings of the seventh run's sign-off: the test clocks had no tree, the slow corner's wires came out far heavier than the repair's estimates, and the grid broke two of the kit's rules.

Changes
-------

- Test clocks. After the tree each clock multiplexer's test input gets a line of its own from its port buffer (flow/biya_adsb/test_clocks.tcl): ``sg13g2_buf_8`` repeaters every 300 um down the channel and along the band, then ``sg13g2_buf_2`` delay buffers in a column beside the multiplexer. The delays make every partition's test clock reach its multiplexer as far after ``tclk_top`` reaches the ``clk`` multiplexer as ``clk`` does in functional mode, and make ``tclk_top`` reach the ``hclk`` registers with the ``clk`` registers. The flow SDC adds the test clocks, with capture mode's waveform and scan port budgets, once the tree is built, so the repair after the tree meets hold in the test modes too.
- Estimates. The repair after the tree reads the platform's wire values scaled as sign-off scales the extracted wires (1.12 times the capacitance at the slow corner, 0.88 at the fast one), and aims 0.2 ns above the period.
- Clock fanout. The 47 clock nets that the tree builder gave more than 8 loads are split before routing (94 buffers), where the seventh run split them in its ECO.
- Grid. The TopMetal1 ring sides and the gap and east columns are 28 um wide instead of 40 um, under the 30 um above which the kit wants slits (Slt.c.TM1). Signals route on Metal2 to TopMetal1, and TopMetal2 carries only the grid, since signal wires beside its straps broke TM2.bR.

Clock tree and lines
--------------------

The tree took 17 s. The lines, measured at the slow corner on placement estimates::

   Test clocks: clk tree 3.290 ns and hclk tree 0.477 ns below their multiplexers
   Test clocks: line top ends +0.000 ns from its target, 0 delay buffers
   Test clocks: line hclk ends -0.118 ns from its target, 23 delay buffers
   Test clocks: line q0 ends -0.073 ns from its target, 11 delay buffers
   Test clocks: line q1 ends -0.040 ns from its target, 14 delay buffers
   Test clocks: line q2 ends -0.096 ns from its target, 6 delay buffers
   Test clocks: line q3 ends -0.049 ns from its target, 11 delay buffers

The repair after the tree ended at setup -0.35 ns on 6 endpoints (products of the combiner's multipliers) and hold +0.04 ns in every clock, the test clocks and the scan ports included. Its first pass moved a cell by up to 710 um in legalization, and the placement estimate then read -2.47 ns. Removing the chains of single-load repair buffers (22 chains, 334 buffers) and repairing by sizing brought it back.

Global route
------------

The first attempt ended with one overflow::

   Metal3          777652        249602           32.10%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion ... bbox = (1699.2000, 1728.0000) - (1706.4000, 1735.2000)

The gcell lies at partition 1's pin edge, under its clock multiplexer, where the line's 14 delay buffers had been put on the multiplexer itself, among the partition's event and window nets. The delay buffers now stand in a column from 20 um beside the multiplexer towards the band's centre, and the second attempt, from the tree again, routed without overflow in 9.5 minutes (6.68 m of wire, TopMetal1 0.68% used). Antenna repair took the violations from 383 to 4.

Timed on the global route's parasitics in a session of its own (flow SDC, scaled estimates), setup read -1.08 ns and hold -0.57 ns. The setup path is the combiner's 48-gate accumulation into ``total_real[23]``, whose launch flop gets its clock 0.79 ns after the capture flop. The hold misses are the scan inputs of the message queue's pointers.

Detailed route
--------------

Detailed routing ended with 0 violations after 20 iterations in 32 minutes on 8 threads. The router's antenna repair then took three more rounds (25, 2 and 1 violations), each routed again to 0 violations, and the stage ended after 59 minutes.

Sign-off before the ECO
-----------------------

The routed database was filled and written to GDS without an ECO, and signed off with ``signoff run signoff/biya_adsb.toml -D variant=func`` (every check) and ``-D variant=shift --only power,ir``, on the flow at 6e777e3.

===========================  ==========================================  ==========================================
Item                         Seventh run, build B                         Eighth run, before its ECO
===========================  ==========================================  ==========================================
func setup, slow             -2.18 ns (hub window-write data)             -1.36 ns in clk; -3.72 ns on scan_in paths
func recovery, slow          -0.97 ns                                     -0.41 ns
func hold                    -0.055 ns                                    -0.23 ns slow, -0.13 ns fast (scan inputs)
capture hold                 -4.52 ns slow                                -0.45 ns slow, -0.26 ns fast
shift setup, slow            -4.95 ns                                     -1.56 ns
shift hold                   -3.40 ns slow                                -0.45 ns slow, -0.26 ns fast
test clock port skew         3.32 ns (fail)                               pass
clock-pin slew, typical      411 ps at 3 registers                        349 ps at 6 registers
slew over the limit, slow    unbuffered test-clock net (5.1 ns)           346 pins, worst 10.6 ns
DRC                          50 (Slt.c.TM1 8, TM2.bR 42)                  0 (48 minutes)
shift power, IR              passes                                       55.49 mW, VSS 0.168%, VDD 0.123%
equiv, rtl                   not run                                      pass (rtl after ahb_hresetn was declared asynchronous)
===========================  ==========================================  ==========================================

The test-clock lines removed the misses of several nanoseconds in capture and shift. What is left has three causes:

- The hold repair after the tree met the scan inputs' hold (about 5 ns at the slow corner, from the partitions' internal clock latency) with delay cells, and some of them ended up driving the wire to the partition's pin: ``hold9830`` (``sg13g2_dlygate4sd3_1``) drives 1.73 pF with 10.6 ns of slew. The port ``scan_in[23]`` lies on the north edge at x = 3,498 um, and its path runs 2.6 mm to partition 2's pin at (1,234, 1,277) um. ``hold9830`` stands in the band at (2,152, 1,735) um, about 1.4 mm from that pin. The same wires break the functional bound of 8.695 ns on the scan ports by up to 3.72 ns, and most of the slew and capacitance misses are theirs.
- In shift, partition 1's chains end in a lockup latch that opens on tclk_q1's falling edge, 36 ns into the period, 4 ns before tclk_top's next edge, and the path to the top's first chain flop in the hub takes 4.3 ns with the 1.2 ns uncertainty. The flow repairs the test clocks with capture mode's aligned waveform, which gives that path 20 ns, so it was never repaired. Functional paths from the top into partition 0, which shift times against an 8 ns stagger, miss by 1.06 ns for the same reason.
- Six hub registers sit on a trunk net of the tree (349 ps of clock slew at the typical corner). The net (``net8841``) is driven by a long-wire buffer that the tree builder's net repair added (``wire8874``), so its name does not follow the pattern by which the ECO finds trunk nets, and the ECO moved none.

Own checks on the same database: hold buffers 2.53% of cell area (2,013 cells), chain rules and the shift simulation of all 32 chains pass, the keep-out passes, the clock tree misses its goals (clk skew 3.061 ns, insertion 1.836 to 4.897 ns; hclk 0.020 ns), and flat timing misses in every mode (func setup -5.89 ns through ``hold9830``).

The grid changes cleared the DRC: sign-off's deck found no violation in 48 minutes (density not checked). The run ended SIGNOFF FAIL. Besides its pending rows, the rtl check failed because the design description called ``ahb_hresetn`` a synchronous reset, and the record check because runs/signoff.csv had no row for the top. With ``ahb_hresetn`` declared asynchronous, ``--only rtl`` passes (7 of 7 items), and the figures were recorded with ``--record`` on the same database.

ECO
---

The routed-database ECO (flow/common/eco.tcl, one round for the top) took three attempts:

- The first crashed in OpenSTA (ORD-2018 in ``enqueueRefPinInputDelays``) in its first timing update, after it had read the routed stage's SDC, whose input delays have reference pins, and then the level's SDC over it. The ECO now loads the database with an empty SDC and reads the level's SDC once.
- The second strengthened 692 drivers over 80% of the slew and capacitance limits and put the buffers beside non-buffer drivers at the driver's origin. A partition's origin can lie a millimetre from its pins, and legalization moved a cell by 1.25 mm. It was stopped after 35 minutes in its incremental global route of 5,359 nets. Buffers now go to the driving pin.
- The third takes drivers over the Liberty limits themselves (2.5 ns, 0.3 pF): 366 drivers strengthened, 96 cells sized up, 42 hold buffers, 128.7 um of largest legalization move, 4,774 nets to route again. Its own estimate read setup -1.00 ns and hold +0.12 ns, from -1.36 and -0.45 ns on the routed wires before it. Its incremental global route took 15 minutes. Detailed routing then went over the whole die again (29,596 violations in its first pass, 0 after 25 iterations), and three rounds of antenna repair (63, 8 and 1 violations) each took another detailed route, about 65 minutes in all. On its own extraction the result read worse than its input::

   ECO before:  worst slack max -1.36   worst slack min -0.45
   ECO after:   worst slack max -3.54   worst slack min -0.32
   u_quad3/scan_in[2]   2.50    6.96   -4.46 (VIOLATED)

A stronger driver at the start of a long wire does not bring its far end under the slew limit, and the nets that were routed again came out longer. That database was not signed off, and the figures of this record and of the README stay those of the routed database without an ECO. The long scan and hub nets need repeaters along their routes, placed where the band and the channels have rows, before routing.
