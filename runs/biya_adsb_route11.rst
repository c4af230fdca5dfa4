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
