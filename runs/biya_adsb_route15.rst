Top level, fifteenth run: test clock buffers at their ports
===========================================================

The fifteenth run takes the eleventh run's placement (RTL of the second review, partition run G views) through a new tree, global route, detailed route, fill and GDS with the flow and RTL of commit 2661f12, which is before the combiner's timing change (runs/biya_adsb_combiner_timing.rst), so the combiner paths below are the old ones.

Changes
-------

- Test clock input buffers. The input buffer of each test clock port now stands beside its port before its line is built (``place_at_port`` in ``flow/biya_adsb/test_clocks.tcl``). On the fourteenth run the buffers of ``tclk_q0`` and ``tclk_q2`` stood beside the partitions, 1.3 mm from the ports in the north edge's middle, and global route took those port nets round by the die's west edge, where the repair then read capture hold -2.56 ns that placement estimates read as +0.20 ns. Each line now starts at its port and runs down the channel, with 7 repeaters and 8 to 10 delay buffers for each partition's line (2 or 3 repeaters and 19 to 30 delay buffers before).
- Global route's repair keeps every capture relation and aims at 0.05 ns of hold again. The false paths between ``tclk_top`` and the ``tclk_q`` clocks and their removal after global route are gone, and so is the 0.15 ns margin.
- Slew bound. Global route's repair of slew and capacitance takes a design limit of 1.0 ns (``GRT_MAX_TRANSITION_NS``), the fourteenth run's variant B. It buffered 1,310 drivers in 1,171 nets.
- Segment heads are no longer clocked later before global route on placement estimates, which had read the head ``u_hub/u_lane1.capture_data[1]`` at +0.071 ns where sign-off read -0.633 ns.

Global route
------------

The route ended with no overflow (19.76% usage) in 773 s. Repair then found 171 setup and 65 hold endpoints (3,302 under the 0.15 ns margin on the fourteenth run) and ended at setup -0.261 ns on ``g_unit[1].u_multiplier.product_real[17]`` and hold +0.051 ns with 64 hold buffers. Read again in a session of its own on the written database (global route's parasitics scaled to sign-off's corners), every hold check meets +0.05 ns, the scan inputs into the partitions read +0.20 ns and more, capture hold into ``u_quad0/win_wr_data`` +0.11 ns, and the segment head +0.12 ns in shift, where the fourteenth run read -0.99 ns. The scan inputs carry 151 cells to the partitions (78 on the fourteenth run), since the repair now acts on their slow-corner hold.

Two attempts to clock the segment heads later and repair hold once more after global route failed in the flow's last step, with ``EST-0005`` (parasitics estimated after ``global_route -start_incremental``) and with ``EST-0104`` (inconsistent parasitics state in the hold repair after the guides were written). Before failing, the routine found no head short of its 0.1 ns margin on global route's parasitics. The database taken into the flow's last step was written first, and the step that the committed flow runs (``flow/biya_adsb/post_global_route.tcl``: supply connections) was applied to it in a session of its own, so the routed database is the one that the committed flow builds.

Detailed route
--------------

Detailed routing reached 0 violations, and the router's antenna repair took two rounds (286 and 5 violations), each routed again to 0. The stage took 1 hour 38 minutes on 8 threads.

Sign-off
--------

Sign-off ran on the routed database with ``--only lock,design,structure,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,crossings`` (shift variant, output ``build/signoff/biya_adsb-shift-t15``)::

   PASS  crossings    13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   OPEN  electrical   22 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hub/u_lane3.estimate_acc[13]$_DFF_PN0_/Q 376.2 fF (at most 300)
   OPEN  slack        50 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.31206 ns (at least 0), u_hub/u_combiner/g_unit[1].u_multiplier.weight_i_held[8]$_DFF_PN0_/Q to u_hub/u_combiner/g_unit[1].u_multiplier.product_real[18]$_DFF_PN0_/D; 10 of 26805 endpoints miss, by 1.193 ns in all
         fail hold/func/typ_1p20V_25C: -0.044179 ns (at least 0), u_hub/u_lane3.add_value[27]$_DFF_PN0_/Q to u_hub/u_lane3.win_wr_data[27]$_DFF_PN0_/SCD; 14 of 26670 endpoints miss, by 0.2171 ns in all
         fail hold/func/fast_1p32V_m40C: -0.078139 ns (at least 0), u_hub/u_lane3.signature_next_high[9]$_DFF_PN0_/Q to u_hub/u_lane3.signature[41]$_DFF_PN0_/D; 84 of 26670 endpoints miss, by 2.246 ns in all
         fail hold/capture/fast_1p32V_m40C: -0.11427 ns (at least 0), scan_in[2] to u_quad0/scan_in[2]; 87 of 39290 endpoints miss, by 2.526 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.11426 ns (at least 0), scan_in[2] to u_quad0/scan_in[2]; 87 of 25617 endpoints miss, by 2.525 ns in all
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       18 of 18 items passed
   PASS  sdc          38 of 38 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL biya_adsb-shift (not signed off): 15 passed; open: slack, electrical

