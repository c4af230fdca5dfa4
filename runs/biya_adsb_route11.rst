Top level, eleventh run: the second review's RTL on partition run G
======================================================================

The eleventh run builds the top from synthesis with the RTL after the second review (S4 to S6, the address table of S5) and the partition's routed views of run G. It keeps the tenth run's clock layers, scan segment heads, reset tree and repair margins, places the hub by unit in fences (the hub placement record), and adds the fixes below. The flow is at branch run11c.

Changes
-------

- Row orientation. The tenth run's 277 supply pins cut off from the rails were 34 repair and hold buffers that global route's repair had added in R0 on MX rows. Incremental legalization leaves a cell where repair put it when that site is free, with the orientation it was created with. ``flow/common/row_orient.tcl`` turns such cells to their row's orientation after every incremental legalization at the tree and at global route, and in the routed ECO. At global route it turned 26 cells.
- Partition clock pins. The tree balanced the partitions' clock pins short of the partitions' own insertion, so their registers launched about 0.7 ns before the top's on the tenth run, and hold from their event outputs into the event merge missed. ``flow/biya_adsb/quad_clock_delay.tcl`` puts clock buffers between each partition's clock multiplexer and its pin until the pin's arrival plus the middle of the partition's insertion (1.927 ns at the slow corner, from its Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path``) reaches the top's mean register arrival.
- Band tracks. Metal3 and Metal5 keep 75% and 95% of their tracks at global route, where they kept 50% and 85%.
- Shift constraints. Every functional input of the partition is registered straight into a scan flop, which takes its scan input while ``scan_en`` is 1. The partition's timing view checks the pin without that condition. Sign-off's shift mode now bounds these 784 pins by one main clock period with no hold check, as it does the functional ports (a false path alone fails sign-off's check that every crossing has a bound), the flow does the same on the shift clocks and cuts the partitions' functional outputs there, and ``make check-quad-inputs`` proves the structure on the partition's routed netlist (196 input pins, 16 without loads, reach 180 scan flop D pins, each with ``scan_en`` on its SCE). With ``test_mode`` among the pins the check fails.
- Segment heads. Each top segment head behind a partition's lockup latch whose scan input misses shift setup gets up to six clock buffers on its own clock pin in the routed ECO (``flow/biya_adsb/eco_scan_heads.tcl``).

Placement and tree
------------------

Two placements were built side by side from the same synthesis, with the hub fenced by unit (run A) and with only the east fence (run B, ``HUB_FENCES = 0``). After the tree and its repair, on placement estimates scaled to sign-off's corners:

==================================  ==================  ==================
Figure                              Run A (fenced hub)  Run B (free hub)
==================================  ==================  ==================
setup after repair                  +0.07 ns            -0.54 ns
hold after repair                   +0.04 ns            +0.02 ns
rebuffer chains removed, round 1    11 (115 buffers)    34 (600 buffers)
reset pins under the tree           12,749              12,749
partition clock delay buffers       2 to 4 a pin        4 a pin
==================================  ==================  ==================

The partition clock pins of run A went from 1.79 to 1.99 ns to 2.09 to 2.20 ns, against a target of 2.146 ns (top registers at 4.073 ns on average). The scan segment heads moved from 58,340 um to 574 um from their partitions' pins.

Global route
------------

With the stock band tracks, run A's route kept 17,689 overflows after two extra rounds (a measuring run), most of them on Metal3 where the band is crossed between x = 1,100 and 1,900 um::

       x (um)           Metal3           Metal5
         1299     642 / 558        930 / 948
         1499     672 / 558        868 / 948
         1699     768 / 558        948 / 948

Its full route took 100 s a round and was stopped in its second set of 30. Run B's route had 104 overflows after 30 rounds and its repair read setup -8.2 ns, so it was stopped too. With 75% of Metal3 and 95% of Metal5 (run A's placement, called run C from here), the route reached 0 overflows in its first set of rounds, and the stage took 32 minutes::

   Total          4069347        813461           19.99%             0 /  0 /  0

