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