Worst slack in each mode and corner, from sign-off's timing tables (ns):

========  ==========================  ==========================  ==========================
Mode      Slow setup / hold           Typical setup / hold        Fast setup / hold
========  ==========================  ==========================  ==========================
func      -0.312 / +0.017             +2.687 / -0.044             +3.251 / -0.078
capture   +2.248 / +0.017             +4.888 / -0.050             +6.357 / -0.114
shift     +0.326 / +0.017             +1.334 / -0.050             +1.927 / -0.114
========  ==========================  ==========================  ==========================

=====================================  ======================================  ======================================
Figure                                 Fourteenth run A                        Fifteenth run
=====================================  ======================================  ======================================
func setup, slow                       -0.720 ns, 62 endpoints                 -0.312 ns, 10 endpoints (multiplier)
func hold, fast                        met                                     -0.078 ns, 84 endpoints
capture and shift hold, slow           -0.648 ns (scan inputs)                 met (+0.017 ns)
capture and shift hold, fast           -0.405 ns, 78 endpoints                 -0.114 ns, 87 endpoints
shift setup, slow                      -0.633 ns (segment head)                +0.326 ns (same head)
capacitance pins over, slow            8 (worst 360 fF)                        1 (376 fF)
slew pins over                         0                                       0
clocks, routing, grid, antenna         pass                                    pass
=====================================  ======================================  ======================================

The fast-corner hold misses lie in lanes 0 and 3 of the hub (``signature`` data inputs, and scan inputs of ``chip_acc``, ``add_value``, ``estimate_acc`` and ``win_wr_data``) and on ``scan_in`` into partition 0; global route's repair met them with its 0.05 ns margin on its own parasitics. The capacitance pin is a lane register that drives a long net.

DRC ran with ``--only lock,design,drc`` (output ``build/signoff/biya_adsb-drc-t15``) and passed in 58 minutes, beside other runs (the partition and the SRAM taken as black boxes by their own reports, density not checked)::

   PASS  drc          3 of 3 items passed, 3508 s

The func variant with ``--only lock,design,power,ir,lvs,levels`` (output ``build/signoff/biya_adsb-func-t15``) passes all four: 153.7 mW in the functional workload at the typical corner with each partition at its own functional run's 29.1 mW, static drop 0.473% on VSS and 0.324% on VDD against 1.1% (at the hub's clock delay buffers in the band's middle), and LVS with the partition and the SRAM as black boxes::

   PASS  power        4 of 4 items passed, 742 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  lvs          11 of 11 items passed, 1028 s
   PASS  levels       1 of 1 items passed, 0 s

The shift variant with ``--only lock,design,power,ir`` (output ``build/signoff/biya_adsb-shiftpw-t15``) passes both: 55.80 mW in the shift workload, and static drop 0.168% on VSS and 0.122% on VDD.

Not run on this database: the benches, gatesim, equivalence, the RTL comparison and the goals in sign-off.

Own checks
----------

On the routed database: ``make check-chains-biya_adsb`` passes (32 chains of 831 to 833 flops, 1.001 of the mean), ``make scan-sim-biya_adsb`` passes on all 32 chains with the five staggered clocks, ``make keepout`` passes, and ``make hold-area-biya_adsb`` reads 617 hold cells, 0.70% of the cell area (4.30% on the fourteenth run A, since the scan inputs no longer carry delay chains against a phantom capture miss and global route's repair had 65 endpoints to mend instead of 3,302). ``make clock-tree-biya_adsb`` fails as before: ``clk`` skew 2.352 ns and insertion 2.048 to 4.401 ns, from partition 1's clock pin to a lane 3 register, against 0.435 ns and 2.17 ns; ``hclk`` reads 0.267 ns and 1.316 ns. Flat timing was not run on this database.

Routed ECO
----------

One round of the routed-database ECO (``flow/common/eco.tcl`` and ``eco_antennas.tcl``, the scripts of commit 2661f12, ``ECO_ROUTE_END_ITERATION_biya_adsb = 4``) was run on a copy of the router's database. On its extraction scaled to sign-off's corners it read setup -0.312 ns and hold -0.16 ns (the flow's SDC, whose hold margins at the SRAM pins and ports are tighter than sign-off's). Sizing took setup to -0.053 ns, one clock buffer on ``product_real[18]`` to +0.042 ns, one driver was strengthened for the capacitance pin, and hold was repaired to +0.05 ns on its estimates with 17 hold buffers, with no segment head, delay cell or clock net to change. 24 registers were moved from clock trunks to leaf nets, and 810 nets were routed again, 4 of them on corridor guides. The ECO's detailed route went from 3,160 to 8 violations in its five iterations (4 shorts and 4 spacing violations beside lane 0's clock gates, one of them a short to VDD), and the antenna session's route that takes them on stayed at 574 violations for three iterations before it was stopped.

