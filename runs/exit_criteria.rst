Exit criteria on the eleventh run and run G
===========================================

The four exit criteria were judged with ``make exit-criteria`` at commit d968fb4 on the top's eleventh routed run before its ECO (runs/biya_adsb_route11.rst; its final netlist, its SPEF as the flow wrote it, before 13 nets were renamed apart from instance names, so 11 partition clock nets lack part of their parasitics there) with the partition's run G (runs/beam_quad_route_g.rst), and on the sign-off runs made on those databases: the top's shift variant with ``--only`` (every mode's timing, power and IR), the top's func variant with ``--only`` (power, IR, LVS), and the partition's two full runs of run G. The command named those runs::

   make exit-criteria TIMING_biya_adsb=<top shift run> TIMING_beam_quad=<partition func run> \
       IR_func_biya_adsb=<top func run> IR_shift_biya_adsb=<top shift run> \
       IR_func_beam_quad=<partition func run> IR_shift_beam_quad=<partition shift run>

``make exit-bad`` passed with the same runs named. The verdict is ``Exit criteria: FAIL``, on criterion 1. Neither database is the final one; the top is not signed off.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Eleventh run and run G
     - Verdict
   * - 1. Shift hold at the fast corner across every stagger boundary and partition port, within the hold-buffer limit
     - no negative hold slack; hold buffers under 10% of cell area
     - sign-off -0.040 ns on ``scan_in[30]`` into partition 3, every other boundary and port class met; flat timing +2.785 ns at worst there; hold buffers 3.88% (partition) and 2.30% (top)
     - missed
   * - 2. Static drop per rail at 1.25 times the power of both workloads
     - 2% per rail, shared as 0.5% partition and 1.1% top at the simulated power
     - functional 0.679% (VSS), shift 0.228% (VSS), partition and top added and scaled; each partition counts at its own run's power of the same workload
     - met
   * - 3. Shift simulation on the final netlists with the five staggered clocks
     - every compared bit right
     - top 80,048 bits in 32 chains, partition 10,416 bits in 8 chains, none wrong
     - met
   * - 4. Chain rules on the final netlists
     - phases crossed only through a lockup latch, no chain over 110% of the mean
     - top 32 chains of 831 to 833 flops (longest 1.001 of the mean), partition 8 chains of 433 to 434, every crossing through a latch
     - met

1. Shift hold
-------------

``make exit-hold`` (table written by ``scripts/shift_hold_table.py``): the top's and the partition's sign-off figures are each endpoint's worst hold path at the fast corner in shift mode, and the flat column is flat timing across the levels with the shift constraints (``scripts/shift_hold_flat.tcl``).

.. list-table::
   :header-rows: 1

   * - Boundary or port class
     - Top sign-off (ns)
     - Flat (ns)
     - Partition sign-off (ns)
     - Worst flat path
   * - partition 0 to the top
     - +8.405
     - +8.025
     - -
     - ``u_quad0/u_window_port.win_rd_data[2]$_DFF_PN0_/Q`` to ``u_hub/u_lane0.capture_data[2]$_DFF_PN0_/D``
   * - top to partition 0
     - none
     - none
     - -
     - 
   * - top's ports to partition 0
     - +0.225
     - +2.999
     - -
     - ``scan_in[6]`` to ``u_quad0/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - partition 1 to the top
     - +16.330
     - +16.124
     - -
     - ``u_quad1/u_window_port.win_rd_data[45]$_DFF_PN0_/Q`` to ``u_hub/u_lane1.capture_data[45]$_DFF_PN0_/D``
   * - top to partition 1
     - none
     - none
     - -
     - 
   * - top's ports to partition 1
     - +0.212
     - +2.994
     - -
     - ``scan_in[14]`` to ``u_quad1/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - partition 2 to the top
     - +4.171
     - +4.005
     - -
     - ``u_quad2/scan_lockup_2/Q`` to ``u_hub/u_lane2.win_wr_data[3]$_DFF_PN0_/SCD``
   * - top to partition 2
     - none
     - none
     - -
     - 
   * - top's ports to partition 2
     - +0.627
     - +3.054
     - -
     - ``scan_in[22]`` to ``u_quad2/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - partition 3 to the top
     - +12.271
     - +12.124
     - -
     - ``u_quad3/scan_lockup_1/Q`` to ``u_hub/u_lane3.win_wr_data[46]$_DFF_PN0_/SCD``
   * - top to partition 3
     - none
     - none
     - -
     - 
   * - top's ports to partition 3
     - -0.040
     - +2.785
     - -
     - ``scan_in[30]`` to ``u_quad3/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - scan inputs
     - -0.040
     - +2.785
     - +0.196
     - ``scan_in[30]`` to ``u_quad3/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - scan outputs
     - +4.171
     - +4.005
     - +20.149
     - ``u_quad2/scan_lockup_2/Q`` to ``u_hub/u_lane2.win_wr_data[3]$_DFF_PN0_/SCD``
   * - controls inputs
     - none
     - none
     - none
     - 
   * - controls outputs
     - none
     - none
     - none
     - 
   * - samples inputs
     - none
     - none
     - +0.165
     - 
   * - samples outputs
     - none
     - none
     - none
     - 
   * - window inputs
     - none
     - none
     - +0.171
     - 
   * - window outputs
     - +8.407
     - +8.025
     - +0.248
     - ``u_quad0/u_window_port.win_rd_data[2]$_DFF_PN0_/Q`` to ``u_hub/u_lane0.capture_data[2]$_DFF_PN0_/D``
   * - events inputs
     - none
     - none
     - +0.413
     - 
   * - events outputs
     - +8.405
     - +8.221
     - +0.204
     - ``u_quad0/u_event_output.evt_data[24]$_DFF_PN0_/Q`` to ``u_hub/u_event_merge.g_quad[0].word[24]$_DFF_PN0_/D``
   * - configuration inputs
     - none
     - none
     - +0.254
     - 
   * - configuration outputs
     - +9.010
     - +8.471
     - +0.114
     - ``u_quad0/u_config.cfg_rdata[5]$_DFF_PN0_/Q`` to ``u_hub/u_config_fanout.read_value[5]$_DFF_PN0_/D``

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share of cell area
     - Limit
   * - ``beam_quad``
     - 1,059
     - 3.88%
     - 10%
   * - ``biya_adsb``
     - 2,037
     - 2.30%
     - 10%

