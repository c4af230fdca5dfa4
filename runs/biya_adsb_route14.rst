Top level, fourteenth run: scan-input budgets from the partitions' clock pins, far registers buffered, rebuilt from the tree
=========================================================================================================================

The fourteenth run rebuilds the top from the eleventh run's placement (runs/biya_adsb_route11.rst; the placement stage's scripts and the RTL are unchanged since), through a new clock tree, global route, detailed route, fill and GDS, with the flow of commits 493c39a to ff566eb, in a worktree on 8 threads. Two global routes were made side by side from the same tree: run A with the flow as committed, and run B with a slew bound of 1.0 ns on the global route's repair of slew and capacitance (``GRT_MAX_TRANSITION_NS``, not committed). The stages ran by ORFS's own targets (``cts``, ``grt``, ``route``, ``finish``), as ``make eco-biya_adsb`` runs them.

What changed against the eleventh run
-------------------------------------

- Scan-input budgets. The shift and capture SDCs and the flow's SDC gave ``scan_in[8q+7:8q]`` its input delay with ``at_mean_arrival tclk_q<q>``, which returns the clock alone because ``tclk_q<q>`` reaches no register of the top (its registers lie inside partition q): the port launched at the clock's ideal edge while the partition's registers took that edge about 2.3 ns later at the fast corner, and hold repair put chains of up to 13 delay cells on each scan input (366 cells on the 32 inputs of the eleventh run's global route). Where the partition is a macro, the budget now counts from the arrival at the partition's ``clk`` pin, which is earlier than the registers' mean by the partition's own insertion (2.114 to 2.355 ns on run G), and the setup budget gets that insertion's bound of 2.4 ns on top (``quad_scan_outside`` in each SDC). Sign-off's ``sdc`` check passes with it (38 of 38 items, ``--only sdc`` in the shift variant on the eleventh run's routed database, with the setup budget at 20.0 and at 22.4 ns), and on that database capture and shift hold then read +0.28 ns and +2.24 ns at the fast corner, where they had read -0.061 ns on 61 endpoints. The early check of the top (``--early`` on the synthesized netlist) passes ``sdc`` and ``constrained`` with it as before.
- Registers far from their clock driver (``flow/biya_adsb/clock_long_leaves.tcl``, after the tree). On the eleventh run ``clkbuf_6_1__f_clk_top_regs``, a branch buffer of the tree, also drove ``u_hub/u_lane2.capture_valid`` 830 um away; global route's estimate gave that clock pin 240 ps of slew at the slow corner and sign-off read 307 ps at the typical corner against 150 ps. A register more than 200 um from its clock net's driver now gets an ``sg13g2_buf_8`` at the centre of its group (far registers of the same net within 150 um): 56 buffers for 105 registers on 49 clock nets, the same count on the eleventh run's tree.
- Segment heads. The routine that clocks a late segment head later ran after the tree before the shift clocks existed, so it found nothing; it now also runs before global route, on placement estimates with every clock of the flow's SDC. On this tree it gave ``u_hub/u_lane1.capture_data[1]`` one clock buffer (+0.071 to +0.169 ns), the head on which sign-off read -0.360 ns on the eleventh run.
- Hold margin of global route's repair: 0.15 ns (``GRT_HOLD_SLACK_MARGIN``), since sign-off's extraction of the eleventh run read up to 0.11 ns below the repair's 0.05 ns on 36 (func) and 61 (capture) endpoints into scan data pins.
- Capture relations between the test clock lines. The first global route of this run (with the above) read capture hold -2.563 ns at the slow corner into ``u_quad0/win_wr_data[48]`` and ``smp_data`` on the global route's parasitics, where the tree's placement estimates read +0.199 ns, and its hold repair ran over 3,000 iterations on those pins with TNS falling from -472 to -178 ns; it was stopped. The cause is the global route of the test clocks' port nets: ``tclk_q0`` and ``tclk_q2`` enter at the north edge's middle (x = 1,466 um) and their input buffers stand beside partitions 0 and 2 (x = 1,243 um), and the eleventh run's guides for those nets reach x = 86 um, the die's west edge. The repair at global route now leaves the relations between ``tclk_top`` and the ``tclk_q`` clocks to the repair after the tree and to sign-off, and ``flow/biya_adsb/post_global_route.tcl`` gives their hold checks back before the SDC is written. Placing each test clock's input buffer beside its port, so that the port net is short, is the fix at the cause; it changes the tree and is not in this run.

