Top level, tenth run: clock layers, scan segment heads and the reset tree
=========================================================================

The tenth run takes the ninth run's placement (the eighth run's, flow at 6e777e3, RTL freeze 00d0744, partition run F views) through the clock tree and routing again, with the flow of branch run10. It answers five classes of the ninth run's sign-off misses on the frozen RTL: the clock tree, shift setup into the top's segments, reset recovery, slew and capacitance, and hold into the message queue SRAM. The hub's placement is not changed here.

Changes
-------

- Clock layers. Clock nets route on Metal4 to TopMetal1, and the tree builder and every estimate after it time clock wires with Metal4's values (``CLOCK_MIN_ROUTING_LAYER``, ``CLOCK_WIRE_LAYER``). On the ninth run one long-wire buffer of the macro tree took 1.27 ns, and the tree builder's latency balancing added 160 delay buffers, so that the hub's registers were clocked up to 5.35 ns after the pin at the slow corner.
- Scan segment heads. Before the tree, ``flow/biya_adsb/scan_heads.tcl`` traces the 32 top segments from the partitions' ``scan_out`` pins and lets the placed flop nearest each pin trade places with the segment's head. Tails stay, since the ports read their nets.
- Reset tree. After the last repair, ``flow/biya_adsb/reset_tree.tcl`` takes every buffer between a register's ``RESET_B`` and its net's first logic driver to ``sg13g2_buf_8``. Repair's fanout trees keep their topology and placement, which cluster the sinks by region.
- Slew and capacitance. Repair after the tree and at global route works 30% inside the Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- SRAM data hold. The flow SDC asks 0.2 ns of hold uncertainty at the two SRAMs' clock pins (below).
- Power per variant. The top's sign-off counts each partition with its own sign-off run of the same variant (``report`` of the partition's ``[[macro]]``).

Hold into the message queue SRAM
--------------------------------

The ninth run's sign-off read -0.063 ns of hold at the fast corner into ``u_msg_queue.u_macro/A_DIN[52]``. The flow reads the same SRAM Liberty as sign-off: its copy differs from the kit's only in the ``A_DOUT`` capacitance limit, and sign-off's own copy likewise. With the flow's SDC and libraries, slow and fast in one session, on sign-off's fast extraction the path reads -0.0632 ns too. On the global route's estimates, scaled as the flow scales them, it read +0.0558 ns::

   estimate  flop CLK 1.8743  Q +0.3495  wire4798 +0.1374  A_DIN 2.3639  A_CLK 2.0933
   extracted flop CLK 1.7994  Q +0.2821  wire4798 +0.1199  A_DIN 2.2077  A_CLK 2.0595

The route estimate loaded the launching flop's 116 fF output net with more wire than was routed, and put its clock 0.04 ns later, so the repair saw 0.12 ns of data delay that the routed net does not have. The flow now asks 0.2 ns of hold at both SRAMs' clock pins, and the routed ECO times on the extraction.

Clock tree
----------

The tree took 14.5 minutes with its repair. Latency balancing inserted 105 delay buffers (160 on the ninth run). On the placement estimates at the slow corner, with each run's own clock wire values:

=========================  ==============  ==============
Sinks                      ninth run (ns)  tenth run (ns)
=========================  ==============  ==============
partition clock pins       2.47 to 2.57    1.58 to 1.61
message queue SRAM         5.34            4.30
signature SRAM             5.21            4.35
top registers, 10th pct    5.15            4.17
top registers, median      5.31            4.26
top registers, 90th pct    5.55            4.39
top registers, latest      5.90            4.92
=========================  ==============  ==============

The segment heads moved from 57,493 um to 818 um from their pins in all (at most 51 um), and 33 buffers left without loads were removed. The repair after the tree read setup -0.19 ns and hold +0.05 ns, where the ninth run's read -1.13 ns on the shift path into ``cycle_count[3]``. The reset tree held 2,155 buffers under 3 drivers for 11,940 reset pins, and 2,153 of them were swapped. Slew repair found 246 misses inside the margin (14 on the ninth run).

Global route
------------

The first attempt kept one overflow after 90 extra iterations (30 minutes), in the gcell at the signature SRAM's north-west corner on Metal5, with capacity 2 and three repeater nets round the corner::

   Metal5          1310544        219931           16.78%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

A second attempt with clock nets from Metal3 gave the same route to the last via (577,605). The flow sets routing layers in the database at the floorplan stage only, so the placement taken over from the ninth run routed its clocks on every layer. A third attempt that allowed the overflow through reached repair, which read setup -3.05 ns at ``u_quad0/win_wr_row[8]`` and 4,038 hold misses (-1.29 ns) from the partitions into the event merge and the lanes: the tree had been built for Metal4 wires and was routed on the lower layers, so the hub's registers came late. It was stopped. The layers are now set again before global routing, and the overflowed gcell is allowed through, since the detailed router resolves one wire.

The fourth attempt set the clock layers before global routing and let the incremental routes after repair through with the overflow. Its route kept 16 overflows on Metal5 after 90 extra iterations (29 minutes), all round the signature SRAM's north-west corner::

   Metal5          1310544        230206           17.57%             1 /  0 / 16
   [WARNING GRT-0115] Global routing finished with congestion.

