Top level, thirteenth run: routed ECO with corridor guides for detoured nets
===========================================================================

The thirteenth run is the routed ECO (``flow/common/eco.tcl`` with the top's own steps) on the eleventh run's routed database again (runs/biya_adsb_route11.rst), as the twelfth run was (runs/biya_adsb_route12.rst), with the 13 nets that shared an instance's name renamed first. The steps ran by the flow's own scripts in a worktree on 8 threads, from the router's database each time (attempt 4 from attempt 3's database before its route), with the scripts of commits 5c4ae21 to a5cf045; attempt 4's corridor procedure ran as it stood before a5cf045 shared its pin list with the box guides. Each ECO step was started directly (ORFS ``run`` with the script, as ``make eco-biya_adsb`` does it), with the route bound given on the command line.

What changed against the twelfth run
------------------------------------

- Detoured nets. After the incremental global route, a touched net whose guides reach more than ``ECO_DETOUR_CELLS`` (10 for the top) routing cells beyond its pins' box gets other guides. The twelfth run's 53 nets around the die came from that route, whose cause is still open.
- Delay cells. A hold delay cell whose output slew passes 0.4 ns is relieved by a buffer only where its output has less than 0.3 ns of setup slack or more than 2 ns of slew (``flow/biya_adsb/eco_delay_cells.tcl``). Every cell over 0.4 ns took 260 buffers, and most of the detoured nets ran through those cells' nets.
- Database before the route. ``eco.tcl`` writes ``<output>_guided.odb`` ahead of its detailed route, and ``flow/common/eco_route.tcl`` routes it again without the repair (with ``ECO_REGUIDE_NETS``, after writing the named nets' guides as corridors).
- Route bound. The detailed router stopped with an exception (``vector<bool>::_M_fill_insert``, its memory from 4 to 11 GB) in the first of its guide-tile iterations, the sixth of the ECO's route and the fifth of the antenna session's, three times on the database with box guides. The top's ECO routes now end after five iterations (``ECO_ROUTE_END_ITERATION_biya_adsb = 4`` in flow/flow.mk), and the antenna session routes again where the ECO's route left violations (it reads them from the router's report). With corridor guides the antenna session's fifth iteration ran through.
- Corridor guides (``flow/common/eco_guides.tcl``). A detoured net gets guides from its driver along the driver's row of routing cells to each load's column and along that column to the load, three cells wide on Metal2 to Metal5. ``eco.tcl`` now writes these for detoured nets; in attempt 4 ``eco_route.tcl`` wrote them again over the box guides of attempt 3's database (``ECO_REGUIDE_NETS``).

Attempts
--------

======  ====================================================  =========================  ==============================================================
Try     Delay cells relieved, nets to route, other guides      Detailed route              Outcome
======  ====================================================  =========================  ==============================================================
1       260, 1,476 (1,303 routed globally), 98 boxed           11,176, 2,550, 2,387, 721,  stopped: no progress at 167 shorts, all but 8 on Metal4, Metal5
        (reach 11 to 230 routing cells)                        508, 358 ... 167, 167        and TopMetal1
2       as 1, the box on TopMetal1 too, three cells margin     11,154, 2,676 ... 313       stopped: 126 shorts on TopMetal1 after 8 iterations
3       12, 968 (796 routed globally), 32 boxed                5,987, 1,585, 1,502, 162,   the router stopped with the exception in the sixth iteration;
                                                               69                          bounded to five, the antenna session's route kept 59 and
                                                                                           stopped with the same exception in its fifth
4       as 3, the 32 nets given corridor guides                6,518, 1,672, 1,583, 216,   ended at its bound; the antenna session's route went on to
        (``eco_route.tcl`` on the guided database)             112                         108, put 7 diodes on 5 nets, and ended at 215 after its second
                                                                                           route; fill, final report and GDS followed
5       as 4, each corridor the L shape that covers less of    5,859, 1,596, 1,498, 103,   the antenna session's route went on to 34, put 10 diodes on 7
        the partitions and SRAMs                               49                          nets, and ended at 64 (52 shorts on Metal2); fill and GDS followed
======  ====================================================  =========================  ==============================================================

The repair of attempts 3 to 5 (the same database): the segment heads behind partition 1 clocked later (``capture_data[1]`` to +0.181 ns with 6 buffers, ``add_value[27]`` to +0.158 ns with 3), 12 delay cells relieved (ten whose outputs had -0.709 to +0.223 ns of setup slack, and the two whose slew passed 2 ns, ``hold25094`` and ``hold25232``), 9 drivers strengthened, 55 cells sized up and pins swapped on 40 (setup -0.721 to -0.197 ns), the combiner's ``product_real[18]`` clocked later with 3 buffers, 32 registers moved from clock trunk nets to leaf nets, and 259 hold buffers. On estimates for the changed nets the result read setup +0.06 ns and hold -0.04 ns. Legalization moved 412 cells (largest move 142 um).

Hold repair stayed at -0.040 ns on ``u_quad3/scan_in[5]`` (RSZ-0064), the miss that sign-off also reads on the eleventh run. The reason is below.

Why the scan inputs into the partitions carry delay cells
---------------------------------------------------------

Sign-off's shift timing at the fast corner on the eleventh run (the path that misses by 0.040 ns) launches ``scan_in[29]`` at the ideal edge of ``tclk_q3`` (32.000 ns, clock network delay 0), and captures it at ``u_quad3/clk`` at 34.302 ns, after the test clock's line and 30 balancing buffers (1.6 ns), the partition's clock multiplexer and the three partition clock delay buffers, with the partition view's hold time of 0.535 ns on top. The data must therefore take about 2.9 ns at the fast corner, and global route's hold repair put chains of up to eleven delay cells on each such input (about 7 ns at the slow corner), which then miss functional mode's one-period bound on the same ports. The shift and capture constraints give these ports' input delays with ``at_mean_arrival tclk_qN``, which returns the clock alone, with no reference pin, because ``tclk_qN`` reaches no register of the top: its registers lie inside the partition. The port budget is meant to count from the mean arrival at the registers that take the port, which here is the partition's clock pin plus its own insertion. This is not changed yet: whether sign-off's port-budget check accepts a reference pin on the partition's clock pin, and a rebuilt top whose global-route repair sees the shorter hold requirement, are the next steps.

Result of attempt 4
-------------------

The result went on through fill, the final report and the GDS (flow's steps, 8 threads), and sign-off ran on it with ``--only`` (lock, design, structure, placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions; shift variant, 8 cores, output ``build/signoff/biya_adsb-shift-t13``). The benches, gatesim, equivalence, crossings, power, IR, DRC and LVS were not run on it. Excerpt of its report::

   fail setup/func/slow_1p08V_125C: -0.52734 ns ... u_hub/u_combiner/product_step[2]$_DFFE_PN0P_/Q to u_hub/u_combiner/g_unit[0].u_multiplier.chip_q_triple[11]$_DFF_PN0_/D; 15 of 26824 endpoints miss, by 2.765 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.040601 ns ... scan_in[29] to u_quad3/scan_in[5]; 1 of 39290 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.0406 ns ... scan_in[29] to u_quad3/scan_in[5]; 1 of 25617 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hub/u_lane2.estimate_acc[41]$_DFF_PN0_/Q 300.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 157.23 ps (at most 150), u_sample/g_stream[1].stream_data[58]$_DFF_PN0_/CLK; 3 of 12749 pins over
   fail rules/Short/Metal2: 41 ... fail rules/Short/Metal3: 52 ... fail rules/Short/Metal5: 14 ... fail rules/Short/TopMetal1: 14
   fail shorts: 15 shorts: VDD to u_hub/_06312_ on Metal2 at 1455.360 1689.660 um, ...
   SIGNOFF FAIL biya_adsb-shift (not signed off): 12 passed; failed: routing; open: slack, clocks, electrical

=====================================  ===============================================  ===============================================
Class (sign-off)                       Eleventh run, before its ECO                     Thirteenth run, attempt 4
=====================================  ===============================================  ===============================================
func setup, slow                       -0.721 ns, 69 endpoints, -12.93 ns in all        -0.527 ns, 15 endpoints, -2.765 ns in all
func hold, fast                        -0.060 ns, 36 endpoints                          met
func hold, typical                     -0.039 ns, 3 endpoints                           met
capture and shift hold, fast           -0.061 ns, 61 endpoints                          -0.041 ns, 1 endpoint (``scan_in[29]``)
shift setup, slow                      -0.360 ns, 2 segment heads                       met
slew over the limit, slow              1 pin (3.18 ns)                                  none
capacitance over the limit, slow       11 pins (worst 506 fF)                           1 pin (300.2 fF against 300)
clock-pin slew, typical                6 pins, worst 307 ps                             3 pins, worst 157 ps
routing                                pass (0 router violations)                       132 router violations, 15 shorts to the supply
=====================================  ===============================================  ===============================================

The worst setup path runs from the combiner's ``product_step[2]`` through its fanout buffers into an ``a22oi_1`` and a ``nand4_1`` that drive 64 and 53 fF (0.74 and 1.19 ns), then three wire buffers to the multiplier's ``chip_q_triple[11]``, which the ECO's clock buffer ``eco_clock_11422953`` reaches through the multiplier's operand clock gate. The repair had read +0.06 ns on estimates for its changed nets.

The 15 supply shorts and most of the 132 violations lie where the corridor guides of ``net23307`` and ``net24091`` cross partition 1 and the band's supply straps (for example ``inst:u_quad1 and net23307`` on Metal4 and Metal5 near x = 1,812 um) and in the hub's dense part of the band around x = 1,455 to 1,480 um on Metal2 and Metal3. A corridor takes the driver's row first and the load's column after it, and does not turn around a partition. The flow's extraction after the route reads 2.5 pF more than before the ECO in all, and no net over 0.2 pF has three times its earlier capacitance or more (the twelfth run's detours added 78.6 pF).

Outcome
-------

- Timing and electrical limits improved on every class but still miss: func setup -0.527 ns on 15 endpoints, capture and shift hold -0.041 ns on one scan input (the constraint above), one pin 0.2 fF over, three clock pins at up to 157 ps.
- The routed result has 132 router violations and 15 shorts, so it does not replace the eleventh run as the top's reference, and the top still takes no ECO round in the flow (``ECO_ROUNDS_biya_adsb = 0``).
- Corridors now take the L shape that covers less of the partitions and SRAMs (``flow/common/eco_guides.tcl``, commit f5cd66b). Attempt 5, with that choice on the same database, routed to 49 violations after five iterations where attempt 4 had 112, and ended at 64 router violations. Sign-off with the same ``--only`` list on it (output ``build/signoff/biya_adsb-shift-t13e5``): func setup -0.508 ns on 14 endpoints (-2.564 ns in all, the same combiner path), capture and shift hold -0.0287 ns on ``scan_in[29]``, one pin at 300.3 fF, 3 clock pins at up to 157 ps; its routing check had not ended when this record was written.
- The scan-input constraint into the partitions should count from the partition's registers; that changes the next run.

Not run
-------

- DRC, LVS, power, IR, crossings, the benches, gatesim and equivalence on this database; the own checks (flat timing, clock tree, hold buffers, chains, shift simulation, keep-out).
- A second ECO round on this database, and the routing check of attempt 5.
