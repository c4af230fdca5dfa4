Exit criteria on the eighteenth run and run G
=============================================

The four exit criteria were judged with ``make exit-criteria`` in the eighteenth run's worktree at commit 90f5fb3 (scripts equal to this commit's), on the top's eighteenth run after its two routed ECO rounds (runs/biya_adsb_route18.rst) with the partition's run G (runs/beam_quad_route_g.rst), and on the sign-off runs made on those databases: the top's shift variant with ``--only`` (every mode's timing), its func variant with ``--only`` (power, IR, LVS), its shift variant with ``--only lock,design,power,ir``, and the partition's two full runs of run G at commit 8273d55. The command named those runs::

   make exit-criteria TIMING_biya_adsb=build/signoff/biya_adsb-shift-t18 \
       IR_func_biya_adsb=build/signoff/biya_adsb-func-t18 IR_shift_biya_adsb=build/signoff/biya_adsb-shiftpw-t18

with the partition's runs in their default folders (``build/signoff/beam_quad-func`` and ``beam_quad-shift``). The verdict is ``Exit criteria: PASS``. The top is not signed off, since no sign-off run without ``--only`` has been made on it. ``make exit-bad`` was not run again; it passed with the eleventh run's folders (runs/exit_criteria.rst).

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Eighteenth run and run G
     - Verdict
   * - 1. Shift hold at the fast corner across every stagger boundary and partition port, within the hold-buffer limit
     - no negative hold slack; hold buffers under 10% of cell area
     - every boundary and port class meets hold in sign-off and in flat timing, the worst +0.056 ns in sign-off on the scan inputs into partition 3; hold buffers 3.88% (partition) and 1.78% (top)
     - met
   * - 2. Static drop per rail at 1.25 times the power of both workloads
     - 2% per rail, shared as 0.5% partition and 1.1% top at the simulated power
     - functional 0.706% (VSS), shift 0.237% (VSS), partition and top added and scaled; each partition counts at its own run's power of the same workload
     - met
   * - 3. Shift simulation on the final netlists with the five staggered clocks
     - every compared bit right
     - top 81,104 bits in 32 chains (845 cycles a load), partition 10,416 bits in 8 chains, none wrong
     - met
   * - 4. Chain rules on the final netlists
     - a lockup latch at every phase crossing, no chain over 110% of the mean
     - top 32 chains of 843 to 844 flops (1.001 of the mean, 26,975 scan flops), partition 8 chains of 433 to 434 flops (1.001)
     - met

Criterion 1 judges the shift mode only. Flat timing's fast-corner hold misses of the same database lie in func and capture (runs/biya_adsb_route18.rst), and its shift miss of 0.007 ns is ``scan_out[29]``'s output hold, which is a port budget and not a stagger boundary or partition port.

Shift hold by boundary
----------------------

The table is written by ``scripts/shift_hold_table.py`` (``make exit-hold``) and copied here unchanged. Each figure is the worst hold slack at the fast corner in shift mode.

.. list-table::
   :header-rows: 1

   * - Boundary or port class
     - Top sign-off (ns)
     - Flat (ns)
     - Partition sign-off (ns)
     - Worst flat path
   * - partition 0 to the top
     - +8.051
     - +7.893
     - -
     - ``u_quad0/u_window_port.win_rd_data[2]$_DFF_PN0_/Q`` to ``u_hub/u_lane0.capture_data[2]$_DFF_PN0_/D``
   * - top to partition 0
     - none
     - none
     - -
     - 
   * - top's ports to partition 0
     - +0.120
     - +0.874
     - -
     - ``scan_in[6]`` to ``u_quad0/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - partition 1 to the top
     - +16.060
     - +15.948
     - -
     - ``u_quad1/u_window_port.win_rd_data[2]$_DFF_PN0_/Q`` to ``u_hub/u_lane1.capture_data[2]$_DFF_PN0_/D``
   * - top to partition 1
     - none
     - none
     - -
     - 
   * - top's ports to partition 1
     - +0.084
     - +0.763
     - -
     - ``scan_in[14]`` to ``u_quad1/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - partition 2 to the top
     - +3.856
     - +3.792
     - -
     - ``u_quad2/scan_lockup_0/Q`` to ``u_hub/u_lane2.capture_data[23]$_DFF_PN0_/SCD``
   * - top to partition 2
     - none
     - none
     - -
     - 
   * - top's ports to partition 2
     - +0.076
     - +0.943
     - -
     - ``scan_in[17]`` to ``u_quad2/u_tap_store.tag_b[1]$_DFF_PN0_/SCD``
   * - partition 3 to the top
     - +11.881
     - +11.814
     - -
     - ``u_quad3/scan_lockup_0/Q`` to ``u_hub/u_lane3.capture_data[23]$_DFF_PN0_/SCD``
   * - top to partition 3
     - none
     - none
     - -
     - 
   * - top's ports to partition 3
     - +0.056
     - +0.975
     - -
     - ``scan_in[31]`` to ``u_quad3/u_slots.g_slot[1].u_slot.bits[87]$_DFF_PN0_/SCD``
   * - scan inputs
     - +0.056
     - +0.763
     - +0.196
     - ``scan_in[14]`` to ``u_quad1/u_window_port.read_bank3[0]$_DFF_PN0_/SCD``
   * - scan outputs
     - +3.856
     - +3.792
     - +20.149
     - ``u_quad2/scan_lockup_0/Q`` to ``u_hub/u_lane2.capture_data[23]$_DFF_PN0_/SCD``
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
     - +8.051
     - +7.893
     - +0.248
     - ``u_quad0/u_window_port.win_rd_data[2]$_DFF_PN0_/Q`` to ``u_hub/u_lane0.capture_data[2]$_DFF_PN0_/D``
   * - events inputs
     - none
     - none
     - +0.413
     - 
   * - events outputs
     - +8.054
     - +8.023
     - +0.204
     - ``u_quad0/u_event_output.evt_last$_DFFE_PN0P_/Q`` to ``u_hub/u_event_merge.g_quad[0].last$_DFF_PN0_/D``
   * - configuration inputs
     - none
     - none
     - +0.254
     - 
   * - configuration outputs
     - +8.278
     - +8.239
     - +0.114
     - ``u_quad0/u_config.cfg_rdata[10]$_DFF_PN0_/Q`` to ``u_hub/u_config_fanout.read_value[10]$_DFF_PN0_/D``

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
     - 1,619
     - 1.78%
     - 10%

Static drop
-----------

The table is written by ``scripts/ir_summary.py`` (``make exit-ir``) and copied here unchanged. The top's functional run counts each partition at 29.10 mW, its own functional run's power.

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
     - 0.358% (1.1%)
     - 0.418%
     - 0.522%
     - 2%
   * - functional
     - VSS
     - 0.071% (0.5%)
     - 0.493% (1.1%)
     - 0.565%
     - 0.706%
     - 2%
   * - shift
     - VDD
     - 0.013% (0.5%)
     - 0.124% (1.1%)
     - 0.137%
     - 0.171%
     - 2%
   * - shift
     - VSS
     - 0.015% (0.5%)
     - 0.175% (1.1%)
     - 0.190%
     - 0.237%
     - 2%

The maps are drawn by ``scripts/drop_map.py`` from the same runs (``make drop-maps-LEVEL``), VDD left and VSS right, each on its own scale.

.. figure:: drop18_biya_adsb_func.png

   Top, functional workload

.. figure:: drop18_biya_adsb_shift.png

   Top, shift workload

.. figure:: drop18_beam_quad_func.png

   Partition, functional workload

.. figure:: drop18_beam_quad_shift.png

   Partition, shift workload
