Top level, seventeenth and eighteenth runs: the scheduler's timing change
=========================================================================

Both runs build the top from synthesis on the partition's run G views, with the flow of the fifteenth run. The seventeenth takes the RTL of commit c669011 (the repair search's phase flags and the event counters' registered maximum), the eighteenth that of commit e93e11d, which also registers the search's slot index and each candidate's syndrome (runs/biya_adsb_scheduler_timing.rst). Both ran on 8 threads beside other runs. The eighteenth run goes on through detailed route and the flow's two routed ECO rounds of commit ca5853b.

Synthesis, placement and tree
-----------------------------

==================================  ==============================  ==============================
Figure                              Seventeenth run (c669011)       Eighteenth run (e93e11d)
==================================  ==============================  ==============================
Cells of the top's own logic        48,841                          48,401
Global placement                    4 min 38 s                      4 min 57 s
Tree stage                          38 min 43 s                     19 min 32 s
Hold buffers of the tree stage      1,890                           654
Setup and hold after the tree       -0.20 / +0.05 ns                +0.08 / +0.05 ns
==================================  ==============================  ==============================

The cell counts are the synthesis report's (the sixteenth run read 48,429). The seventeenth run's global route was still in its rounds against congestion after 55 minutes, when the eighteenth run's had ended, and it was stopped. It gives no global-route figure.

Global route
------------

The eighteenth run's global route kept 14 overflows (1 horizontal, 2 vertical at most in a routing cell), which the flow lets through to the detailed router, and took 42 minutes 28 seconds. Repair of slew and capacitance buffered 1,174 nets with 1,407 buffers, and timing repair found 131 setup and 310 hold endpoints and ended at setup +0.108 ns and hold +0.050 ns with 232 hold buffers. Legalization after it moved one cell by 112 um.

Read again in a session of its own on the written database (global route's parasitics scaled to sign-off's corners), 3 endpoints miss setup, where the sixteenth run had 28:

=====================================================================  ===========  ============
Endpoint                                                               Sixteenth    Eighteenth
=====================================================================  ===========  ============
``u_hub/u_lane0.signature_next_low[29]``                               +0.2         -0.13
``u_hub/u_lane0.signature_next_high[29]``                              above +0.3   -0.12
``u_sched/u_addresses.g_entry[17].u_gate_entry.u_cell/GATE``           -0.21        -0.01
``u_sched/u_addresses.g_entry[1].u_gate_entry.u_cell/GATE``            -0.49        +0.19
``u_sched/u_repair.u_gate_first.u_cell/GATE``                          -0.26        above +0.3
``u_regs/u_count_vector_drops.u_gate.u_cell/GATE``                     -0.21        above +0.3
=====================================================================  ===========  ============

The scheduler's address table keeps the clock gates nearest to zero, where the gated branch still puts each gate's clock pin ahead of the registers that launch into it. The hub's lane 0 signature registers now lead, which the sixteenth run read at +0.20 ns.

Detailed route and ECO
----------------------

The eighteenth run routed to 0 violations in 1 hour 35 minutes on 8 threads, and the router's antenna repair took four rounds (303, 12, 1 and 1 violations), each routed again to 0.