Repair on the global route's parasitics ended at setup -1.078 ns on 41 endpoints, the worst on the segment head ``u_hub/u_lane1.capture_data[1]`` behind partition 1, and left 687 hold misses with 2 buffers added (-0.426 ns into ``u_quad0/win_wr_data[1]``), since every hold buffer into the partition's window inputs would have broken the same pins' shift setup. On placement estimates the same database reads no hold miss in any clock and these setup misses::

   u_quad0/cfg_addr[1] (beam_quad)        11.167   11.566   -0.398 (VIOLATED)   clk
   u_quad0/cfg_addr[1] (beam_quad)        12.164   14.015   -1.852 (VIOLATED)   tclk_q0_shift
   u_hub/u_lane1.capture_data[1]$_DFF_PN0_/SCD   44.450   44.887   -0.437 (VIOLATED)   tclk_top_shift

The segment head's path starts at partition 1's lockup latch, which opens on the falling edge of ``tclk_q1`` at 36 ns, and ends at ``tclk_top``'s edge at 40 ns.

Detailed route
--------------

Detailed routing reached 0 violations after its 25th iteration in 45 minutes on 8 threads. The router's antenna repair then took three rounds (365, 13 and 1 violations), each routed again to 0 violations, and the stage ended after 2 hours 12 minutes.

Routed ECO
----------

The ECO round on the routed database (``flow/common/eco.tcl``) read setup -0.72 ns and hold -0.09 ns on the extracted wires with the flow's SDC. It clocked two segment heads behind partition 1 later (``capture_data[1]`` from -0.334 to +0.118 ns with 5 buffers, ``add_value[27]`` from -0.089 to +0.184 ns with 3), strengthened 241 drivers from the violator list, resized 98 cells for setup and added 77 hold buffers, and ended at setup -0.21 ns and hold +0.12 ns on estimates for the new wires. Legalization then left 5,069 nets to route again. Their incremental global route ran for 37 minutes, dropping the non-default rules of 17 clock nets to clear congestion, as the eighth run's ECO did with 5,359 nets, and it was stopped unfinished. The driver list is taken against 2.5 ns and 0.3 pF on the flow's slow-corner extraction, which takes 12% more wire capacitance than the extraction rules, and gave 241 drivers where sign-off counts 1 slew and 11 capacitance pins over the Liberty limits. The next round should take its drivers from sign-off's own list, so that the two segment heads, the hold buffers and about a dozen drivers move few neighbours. The figures below are from the routed database before the ECO.

Sign-off before the ECO
-----------------------

Sign-off ran on the routed database before the ECO (``--only``, flow at branch run11c), with the 13 nets that shared an instance's name renamed in a session of its own (``flow/biya_adsb/net_names.tcl``). Before the renaming, its extraction left the partition clock buffers' 11 nets without parasitics and its netlist reader stopped on them, so that structure, crossings, power and IR could not run; the flow now names those nets apart. The shift variant times every mode::

   fail setup/func/slow_1p08V_125C: -0.72126 ns ... u_hub/u_sequencer/delayed$_DFF_PN0_/Q to u_hub/u_lane2.win_wr_data[7]$_DFF_PN0_/D; 69 of 26824 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.059963 ns ... u_sched/u_repair.first_position[3]$_DFF_PN0_/Q to u_sched/u_table.g_entry[7].fields[39]$_DFF_PN0_/SCD; 36 of 26670 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.060975 ns ... u_ahb/xfer_wdata[3]$_DFFE_PN0P_/Q to u_regs/access_addr[9]$_DFFE_PN0P_/SCD; 61 of 39290 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.36023 ns ... u_quad1/scan_out[5] to u_hub/u_lane1.capture_data[1]$_DFF_PN0_/SCD; 2 of 26793 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.06096 ns ... u_ahb/xfer_wdata[3]$_DFFE_PN0P_/Q to u_regs/access_addr[9]$_DFFE_PN0P_/SCD; 61 of 25617 endpoints miss

