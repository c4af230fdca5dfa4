Top level, ninth run: repair at global route and shift clocks
===============================================================

The ninth run takes the eighth run's placement (flow at 6e777e3, RTL freeze 00d0744, partition run F views) through the clock tree, global and detailed routing to GDS again. It answers the eighth run's sign-off: a hold delay cell drove a 2.2 mm scan_in wire, the routed hub read 1.1 ns worse than the repair's estimate, and the flow timed the test clocks only with capture mode's aligned waveform.

Changes
-------

- Shift clocks. Once the test clock lines are built, the flow SDC adds the five test clocks a second time with shift mode's waveforms (``tclk_top`` at 0 ns and each partition's 8 ns later than the one before), with the scan ports' budgets against them. The functional, capture and shift clocks are cut from one another by false paths as well as by clock groups. The groups alone left ``scan_en``'s input delay against ``clk``, which is given at a register's clock pin, timed into ``tclk_top_shift``, and a timing session on the eighth run's tree read hold misses of 30 ns there.
- Slew behind delay cells. The repair after the tree ends with ``repair_design`` and a second hold repair. On this run it found 14 slew and 35 capacitance misses and added 42 buffers.
- Repair at global route. The flow repairs design and timing again on the global route's parasitics, scaled to sign-off's corners, with setup repaired by sizing and pin swaps only (the buffering move strings chains of repair buffers on the combiner), and legalizes incrementally.
- ECO. The ECO's move of registers off clock trunks now also follows nets that the tree builder's long-wire buffers drive. No ECO was run on this database.

First attempt: repeaters every 600 um
-------------------------------------

The first attempt also spaced repeaters at most 600 um apart, before the tree on signal nets (1,967 buffers on 1,324 nets) and after it on clock nets (170 buffers on 86 nets). Global routing did not converge: after 60 extra iterations and 55 minutes it was still disabling non-default rules on clock nets to reduce congestion, and it was stopped. A probe on the same tree with three extra iterations read::

   Metal3          777652        264308           33.99%             6 /  1 / 2730
   Total          3492513        760785           21.78%            13 / 20 / 5467

Most of the overflow sat in gcells of zero capacity over partition 1, on nets such as ``net15958`` from ``wire15990`` at (1478, 2262) in the channel to ``wire15991`` at (3014, 2277) east of the partition. The resizer spaces repeaters along a straight line, the partitions have no rows, and the legalizer moved each repeater over a partition to the channel or the east region, so consecutive repeaters of one net stood on opposite sides of partition 1. The repeater spacing was taken out, and ``repair_design`` keeps its own spacing (about 1.4 mm).

Clock tree and repair
---------------------

The repair after the tree ended at setup -1.13 ns and hold +0.04 ns on placement estimates scaled to sign-off's slow corner. The setup path is shift mode's from partition 1's ``scan_out[6]``, through the lockup latch that opens 4 ns before ``tclk_top``'s edge, into the hub sequencer's ``cycle_count[3]``.

Global route
------------

The global route had no overflow on its first attempt (9.3 minutes, 6.70 m). The repair on its parasitics added 58 buffers for 18 slew and 47 capacitance misses, resized 296 cells for setup, and added 789 hold buffers (hold -1.05 ns to +0.05 ns, most of them on scan inputs and sample inputs of partition 0), in 7.6 minutes, and the incremental route kept no overflow. Antenna repair took 388 violations to 0 in two rounds.

Timed on the global route's parasitics in a session of its own (slow corner, nominal wires, the flow's own SDC), the worst paths per clock were:

===================  ==========  ================================================
Clock                Setup (ns)  Path
===================  ==========  ================================================
clk                  -0.64       combiner multiplier, ``weight_i_held`` to ``product_imag``
tclk_top_shift       -0.53       partition 1 ``scan_out[6]`` to ``cycle_count[3]``
tclk_q0_shift        -2.13       hub ``write_row[6]`` to partition 0 ``win_wr_row[6]``
asynchronous         +0.90       reset recovery
===================  ==========  ================================================

No pin was over its slew or capacitance limit. Hold read -0.79 ns at partition 2's ``scan_in[6]`` in that session.

Detailed route and GDS
----------------------

Detailed routing ended with 0 violations after the router's antenna rounds (141, 88 and then 0 violations in the last three iterations), 5.29 m of wire, and no signal on TopMetal2. Fill, the final report and the GDS followed without an ECO.

.. image:: biya_adsb_route9.png

Sign-off
--------

``signoff run signoff/biya_adsb.toml -D variant=func --record`` on this database, with the partition's run F views and sign-off runs:

=====================================  ====================================  ====================================
Item                                   Eighth run                            Ninth run
=====================================  ====================================  ====================================
func setup (slow)                      -3.72 ns (scan_in), -1.36 ns in clk   -1.07 ns on 73 endpoints in clk
func recovery (slow)                   -0.41 ns                              -0.31 ns
func hold (slow / fast)                -0.23 / -0.13 ns                      -0.048 / -0.063 ns
capture and shift hold (slow / fast)   -0.45 / -0.26 ns                      -0.32 / -0.22 ns
capture and shift recovery (slow)      -0.70 ns                              -0.50 ns
shift setup (slow)                     -1.56 ns on 9 endpoints               -1.25 ns on 4 endpoints
pins over slew / capacitance (slow)    346 / 163                             155 / 96
clock-pin slew (typical)               349 ps at 6 registers                 397 ps at 4 registers
=====================================  ====================================  ====================================

The worst func paths::

   -1.073 u_hub/u_combiner/g_unit[*].u_multiplier.weight_i_held[*] -> product_imag[*]
   -0.914 u_hub/u_sequencer/delayed -> u_hub/u_lane1.win_wr_data[*]
   -0.843 u_hub/u_estimate/drain_value[*] -> u_hub/u_estimate/stage1_u[*]
   -0.691 u_hub/u_event_merge.held[*] -> u_hub/u_event_merge.event_data[*]

The scan_in paths that broke their bound by 3.72 ns are gone, and so are the shift paths from the hub's window registers into partition 0. The hold misses left in capture and shift are on ``scan_in[22]`` into partition 2. The shift setup misses remain on partition 1's lockup latch into the hub sequencer's flops that start the top segments: the latch opens 4 ns before ``tclk_top``'s edge, and those flops lie in the hub, far from partition 1's pins.

DRC, run again alone after the whole run's deck was ended by the machine running out of memory, passed in 36 minutes. LVS, levels, power and IR passed in a second run once the partition's sign-off runs were in the top's build folder. Bench, gatesim, coverage, mutants, equivalence, the RTL comparison, structure, placement, antenna, grid, parasitics, corners, crossings, macros, exceptions, sdc, constrained and routing pass.

Own checks
----------

======================  =====================================================================
Check                   Ninth run
======================  =====================================================================
Hold buffers            2,774 cells, 3.43% of cell area (limit 10%), pass
Chains                  32 chains of 806 to 807 flops, pass
Scan simulation         32 chains, pass
Keep-out                no shape below TopMetal2 and no cell in the box, pass
Clock tree              clk skew 3.179 ns, insertion 1.987 to 5.166 ns; fail
Flat timing             func setup -0.745 ns, hold -0.081 ns (slow) and -0.030 ns (fast);
                        shift setup -1.016 ns; fail
======================  =====================================================================

Not done
--------

No ECO was run on this database, and the new trunk-register move of the ECO is untried on a routed top. The repair at global route sized cells for shift paths into partition 0 that sign-off no longer reports, and the hub's spread placement is unchanged (timing-driven global placement stopped again in the resizer, RSZ-2008, on ``u_regs/access_addr[2]``).