The flow's first ECO round read setup -0.23 ns and hold -0.19 ns on the router's extracted database (the flow's SDC, whose hold margins at the SRAM pins and ports are tighter than sign-off's). It moved 16 registers from clock trunks to leaf nets, resized 22 cells and added one hold buffer, and read +0.10 ns and +0.01 ns on its estimates. It routed 1,496 nets again, from 6,554 violations to 0 in 16 iterations, and its antenna session repaired 39 antenna violations, then 1, in three rounds. On its own extraction it read setup +0.10 ns and hold -0.06 ns. The second round resized 3 cells, added 2 hold buffers and routed 90 nets again.
On its own extraction the second round read setup +0.12 ns and hold -0.06 ns (the flow's SDC), with no router violation and no antenna violation.

Sign-off
--------

Sign-off ran on the final database with ``--only lock,design,structure,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,crossings`` (shift variant, output ``build/signoff/biya_adsb-shift-t18``). Every timing and electrical item passes. The run ends SIGNOFF FAIL only because the pending rows for the top's slack and electrical checks no longer match a miss::

   FAIL  electrical   28 of 29 items passed, 104 s
           fail pending/*: nothing fails under the pending row biya_adsb:electrical: remove the row
   FAIL  slack        57 of 58 items passed, 105 s
           fail pending/*: nothing fails under the pending row biya_adsb:slack: remove the row
   figures: ... cell_area_um2=1.4859e+06 ... setup_slack_ns=0.12267 hold_slack_ns=0.000166 timed_endpoints=1.3542e+05 exceptions=29 excepted_endpoints=57688
   SIGNOFF FAIL biya_adsb-shift (not signed off): 15 passed; failed: slack, electrical

Both rows are removed from signoff/pending at this commit. Worst slack in each mode and corner, from sign-off's timing tables (ns):

=======  ==========================  ==========================  ==========================
Mode     Slow setup / hold           Typical setup / hold        Fast setup / hold
=======  ==========================  ==========================  ==========================
func     +0.123 / +0.165             +2.616 / +0.101             +3.143 / +0.048
capture  +1.767 / +0.165             +4.491 / +0.074             +6.005 / +0.000
shift    +0.416 / +0.165             +1.388 / +0.074             +1.959 / +0.000
=======  ==========================  ==========================  ==========================

The worst func setup path runs from the combiner's one-hot step register ``g_unit[1].select[0]`` to ``imag_multiples[24]``. The two fast-corner hold figures of +0.000 ns are the output hold of ``scan_out[29]`` (+0.000166 ns from ``u_sched/u_bits.g_entry[8].bits[88]``), which meets its budget with no margin. The worst register hold is +0.048 ns at the fast corner on a scan path inside the scheduler's bit store. No pin is over the slew, capacitance or fanout limit at any corner (worst capacitance 294.1 fF against 300 fF on ``u_hub/u_lane1.capture_data[51]``).

==========================================  ==============================  ==============================
Figure (sign-off)                           Fifteenth run, two ECO rounds   Eighteenth run, two ECO rounds
==========================================  ==============================  ==============================
func setup, slow                            -0.101 ns, 1 endpoint           +0.123 ns
hold, fast (register)                       +0.043 ns                       +0.048 ns
output hold, fast                           met                             +0.000166 ns (``scan_out[29]``)
shift setup, slow                           +0.325 ns                       +0.416 ns
pins over slew, capacitance, fanout         0                               0
cell area                                   1,451,500 um2                   1,485,900 um2
==========================================  ==============================  ==============================

Own checks
----------

On the final database: ``make check-chains-biya_adsb`` passes (32 chains of 843 to 844 flops, 1.001 of the mean, 26,975 scan flops), ``make scan-sim-biya_adsb`` passes on all 32 chains with the five staggered clocks, ``make keepout`` passes, and ``make hold-area-biya_adsb`` reads 1,619 hold cells, 1.78% of the cell area (0.70% on the fifteenth run before its ECO). ``make clock-tree-biya_adsb`` fails as before:

.. code-block:: text

   Clock tree: clk, 13007 sinks, insertion delay 2.784 to 5.431 ns, skew 2.647 ns (report_clock_skew 2.874 ns)
   Clock tree:   earliest u_quad1/clk, latest u_hub/u_combiner/g_component[21].hold[7]$_DFF_PN0_/CLK
   Clock tree: hclk, 94 sinks, insertion delay 1.179 to 1.447 ns, skew 0.268 ns (report_clock_skew 0.907 ns)
   Clock tree: FAIL, clk skew 2.647 ns over 0.435 ns, clk insertion delay 5.431 ns over 2.17 ns

The picture runs/biya_adsb_route18.png is ``make route-image-biya_adsb`` of this database.

``make flat-timing`` times the top with the partitions' run G netlists and SPEF in every mode at both corners. Setup is met everywhere, and hold is met at the slow corner and missed at the fast corner:

.. code-block:: text

   Flat timing: biya_adsb_func slow setup WNS 0.303 TNS 0.000, hold WNS 0.144 TNS 0.000 ns, 82876 endpoints, 26 unconstrained
   Flat timing: biya_adsb_func fast setup WNS 3.056 TNS 0.000, hold WNS -0.103 TNS -0.190 ns, 82876 endpoints, 26 unconstrained
   Flat timing: biya_adsb_capture slow setup WNS 0.905 TNS 0.000, hold WNS 0.121 TNS 0.000 ns, 109951 endpoints, 32 unconstrained
   Flat timing: biya_adsb_capture fast setup WNS 5.306 TNS 0.000, hold WNS -0.154 TNS -0.480 ns, 109951 endpoints, 32 unconstrained
   Flat timing: biya_adsb_shift slow setup WNS 0.424 TNS 0.000, hold WNS 0.179 TNS 0.000 ns, 82677 endpoints, 32 unconstrained
   Flat timing: biya_adsb_shift fast setup WNS 1.948 TNS 0.000, hold WNS -0.007 TNS -0.021 ns, 82677 endpoints, 32 unconstrained

The func and capture misses are one path, from ``u_quad3/u_window_port.win_rd_data[2]`` to ``u_hub/u_lane3.capture_data[2]``, which sign-off times through the partition's Liberty view and meets. The shift miss is ``scan_out[29]``'s output hold from ``u_sched/u_bits.g_entry[8].bits[88]``, which sign-off reads at +0.000166 ns. The routed ECO repairs hold on the top's own view of the partitions, so it did not see the first of them.

Power, drop and LVS
-------------------

The func variant with ``--only lock,design,power,ir,lvs,levels`` (output ``build/signoff/biya_adsb-func-t18``) passes power, IR and LVS: 155.9 mW in the functional workload at the typical corner with each partition at its own functional run's 29.1 mW, static drop 0.493% on VSS and 0.358% on VDD against 1.1% (at the clock tree's buffers in the band's middle), and LVS over 246,910 instances and 64,177 nets with no open, short or port fault. Its levels check fails, because the partition's sign-off reports are older than the top-level RTL files that the partition's sign-off also read::

   fail beam_quad: build/signoff/beam_quad-func/report.json says PASS, but changed since: rtl/chip_combiner.v, rtl/complex_multiplier.v, rtl/event_counter.v, rtl/parity_repair.v, rtl/real_multiplier.v

The shift variant with ``--only lock,design,power,ir`` (output ``build/signoff/biya_adsb-shiftpw-t18``) passes both: 56.93 mW in the shift workload, and static drop 0.175% on VSS and 0.124% on VDD.

A func run with ``--only lock,design,size,frozen,equiv,rtl,gatesim,levels,goals,faults,rebuilt`` (output ``build/signoff/biya_adsb-logic-t18``) passes size (48,395 cells at synthesis), equiv, rtl (one of 41,053 compare points, ``product_real[10]`` of a multiplier, rests on 20,000 random cycles) and gatesim (24 runs on the final netlist). It fails levels as above, and its goals check errs, since that subset measures no bench figure and no die area.

DRC ran alone with ``--only lock,design,drc`` (output ``build/signoff/biya_adsb-drc-t18``) and passed, 862 KLayout rules in 37 minutes, with the partition and the SRAM as black boxes and density not checked::

   PASS  drc          3 of 3 items passed, 2229 s

The partition's sign-off reads every RTL file of the project, so its reports of commit 77c667d no longer covered the top's new RTL. Both variants were run again on run G's database at commit 8273d55 with ``--record`` (outputs ``build/signoff/beam_quad-func`` and ``beam_quad-shift``), and both end ``SIGNOFF PASS`` with 28 checks passed and the figures already in runs/signoff.csv. The top's levels check then passes (``--only lock,design,levels``, output ``build/signoff/biya_adsb-levels-t18``).

Full sign-off, func variant
---------------------------

With the top's slack and electrical rows out of signoff/pending and the partition signed off again, ``signoff run signoff/biya_adsb.toml -D variant=func --record`` ran on the same database at commit 90f5fb3 (output ``build/signoff/biya_adsb-func``) and ended in 42 minutes::

   PASS  drc          3 of 3 items passed, 2526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biya_adsb-func: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are the ones above (setup +0.123 ns, hold +0.000166 ns on ``scan_out[29]``'s output budget, 155.9 mW, drop 0.493%), with 48,395 cells at synthesis, and runs/signoff.csv holds them. The shift variant's full run was started after it, since two DRC sessions side by side would not fit the machine's memory beside the rest; the first attempt to run both together was stopped.