======================================  ======================================  ======================================
Class                                   Tenth run                               Eleventh run, before the ECO
======================================  ======================================  ======================================
func setup, slow                        -1.364 ns, 52 endpoints (event merge)   -0.721 ns, 69 endpoints (sequencer to lane 2's write data)
func hold, fast                         -0.283 ns, 166 endpoints                -0.060 ns, 36 endpoints (into scan inputs in the scheduler)
capture hold                            -0.629 ns (slow)                        -0.061 ns (fast), 61 endpoints
shift setup, slow                       -1.068 ns, 4 endpoints                  -0.360 ns, 2 endpoints (segment heads behind partition 1)
shift hold, fast                        -0.114 ns (``scan_in[25]``)             -0.061 ns, 61 endpoints (AHB slave into the register block's scan inputs)
slew over the limit, slow               9 pins                                  1 pin (a hold buffer, 3.18 ns)
capacitance over the limit, slow        7 pins                                  11 pins (worst 506 fF)
clock-pin slew, typical                 -                                       6 pins over 150 ps (worst 307 ps, lane 2)
antenna                                 1 net                                   pass
grid                                    277 supply pins cut off                 pass
LVS                                     not run                                 pass
DRC                                     not run                                 pass (run alone, 41 minutes)
power and IR, shift                     -                                       55.77 mW, drop 0.168% VSS and 0.122% VDD
======================================  ======================================  ======================================

Structure, crossings, placement, macros, routing, parasitics, corners, sdc, constrained, exceptions and levels pass too.

The func variant, with power, IR, LVS and levels only, measured 153.6 mW in the functional workload with each partition at its own functional run's power (the tenth run's counted each at its shift figure), and a drop of 0.472% on VSS and 0.325% on VDD against 1.1%. LVS passed in 12 minutes. DRC, run alone with ``--only lock,design,drc``, passed in 41 minutes (partition and SRAM taken as black boxes by their own reports, density not checked). The benches, gatesim, equivalence, the RTL comparison and the goals were not run on this database.

Own checks
----------

On the same database (flow's own extraction in ``6_final.spef``, which was written before the nets were renamed, so 11 partition clock nets lack part of their parasitics there):

============================  ============================================================  ========
Check                         Result                                                        Verdict
============================  ============================================================  ========
hold buffers                  2,037 cells, 2.30% of the cell area (limit 10%)               pass
chain rules                   32 chains of 831 to 833 flops, 1.001 of the mean              pass
shift simulation              32 chains with the five staggered clocks                      pass
keep-out                      no shape below TopMetal2 and no cell in the box               pass
clock tree                    clk skew 2.245 ns (0.435), insertion 1.948 to 4.193 ns (2.17)  fail
flat timing                   see below                                                     fail
============================  ============================================================  ========

Flat timing with the partitions' run G netlists reads func setup -2.604 ns, from ``scan_in[16]`` into a scan input inside partition 2 through eleven hold delay cells (about 7 ns) that repair added for shift and capture hold on that port, func, capture and shift hold -0.087 ns at the fast corner on the scheduler's scan path that sign-off also reports, and shift setup -0.418 ns from ``u_regs/access_addr[9]`` into partition 0's input register ``cfg_addr_q[7]``. The last is the path that sign-off's shift mode bounds at the partition's pin, which names a hierarchical pin in the flat netlist and so does not bound it there. The eleven delay cells on one scan input are not explained yet.

Not run or still open
---------------------

- The ECO round was stopped in its incremental global route, so no routed database after an ECO exists, and every figure above is from before it.
- The benches, gatesim, equivalence, the RTL comparison and the goals were not run in sign-off on this database, and no full ``signoff run`` without ``--only`` was made.
- The exit criteria (``make exit-criteria``) and the hand-off views were not taken from this run.
- The flow's ``6_final.spef`` and the own checks that read it keep the naming fault of the partition clock nets; sign-off's own extraction ran after the renaming.