The one miss is on the scan inputs, as on the ninth run (-0.217 ns then, on ``scan_in[22]``). Sign-off counts a scan input's budget from the port, with no latency, since it reads the partition as its Liberty view and finds no register of ``tclk_q<q>`` in the top; flat timing counts from the partition's registers, about 2.8 ns later. Sign-off's reading is the one that holds for a tester that changes ``scan_in`` on the clock's edge at the pins, so the miss stands, on the ``biya_adsb:slack`` pending row. Hold buffers (``make hold-area-LEVEL``): the partition 1,059 cells, 17,293 um2 of 446,166 um2 (3.88%); the top 2,037 cells, 33,213 um2 of 1,446,478 um2 (2.30%).

2. Static drop
--------------

``make exit-ir`` (``scripts/ir_summary.py``), from the IR reports of the sign-off runs; each partition counts in the top's run at its own sign-off run's power of the same workload:

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - ``beam_quad`` (share)
     - ``biya_adsb`` (share)
     - Sum
     - Sum at 1.25 times
     - Limit
   * - functional
     - VDD
     - 0.060% (0.5%)
     - 0.325% (1.1%)
     - 0.385%
     - 0.481%
     - 2%
   * - functional
     - VSS
     - 0.071% (0.5%)
     - 0.472% (1.1%)
     - 0.543%
     - 0.679%
     - 2%
   * - shift
     - VDD
     - 0.013% (0.5%)
     - 0.122% (1.1%)
     - 0.135%
     - 0.168%
     - 2%
   * - shift
     - VSS
     - 0.015% (0.5%)
     - 0.168% (1.1%)
     - 0.182%
     - 0.228%
     - 2%

The reports' summary lines (worst drop and total power)::

   beam_quad functional (run G):   Total power 2.91e-02 W  Worstcase IR drop VDD 7.14e-04 V, VSS 8.57e-04 V
   biya_adsb functional (eleventh): Total power 1.54e-01 W  Worstcase IR drop VDD 3.90e-03 V, VSS 5.66e-03 V
   beam_quad shift (run G):        Total power 8.39e-03 W  Worstcase IR drop VDD 1.55e-04 V, VSS 1.79e-04 V
   biya_adsb shift (eleventh):     Total power 5.58e-02 W  Worstcase IR drop VDD 1.46e-03 V, VSS 2.01e-03 V

The maps are drawn by ``scripts/drop_map.py`` from the same runs (``make drop-maps-LEVEL``), VDD left and VSS right, each on its own scale.

.. figure:: drop_biya_adsb_func.png

   Top, functional workload (eleventh run): worst 3.904 mV on VDD and 5.665 mV on VSS, in the band at the hub.

.. figure:: drop_biya_adsb_shift.png

   Top, shift workload (eleventh run): worst 1.464 mV on VDD and 2.014 mV on VSS.

.. figure:: drop_beam_quad_func.png

   Partition, functional workload (run G): worst 0.714 mV on VDD and 0.857 mV on VSS.

.. figure:: drop_beam_quad_shift.png

   Partition, shift workload (run G): worst 0.155 mV on VDD and 0.179 mV on VSS.

3. Shift simulation
-------------------

``make exit-scan`` runs ``make scan-sim-LEVEL`` on the netlists written from the routed databases and counts the bits compared (``scripts/scan_bits.py``). The top's run applies the five test clocks staggered 8 ns apart, the dead cycle and the aligned capture pulse::

   Scan simulation: 32 chains, 5 test clocks, 834 shift cycles a load
   Scan simulation: chain 16 PASS length 831 extra 1 cycles 832, capture changed 143 of 831 flops
   Scan simulation: PASS, 32 chains
   Scan bits: PASS, 80048 bits compared in 32 chains
   Scan bits: PASS, 10416 bits compared in 8 chains

4. Chain rules
--------------

``make exit-chains`` runs ``make check-chains-LEVEL`` on the same netlists::

   Chain check: mean length 832.2, longest 833, ratio 1.001
   Chain check: PASS, 32 chains, 26629 scan flops
   Chain check: mean length 433.8, longest 434, ratio 1.001
   Chain check: PASS, 8 chains, 3470 scan flops

Not checked
-----------

- The sign-off columns of criterion 1 hold each endpoint's worst path only, so a class whose path is not the worst at its endpoint is not seen there. The flat column times every class and boundary as a group.
- The top's sign-off runs used here were made with ``--only``; no full run exists for the eleventh run, and the top is not signed off.
- The routed-database ECO tried on the eleventh run (runs/biya_adsb_route12.rst) left no database, so these figures are from before it.