The same round's route was then taken again from its database with guides (``flow/common/eco_route.tcl``) without the bound, on 4 threads. It read 3,160, 1,333, 1,282 and 24 violations after its first four iterations, 8 after the fifth, and 0 after the 20th, in 36 minutes. The antenna session found no antenna violation, so it routed nothing more, and on its own extraction the result read setup -0.24 ns and hold -0.02 ns. Fill, the final report and the GDS followed with the flow's finish stage.

Sign-off with the same ``--only`` list (shift variant, output ``build/signoff/biya_adsb-shift-t15e``) ends SIGNOFF FAIL with 15 checks passed. Electrical fails only because its pending row no longer matches a miss (no pin over the slew, capacitance or fanout limit at any corner), and slack stays open on three func setup endpoints at the slow corner::

   fail setup/func/slow_1p08V_125C: -0.23707 ns (at least 0), u_hub/u_combiner/g_unit[1].u_multiplier.weight_i_held[8]$_DFF_PN0_/Q to u_hub/u_combiner/g_unit[1].u_multiplier.product_real[18]$_DFF_PN0_/D; 3 of 26805 endpoints miss, by 0.4421 ns in all
   fail pending/*: nothing fails under the pending row biya_adsb:electrical: remove the row

Every hold check meets at every corner and in every mode, the worst +0.041 ns at the fast corner (``u_hub/u_combiner/tag_magnitude[1]`` to ``decision_lane[4]``):

=======  ==========================  ==========================  ==========================
Mode     Slow setup / hold           Typical setup / hold        Fast setup / hold
=======  ==========================  ==========================  ==========================
func     -0.237 / +0.165             +2.685 / +0.093             +3.250 / +0.041
capture  +2.248 / +0.165             +4.887 / +0.093             +6.357 / +0.041
shift    +0.325 / +0.165             +1.334 / +0.093             +1.927 / +0.041
=======  ==========================  ==========================  ==========================

The three endpoints are the combiner's product stage before its timing change (runs/biya_adsb_combiner_timing.rst).

A second round from the first round's result (the flow's two-round ECO, ``ECO_ROUNDS_biya_adsb = 2``) resized 12 cells and added 14 hold buffers, and read setup +0.10 ns and hold +0.05 ns on its estimates. It routed 105 nets again, from 880 violations to 0, and the antenna session found none. Sign-off with the same list (output ``build/signoff/biya_adsb-shift-t15e2``) again passes 15 checks, finds no electrical miss, and leaves one func setup endpoint open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10087 ns (at least 0), u_hub/u_combiner/g_unit[1].u_multiplier.weight_i_held[8]$_DFF_PN0_/Q to u_hub/u_combiner/g_unit[1].u_multiplier.product_real[18]$_DFF_PN0_/D; 1 of 26805 endpoints miss, by 0.1009 ns in all

=======  ==========================  ==========================  ==========================
Mode     Slow setup / hold           Typical setup / hold        Fast setup / hold
=======  ==========================  ==========================  ==========================
func     -0.101 / +0.183             +2.685 / +0.108             +3.250 / +0.043
capture  +2.245 / +0.189             +4.885 / +0.108             +6.356 / +0.043
shift    +0.325 / +0.189             +1.334 / +0.108             +1.927 / +0.043
=======  ==========================  ==========================  ==========================

Both rounds read that path better on their estimates of the rerouted nets than sign-off did on the extracted wires, by about 0.2 ns: the first +0.042 ns against -0.237 ns, the second +0.10 ns against -0.101 ns. The late-clock step (``flow/biya_adsb/eco_late_clocks.tcl``) acts only on registers below +0.02 ns on those estimates. The first round gave ``product_real[18]`` one clock buffer, which took it from -0.053 to +0.042 ns there, and the second added none. A third round, not in the committed flow, took the late-clock step's threshold from +0.02 to +0.25 ns for one trial (``late_margin`` in ``flow/biya_adsb/eco_late_clocks.tcl``, set back afterwards). It gave 13 registers of the combiner and of lane 0's signature one clock buffer each and read +0.25 ns on its estimates, and it routed 107 nets again to 0 violations. Sign-off (output ``build/signoff/biya_adsb-shift-t15e3``) read func setup -0.099 ns on the same endpoint and hold +0.050 ns at the fast corner. The second buffer on ``product_real[18]``'s clock pin took its clock 0.098 ns later, and the data arrived 0.095 ns later at the multiplier's last ``sg13g2_xor2_1``, which drives 109 fF with 1.41 ns of slew into the register, so that the register's setup time reads 0.62 ns. That gate has no stronger size, and the top's ECO inserts no buffers in setup repair (``ECO_SETUP_SKIP_BUFFERING``), so the path stays open on this RTL. The threshold was not kept.

The power, IR, LVS and DRC checks and the project's own checks were not run on these databases.