Clock tree
----------

The tree builder's result is the eleventh run's (same placement and settings). After it: 56 far-register buffers, the test clock lines and the partitions' clock delays as before, then repair: setup from -6.676 ns on 1,035 endpoints, 736 hold buffers (903 on the eleventh run), two rounds against rebuffer chains, slew and capacitance repair (317 buffers), the reset tree, and hold again. The stage ended at setup +0.07 ns and hold +0.05 ns on scaled placement estimates (+0.07 and +0.04 on the eleventh run), in 32 minutes.

Global route
------------

Both global routes ended with no overflow (19.78% usage) after 30 extra rounds, and both repairs ended on the segment head ``u_hub/u_lane1.capture_data[1]`` at about -1.0 ns in shift on the global route's parasitics, where placement estimates read +0.169 ns (the eleventh run: -1.078 ns against -0.437 ns, and -0.360 ns at sign-off). The hold repair's 0.15 ns margin found 3,302 (A) and 3,359 (B) endpoints under it, took 40 minutes, ended at +0.047 ns (A) with one buffer kept (RSZ-0064), and gained nothing against the 0.05 ns margin. Figures of the written databases on the global route's parasitics, scaled to sign-off's corners (an OpenROAD session of their own on each ``5_1_grt.odb``; the eleventh run's database read the same way):

=====================================  ===================  ===================  ====================
Global route's database                Eleventh run         Run A                Run B (slew bound)
=====================================  ===================  ===================  ====================
repair of slew and capacitance         37 buffers           35 buffers           1,282 buffers,
                                                                                 510 cells sized
func setup, worst (clk)                -0.38 ns             -0.64 ns             -0.26 ns
                                       (``product_imag``)   (``product_real``)   (``product_real``)
func hold, worst (clk)                 +0.03 ns             +0.05 ns             +0.05 ns
delay cells from ``scan_in`` to the    366 (up to 13 an     78 (up to 4)         167 (up to 7)
partitions                             input)
register clock pins, worst slew        240 ps               96 ps                96 ps
(slow)
stage time                             32 min               73 min               103 min
=====================================  ===================  ===================  ====================

Both runs went on to detailed routing side by side (A on 8 threads, B on 6, so that the two stay within the machine's 15 cores). The worst capture hold at the partitions' inputs on the global route's parasitics stays at -2.56 ns (slow) in both, and ``input819/A``, the input buffer of ``tclk_q0``, reads 3.12 ns of slew on its detoured port net; sign-off decides both on the routed database.

Detailed route and sign-off of run A
------------------------------------

Run A's detailed route (8 threads, beside run B's on 6) went from 48,679 violations in its first iteration to 0, and the router's antenna repair took three rounds (355, 11 and 1 violations), each routed again to 0; the stage took 1 hour 49 minutes. Fill, the final report and the GDS followed (``make eco-biya_adsb``, which takes no ECO round for the top). The routed picture is runs/biya_adsb_route14.png.

Sign-off ran on it with ``--only lock,design,structure,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`` (shift variant, output ``build/signoff/biya_adsb-shift-t14``); the benches, gatesim, equivalence, crossings, power, IR, DRC and LVS were not run on it. Excerpt of its report::

   PASS  grid, routing (6 of 6), antenna, macros, parasitics, corners, placement, structure, sdc, constrained, exceptions
   fail setup/func/slow_1p08V_125C: -0.71995 ns ... u_hub/u_sequencer/delayed$_DFF_PN0_/Q to u_hub/u_lane2.win_wr_data[7]$_DFF_PN0_/D; 62 of 26805 endpoints miss, by 12.2 ns in all
   fail hold/capture/slow_1p08V_125C: -0.64769 ns ... scan_in[31] to u_quad3/scan_in[7]; 58 of 39290 endpoints miss, by 6.916 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.40545 ns ... scan_in[31] to u_quad3/scan_in[7]; 78 of 39290 endpoints miss, by 3.659 ns in all
   fail setup/shift/slow_1p08V_125C: -0.63321 ns ... u_quad1/scan_out[5] to u_hub/u_lane1.capture_data[1]$_DFF_PN0_/SCD; 4 of 26788 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.64771 ns ... scan_in[31] to u_quad3/scan_in[7]; 7 of 25617 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_hub/u_lane3.win_wr_data[26]$_DFF_PN0_/Q 360.2 fF (at most 300)
   FAIL  clocks       18 of 19 items passed
        fail pending/*: nothing fails under the pending row biya_adsb:clocks: remove the row
   SIGNOFF FAIL biya_adsb-shift (not signed off): 13 passed; failed: clocks; open: slack, electrical

=====================================  ===============================================  ===============================================
Class (sign-off)                       Eleventh run, before its ECO                     Fourteenth run, run A
=====================================  ===============================================  ===============================================
func setup, slow                       -0.721 ns, 69 endpoints, -12.93 ns in all        -0.720 ns, 62 endpoints, -12.2 ns in all
func hold, fast and typical            -0.060 ns, 36 endpoints (fast)                   met
capture and shift hold                 -0.061 ns, 61 endpoints (fast)                   -0.648 ns (slow), -0.405 ns (fast), up to 78
                                                                                        endpoints, all ``scan_in`` into the partitions
shift setup, slow                      -0.360 ns, 2 segment heads                       -0.633 ns, 4 endpoints (the same head)
slew over the limit, slow              1 pin (3.18 ns)                                  none
capacitance over the limit, slow       11 pins (worst 506 fF)                           8 pins (worst 360 fF)
clock-pin slew, typical                6 pins, worst 307 ps                             none over 150 ps (clocks check passes)
routing, grid, antenna                 pass                                             pass
=====================================  ===============================================  ===============================================

Own checks on it: hold buffers 3,884 cells, 4.30% of the cell area (pass; 2.30% on the eleventh run), and the clock-tree check fails as before (clk skew 2.242 ns, insertion up to 4.260 ns; hclk 0.244 ns and 1.351 ns). Chain rules pass (32 chains, 26,629 scan flops; ``make check-chains-biya_adsb``), the shift simulation with the five staggered clocks passes on all 32 chains of 831 to 833 flops (``make scan-sim-biya_adsb``), and keep-out passes (no shape below TopMetal2 and no cell in the box; ``make keepout``). Flat timing was not run on it.

Why the scan inputs now miss hold
---------------------------------

``scan_in[31]`` to ``u_quad3/scan_in[7]`` at the slow corner in capture: the input delay counts from ``u_quad3/clk``, which the launch takes at its early arrival (5.041 ns) and the capture at its late arrival (5.593 ns); the report gives no reconvergence credit between the two (0.000), so the derates' 5% each way on the 5 ns test clock line count 0.55 ns against the path. With the library hold time of 0.688 ns, the port's buffer and its wire (0.642 ns) leave -0.648 ns. The flow's own timing of the routed database with its SDC reads the same path at -0.687 ns, and global route's database already read -0.419 ns, but global route's hold repair ended at +0.047 ns worst on its own view, so its repair did not take the slow corner's hold on these paths. At the fast corner the same pessimism is smaller (-0.405 ns). The eleventh run's delay chains, made for the launch at the ideal edge, had covered both. The fix needs the flow's repair to see these paths at the slow corner, or a budget whose launch and capture share the clock path's credit; neither is made yet.

Why the segment head got worse
------------------------------

Before global route the head ``u_hub/u_lane1.capture_data[1]`` read +0.071 ns on placement estimates and took one clock buffer (+0.169 ns). Global route's parasitics read -0.99 ns on the same path and sign-off -0.633 ns, where the eleventh run read -0.437 ns, -1.078 ns and -0.360 ns. The placement estimate does not predict the routed path from the lockup latch of partition 1 to the head, so the decision there is not reliable; the routed ECO's late clock (+0.118 ns on the eleventh run's routed database) is the stage that corrected it.

Outcome
-------

- Closed by this run: the clock-pin slew (the clocks check passes; its pending row is removed), the slew limit, func hold, and the scan inputs' delay chains (78 cells at global route, against 366).
- Still open: func setup -0.720 ns (unchanged: the sequencer's ``delayed`` into lane 2's write data and the combiner's multipliers, which run B's slew bound takes to -0.26 ns on global route's parasitics), scan-input hold at the slow and fast corners (above), the segment head's shift setup, 8 capacitance pins, the clock-tree goals.

Run B
-----

Run B (the slew bound of 1.0 ns at global route, not committed) routed on 6 threads in 2 hours 30 minutes (antenna rounds of 298, 6 and 2 violations, each routed again to 0), and went through fill, the final report and the GDS. Sign-off with the same ``--only`` list (output ``build/signoff/biya_adsb-shift-t14b``) ends ``SIGNOFF PARTIAL ... 14 passed; open: slack, electrical``: routing, grid, antenna and clocks pass. Excerpt::

   fail setup/func/slow_1p08V_125C: -0.52945 ns ... u_hub/u_combiner/g_unit[1].u_multiplier.weight_i_held[8]$_DFF_PN0_/Q to ...product_real[18]$_DFF_PN0_/D; 19 of 26807 endpoints miss, by 2.923 ns in all
   fail hold/capture/slow_1p08V_125C: -0.37035 ns ... u_hub/u_lane0.win_wr_data[48]$_DFF_PN0_/Q to u_quad0/win_wr_data[48]; 69 of 39290 endpoints miss, by 7.886 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.12418 ns ... u_sample/g_stream[1].stream_data[30]$_DFF_PN0_/Q to u_quad1/smp_data[30]; 96 of 39290 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.65923 ns ... u_quad1/scan_out[5] to u_hub/u_lane1.capture_data[1]$_DFF_PN0_/SCD; 4 of 26776 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.095831 ns ... scan_in[31] to u_quad3/scan_in[7]; 2 of 25617 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_hub/u_lane1.capture_data[25]$_DFF_PN0_/SCD 2.999 ns (at most 2.507), hold27154/X 2.79 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold27154/X 442.5 fF (at most 300)

Against run A, the slew bound takes func setup from -0.720 ns on 62 endpoints to -0.529 ns on 19 (the combiner's multipliers are now the worst, the sequencer's path is met), and the scan inputs' hold at the slow corner from -0.648 to within the fast corner's -0.096 ns, since its repair kept more delay cells on them (167 at global route). But the capture relations into the partitions' functional inputs, which global route's repair left to sign-off, now miss: -0.370 ns (slow) into ``u_quad0/win_wr_data[48]`` and -0.124 ns (fast) into ``u_quad1/smp_data[30]``, 96 endpoints at the fast corner. Leaving those relations out of that repair is therefore not safe as it stands; the test clocks' port nets (input buffers beside their ports) are the cause to remove first. Hold buffers: 3,943 cells, 4.30% of the cell area; clock tree: clk skew 2.194 ns, insertion up to 4.209 ns (fails as before).

=====================================  ===============================================  ===============================================
Class (sign-off)                       Run A                                            Run B
=====================================  ===============================================  ===============================================
func setup, slow                       -0.720 ns, 62 endpoints                          -0.529 ns, 19 endpoints
func hold                              met                                              met
capture hold                           -0.648 ns (slow), -0.405 ns (fast), ``scan_in``  -0.370 ns (slow), -0.124 ns (fast), partition
                                                                                        functional inputs, 96 endpoints (fast)
shift hold                             -0.648 ns (slow), ``scan_in``                    -0.096 ns (fast), 2 endpoints
shift setup, slow                      -0.633 ns, 4 endpoints                           -0.659 ns, 4 endpoints
slew, capacitance (slow)               0 and 8 pins                                     2 and 1 pins (a hold buffer's long wire)
clock-pin slew, routing, grid          pass                                             pass
=====================================  ===============================================  ===============================================