Repair on the global route's parasitics then added 73 buffers for 23 slew and 61 capacitance misses (30% inside the limits), resized 234 cells for setup and added 3 hold buffers. It ended at setup -1.06 ns on ``u_quad0/win_rd_row[1]`` (from -1.27 ns) and hold -0.243 ns on two event merge words from partition 3 (663 endpoints missed hold before it, against 4,038 with the clocks on the lower layers). Legalization after the slew repair moved one buffer by 1,353 um. On placement estimates the same ``win_rd_row[1]`` path has +4.59 ns of slack, so the global route's figure there rests on a detour that detailed routing and extraction must confirm. The global router's antenna repair then rerouted incrementally, without ``-allow_congestion``, and dropped the non-default rules of 20 clock nets one at a time over 40 minutes while the overflow stayed; that attempt was stopped, and antennas are left to the router's repair after detailed routing (``SKIP_ANTENNA_REPAIR``).

Detailed route
--------------

Detailed routing of the fourth attempt's global route went from 31,382 violations after the first pass to 0 after the 16th iteration, in 25 minutes on 8 threads. The router's antenna repair then took five rounds (410, 9, 2, 1 and 1 violations), each routed again to 0 violations, and the stage ended after 75 minutes with one antenna violation left.

The final report stopped on cells off the supplies::

   [WARNING PSM-0039] Unconnected instance hold11813/VDD at location (1315.876um, 1730.924um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the global router's antenna repair left out, nothing connected the supply pins of the buffers that repair added at global route. ``global_connect`` on the filled database joined them logically (0 supply pins left without a net), and the flow now runs it after global routing (``POST_GLOBAL_ROUTE_TCL``). The report then stopped again, and sign-off's grid check found 277 supply pins and shapes of those buffers cut off from the rails, so they lie where the rails do not reach them, although sign-off's placement check passes. This was not found out further, and the final report, the ECO and the layout picture were not made.

Sign-off
--------

Sign-off ran on the routed database in both variants without DRC, LVS, the benches, coverage and mutants (``--only``), at the flow of branch run10. The shift variant times every mode; its figures against the ninth run's::

   fail setup/func/slow_1p08V_125C: -1.364 ns ... u_hub/u_event_merge.held[1]$_DFF_PN0_/Q to u_hub/u_event_merge.event_data[39]$_DFF_PN0_/D; 52 of 25122 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.28299 ns ... u_quad3/evt_data[16] to u_hub/u_event_merge.g_quad[3].word[16]$_DFF_PN0_/D; 166 of 24979 endpoints miss
   fail hold/capture/slow_1p08V_125C: -0.62912 ns ... u_quad0/evt_data[63] to u_hub/u_event_merge.g_quad[0].word[63]$_DFF_PN0_/D
   fail setup/shift/slow_1p08V_125C: -1.0675 ns ... u_hub/write_row[8]$_DFF_PN0_/Q to u_quad0/win_wr_row[8]; 4 of 25185 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.1143 ns ... scan_in[25] to u_quad3/scan_in[1]; 40 of 24687 endpoints miss

======================================  ======================================  ======================================
Class                                   Ninth run                               Tenth run
======================================  ======================================  ======================================
func setup, slow                        -1.07 ns, 73 endpoints                  -1.364 ns, 52 endpoints (event merge)
func hold, fast                         -0.063 ns (message queue SRAM)          -0.283 ns, 166 endpoints (partition 3 to the event merge)
capture hold, slow                      -0.32 ns (``scan_in[22]``)              -0.629 ns (partition 0 to the event merge)
shift setup, slow                       -1.25 ns, lockup latch into the hub     -1.068 ns, ``write_row`` into partition 0
shift hold, fast                        -0.22 ns (``scan_in[22]``)              -0.114 ns (``scan_in[25]``)
reset recovery                          -0.31 ns func, -0.50 ns test            not among the worst paths of any mode
slew over the limit, slow               155 pins (worst 3.4 ns)                 9 pins (worst 2.69 ns)
capacitance over the limit, slow        96 pins (worst 451 fF)                  7 pins (worst 339 fF)
antenna                                 pass                                    1 net (ratio 375 on Metal2 into ``u_msgq``)
grid                                    pass                                    277 supply pins cut off
======================================  ======================================  ======================================

The scan segment heads removed the lockup-latch path, the reset tree took recovery out of the worst paths, and repair inside the limits took the electrical misses from 251 pins to 16. The partitions' clock pins, now reached about 0.9 ns earlier, launch their outputs earlier, and hold from the partitions' event outputs into the event merge now misses, which the global route's repair left at -0.24 ns on two endpoints and the routed wires widen. Setup in the event merge is worse on the routed wires than the global route read.

Not run
-------

- The func variant had passed placement, structure and crossings and failed antenna and grid when this record was written; its timing, power, IR, LVS and levels were not yet in.
- DRC, LVS, the ECO, the own checks, flat timing and the layout picture on the tenth run.
- The partition's tree with clock layers: the partition keeps its own layers.
