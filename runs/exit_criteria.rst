Exit criteria on the ninth run and run F
========================================

The four exit criteria were judged on the top's ninth routed run (flow at 4f31723, RTL at 00d0744, runs/biya_adsb_route9.rst, no ECO) with the partition's run F (flow at 23b5eaf, runs/beam_quad_route_f.rst), and on the sign-off runs recorded for those databases. The scripts are those of commit 530f01d, and the command was ``make exit-criteria IR_func_biya_adsb=build/signoff/biya_adsb-func-b`` (160 s with the scan netlists already built, one OpenSTA thread and Verilator's four jobs). The top's functional IR reports come from its second functional sign-off run, because the first one ran before the partition's sign-off runs were in place. Every figure here will be taken again from the final run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Ninth run and run F
     - Verdict
   * - 1. Shift hold at the fast corner across every stagger boundary and partition port, within the hold-buffer limit
     - no negative hold slack; hold buffers under 10% of cell area
     - sign-off -0.217 ns on ``scan_in[22]`` into partition 2, every other boundary and port class met; flat timing +1.713 ns at worst; hold buffers 4.44% (partition) and 3.43% (top)
     - missed
   * - 2. Static drop per rail at 1.25 times the power of both workloads
     - 2% per rail, shared as 0.5% partition and 1.1% top at the simulated power
     - functional 0.394% (VSS), shift 0.222% (VSS), partition and top added and scaled
     - met, with the top's functional run counting each partition at its shift power
   * - 3. Shift simulation on the final netlists with the five staggered clocks
     - every compared bit right
     - top 77,552 bits in 32 chains, partition 10,392 bits in 8 chains, none wrong
     - met
   * - 4. Chain rules on the final netlists
     - phases crossed only through a lockup latch, no chain over 110% of the mean
     - top 32 chains of 806 to 807 flops (longest 1.001 of the mean), partition 8 chains of 433, every crossing through a latch
     - met

1. Shift hold
-------------

``make exit-hold`` reads each endpoint's worst hold path in shift at the fast corner from the sign-off runs of both levels (timing/shift/fast_1p32V_m40C/sta.tsv), times the flat design in the same mode and corner in flat timing's own session and reports the worst path of each boundary there, and reads the hold-buffer area of both routed databases. ``scripts/shift_hold_table.py`` made the tables below. A boundary row holds the paths launched in one domain and captured in another, and a port class row every path through that class of the partition's pins in either direction. The partition's own sign-off times its ports against its budgets, so it has no boundary rows.

.. list-table::
   :header-rows: 1

   * - Boundary or port class
     - Top sign-off (ns)
     - Flat (ns)
     - Partition sign-off (ns)
   * - partition 0 to the top
     - +8.013
     - +8.022
     - -
   * - top to partition 0
     - +32.932
     - +32.943
     - -
   * - top's ports to partition 0
     - +0.583
     - +2.665
     - -
   * - partition 1 to the top
     - +16.112
     - +16.061
     - -
   * - top to partition 1
     - +24.442
     - +24.402
     - -
   * - top's ports to partition 1
     - +0.117
     - +2.276
     - -
   * - partition 2 to the top
     - +4.174
     - +4.236
     - -
   * - top to partition 2
     - +16.616
     - +16.590
     - -
   * - top's ports to partition 2
     - -0.217
     - +1.713
     - -
   * - partition 3 to the top
     - +12.127
     - +12.176
     - -
   * - top to partition 3
     - +8.326
     - +8.275
     - -
   * - top's ports to partition 3
     - +0.215
     - +2.408
     - -
   * - scan inputs
     - -0.217
     - +1.713
     - +0.077
   * - scan outputs
     - +4.174
     - +4.236
     - +20.115
   * - controls (``rst_n``, ``test_mode``, ``scan_en``)
     - no hold check
     - no hold check
     - no hold check
   * - samples
     - +8.326
     - +8.275
     - +0.034
   * - window inputs
     - +8.334
     - +8.275
     - +0.034
   * - window outputs
     - +8.013
     - +8.052
     - +0.317
   * - events inputs
     - +8.632
     - +8.654
     - +0.148
   * - events outputs
     - +8.014
     - +8.022
     - +0.206
   * - configuration inputs
     - +8.637
     - +8.646
     - +0.029
   * - configuration outputs
     - +8.422
     - +8.335
     - +0.354

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share of cell area
     - Limit
   * - ``beam_quad`` (run F)
     - 1,225
     - 4.44%
     - 10%
   * - ``biya_adsb`` (ninth run)
     - 2,774
     - 3.43%
     - 10%

The one miss is the one that sign-off already reports, on the scan inputs. Sign-off and flat timing agree within 0.09 ns on every boundary between a partition and the top's registers, and differ by about 1.9 ns on the top's scan ports::

   sign-off, top with the partition's fast view
                              0.0000   24.0000 v input external delay
                    0.3885    0.1398   25.3245 v u_quad2/scan_in[6] (beam_quad)
                              0.4759   25.5418   library hold time
                                       -0.2173   slack (VIOLATED)

   flat timing
      0.002   25.848 ^ u_quad2/u_slots.g_slot[1].u_slot.low_conf[35]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      0.000   25.848 v input external delay
      0.000   27.677 v u_quad2/u_input_stage.win_wr_data_q[61]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      1.713   slack (MET)

The budget of ``scan_in[8q+7:8q]`` counts from the mean arrival of ``tclk_q<q>`` at its registers, which all lie in partition q. Sign-off reads the partition as its Liberty view, finds no register of that clock in the top and counts from the port with no latency. Flat timing counts from the partition's registers, 1.85 ns after the port. Sign-off's reading is the one that holds for a tester that changes ``scan_in`` on the clock's edge at the pins, so the miss stands. It is the ``biya_adsb:slack`` row of the pending list, and the fix belongs to the top's ECO (hold delay on ``scan_in[16]`` to ``scan_in[23]``, or a later tester edge, which the integration notes give).

2. Static drop
--------------

``make exit-ir`` reads the sign-off IR reports of both workloads at both levels, adds the two levels' worst drop per rail and scales the sum to 1.25 times the power (``scripts/ir_summary.py``). ``make drop-maps-LEVEL`` draws each map from the solver's voltage file (``scripts/drop_map.py``), VDD on the left and VSS on the right, each on its own scale from no drop (dark blue) to the worst of the two rails (red). The top's maps show only the top's own cells, so the partitions stand blank.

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
     - 0.037% (0.5%)
     - 0.213% (1.1%)
     - 0.251%
     - 0.313%
     - 2%
   * - functional
     - VSS
     - 0.044% (0.5%)
     - 0.271% (1.1%)
     - 0.315%
     - 0.394%
     - 2%
   * - shift
     - VDD
     - 0.010% (0.5%)
     - 0.122% (1.1%)
     - 0.131%
     - 0.164%
     - 2%
   * - shift
     - VSS
     - 0.010% (0.5%)
     - 0.168% (1.1%)
     - 0.178%
     - 0.222%
     - 2%

The reports' summary lines::

   beam_quad functional (run F):  Total power 3.02e-02 W  Worstcase IR drop VDD 4.47e-04 V, VSS 5.32e-04 V
   biya_adsb functional (ninth):  Total power 7.30e-02 W  Worstcase IR drop VDD 2.56e-03 V, VSS 3.25e-03 V
   beam_quad shift (run F):       Total power 8.44e-03 W  Worstcase IR drop VDD 1.16e-04 V, VSS 1.23e-04 V
   biya_adsb shift (ninth):       Total power 5.55e-02 W  Worstcase IR drop VDD 1.46e-03 V, VSS 2.01e-03 V

The top's functional run counts each partition at 8.44 mW, the partition's shift figure, and not at the 30.16 mW of the partition's own functional run. The top then draws about 160 mW. Drop scales with current, so the top's share would be about 0.59% and the sum at 1.25 times about 0.79%, still within 2%. That is an estimate, not a run.

.. figure:: drop_biya_adsb_func.png

   Top, functional workload (ninth run): worst 2.563 mV on VDD and 3.254 mV on VSS, in the band at the hub.

.. figure:: drop_biya_adsb_shift.png

   Top, shift workload (ninth run): worst 1.460 mV on VDD and 2.014 mV on VSS.

.. figure:: drop_beam_quad_func.png

   Partition, functional workload (run F): worst 0.447 mV on VDD and 0.532 mV on VSS, the VSS peak at the east edge of the SRAM column.

.. figure:: drop_beam_quad_shift.png

   Partition, shift workload (run F): worst 0.116 mV on VDD and 0.123 mV on VSS.

3. Shift simulation
-------------------

``make exit-scan`` runs ``make scan-sim-LEVEL`` on the netlists written from the routed databases and counts the bits that the simulation compares (``scripts/scan_bits.py``): in each chain, every bit of two patterns shifted through without capture, every flop after the load, and every bit of the unload. The top's run applies the five test clocks staggered 8 ns apart, the dead cycle and the aligned capture pulse::

   Scan simulation: 32 chains, 5 test clocks, 808 shift cycles a load
   Scan simulation: chain 16 PASS length 806 extra 1 cycles 807, capture changed 65 of 806 flops
   Scan simulation: PASS, 32 chains
   Scan bits: PASS, 77552 bits compared in 32 chains
   Scan bits: PASS, 10392 bits compared in 8 chains

The simulation of the top took 203 s, most of it to build the netlist with Verilator, and the partition's 50 s.

4. Chain rules
--------------

``make exit-chains`` runs ``make check-chains-LEVEL`` on the same netlists::

   Chain check: mean length 806.1, longest 807, ratio 1.001
   Chain check: PASS, 32 chains, 25796 scan flops
   Chain check: mean length 433.0, longest 433, ratio 1.000
   Chain check: PASS, 8 chains, 3464 scan flops

Each top chain crosses phases once, through its partition chain's lockup latch. The latches of chains 16 to 31 hold their bit for a whole cycle and add one, which the chain definitions state and the simulation checks.

Bad inputs
----------

``make exit-bad`` runs each new script on a bad input in tests/cases and passes only when each fails as it must (5 s): a top whose partition is an abstract (``make_gds_cells_bad.py``), an abstract with a signal pin in the keep-out (``keepout_lef_bad.lef``), a chain file with a broken chain (``chain_definitions_bad.txt``), a flat report with a hold miss of 0.12 ns (``shift_hold_flat_bad.txt``), a top drop of 1.8% a rail (``ir_bad.txt``), a simulation log without one chain's line (``scan_sim_bad.txt``) and a voltage file with a row cut short (``drop_map_bad.csv``).

Not checked
-----------

- The sign-off columns of criterion 1 hold each endpoint's worst path only, so a class whose path is not the worst at its endpoint is not seen there. The flat column times every class and boundary as a group.
- The hold-buffer check counts buffers named ``hold<N>`` at the top of the hierarchy. On the ninth run 120 more hold delay cells carry a module's prefix (``u_ahb/hold13133`` and others). With them the top's share is 3.58%, still within the limit.
- The top's functional drop is measured with the partitions at their shift power (above).
- Neither level is signed off, and no ECO has run on the ninth run. The final run will change every figure here.
