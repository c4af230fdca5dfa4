Biya-ADSB top: placement of the real top
=========================================

The top was synthesized from ``rtl/`` as of commit 200141b, with the four
partitions as black boxes,
given scan flops and its 32 chain segments, and placed on the floorplan of the
first run (die 3,857.28 x 2,755.2 um, partitions R0, MY, MX and R180, a band of
196.56 um, keep-out, ring, columns and six taps a rail, all unchanged). The
partition was read from copies of the abstract and the slow and fast Liberty
views that its engineer wrote from the placed partition
(``make top-views``). The routed views did not exist yet. Every timing and
drop figure below therefore rests on a placement-stage abstract and is an
estimate. The scheduler changed afterwards (commit b64065a, about 2,000 more
cells), which these runs do not include.

Synthesis and scan
------------------

=================================  =======  ======================
Unit                               Cells    Area before scan (um2)
=================================  =======  ======================
``u_hub`` lanes, merge, fan-out     12,738  230,000
``u_hub`` pass engine               20,456  294,000
``u_sched``                         11,679  251,000
``u_sample``                           974  41,600
``u_regs``                           1,663  29,500
``u_msgq``                             740  13,900
``u_ahb``                              335  6,800
Top, total                          48,643  868,000
=================================  =======  ======================

The pass engine is ``chip_combiner`` (14,714 cells with its four
multipliers), ``pass_sequencer`` (4,136) and ``signature_estimate`` (1,606).
The top has 1.7 times the cells of the sign-off ceiling (28,000) and 2.9 times
the plan's 14,000. Synthesis keeps these units as modules so that the fences
can find their cells. ``complex_multiplier`` is flattened into its parent,
because OpenSTA rejects its signed ports in a hierarchical netlist::

    [ERROR STA-0171] .../1_2_yosys.v line 108848, syntax error

The floorplan hook swapped 10,535 flops for ``sg13g2_sdfrbpq_1``.
``scan_stitch_top.tcl`` cut them, in stripes of 50 um after the placement
without pins, into 32 segments of 329 or 330 flops. Segment ``i`` starts at
``u_quad<i/8>/scan_out[i%8]`` and drives ``scan_out[i]`` from its last flop
without a latch. No segment ends on a synchronizer's first stage (the list is
``scan_chains_top.txt`` in the results). The partitions' ``scan_in`` come from
``scan_in[8q+7:8q]`` in the RTL.

Fences
------

The band between the partition rows holds about 0.6 mm2 of rows, less than
the hub alone after scan and repair (about 0.66 mm2). In the first run only
the scheduler, AHB slave and registers had a fence, at the north of the east
region. The placer put 22,489 of the hub's 30,196 cells into the east region,
and took the window lanes of ``u_quad1`` and ``u_quad3`` with them (centroids
near x = 3,000 um, 1.1 to 1.5 mm from their pins). The worst path was then
inside ``u_estimate``, whose fan-out trees spread over the east region
(9.73 ns late, 2.86 ns of it wire).

The second run keeps the pass engine as modules and gives it a fence of its
own in the east region, south of the scheduler's. Each fence is as tall as its
cells need at 60% with a tenth more for repair. The window lanes, the event
merge, the configuration fan-out and the sample pipeline have no fence. The
lanes came to rest between the pin groups and the pass fence (centroids at
x = 2,320 to 2,474 um).

``fence_buffers.tcl`` also put every free cell within 150 um of a fence into
it. With the hub free in the east region, that moved 8,057 hub cells into the
east fence before legalization, and the first run was stopped there::

    Fence cells: 8057 new cells join the fence that holds them or lies next to them

It now adds only cells whose origin lies in a fence (5,698 repair buffers in
the second run).

==============================  ====================  =====================
Area after repair               Cells (um2)           Rows (um2), density
==============================  ====================  =====================
``east_fence``                  361,877               618,475, 58.5%
``pass_fence``                  343,065               583,729, 58.8%
Band west of x = 1,100 um       50,558                181,672, 27.8%
Band, x = 1,100 to 1,900 um     100,139               145,121, 69.0%
Band east of x = 1,900 um       58,377                71,540, 81.6%
East region below the fences    140,344               357,999, 39.2%
Whole top                       1,069,522 (54,663)    2,036,987, 52.5%
==============================  ====================  =====================

Results at placement
--------------------

=====================================  ================  ============  =============
Figure                                 Stand-in top      Run 1         Run 2
=====================================  ================  ============  =============
Top cells (synthesis)                  not recorded      52,801        48,643
Buffers from ``repair_design``         4,310             8,071         8,034
Legalization, mean and largest move    150 um, 1,185 um  not run       4.9 um, 1,332 um
Legalized HPWL against global          +194%             not run       +4%
Setup WNS at the last stage reached    -15.15 ns         -9.73 ns      -7.23 ns
=====================================  ================  ============  =============

The setup figures use ideal clocks, placement parasitics, 5% derates and the
setup uncertainty of 0.261 ns, with the scan flops and clock gates in. The
second run's TNS is -17,388 ns with the constraints it ran with. Most of it
came from ``scan_en`` and ``test_mode``, which the flow leaves free and which
no mode times against the 8.695 ns clock. The flow constraints now give them
two cycles (the capture mode gives ``scan_en`` 18.8 ns), and the same
placement then reads -4,904 ns, with the worst path unchanged.

The goal of -0.43 ns is missed by logic depth in the RTL. The worst
functional paths of the second run, by units (logic cells and buffers along
the path, slow corner):

=============================================  ==========================================  =======  =====  =======
Start                                          End                                         Slack    Logic  Buffers
=============================================  ==========================================  =======  =====  =======
``u_hub/u_sequencer/tag_capture[1]``           ``u_hub/u_lane1.chip_acc[117]``             -7.23    20     11
``u_sched/step[2]``                            ``u_sched/u_bits.g_buffer[2].conf[106]``    -2.60    7      9
``u_hub/u_sequencer/delayed``                  ``u_hub/u_sequencer/b_bit[1]``              -2.37    12     13
``u_sample/gap[0]``                            ``u_sample/vector_index[30]``               -1.40    12     3
``u_sched/pass_a_time[1]``                     ``u_hub/u_sequencer/b_offset[6]``           -1.26    39     2
``u_sched/state[29]``                          ``u_msg_queue.u_macro/A_DIN[61]``           -0.90    17     6
``u_hub/u_combiner/decision_bit[3]``           ``u_hub/u_combiner/result_bits[111]``       -0.66    9      16
=============================================  ==========================================  =======  =====  =======

The first path decodes the sequencer's tag into the chip accumulators of all
four lanes. It spends 14.3 ns in cells and 0.7 ns in wire, so no placement
closes it. The buffers on the first, third and last paths drive the fan-out
of single registers to hundreds of loads.

One path fails in the functional mode's own constraints. ``ahb_hresetn``
enters ``u_rst_xing`` through ``rst_both_n`` and meets the 8.695 ns bound
between ``hclk`` and ``clk`` after its AHB input delay of 10 ns, so it can
never pass (-3.40 ns at ``u_rst_xing.stage1``, and -4.84 ns at ``u_regs``
through the reset bypass while ``test_mode`` is free in the flow).

Constraints
-----------

``constraints/biya_adsb_flow.sdc`` reads the functional mode, frees
``scan_en`` and ``test_mode`` for hold repair on the shift paths and budgets
them. ``signoff run signoff/biya_adsb.toml --early`` on ``1_2_yosys.v``
failed twice before it passed::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives input_ns
    fail input_delay/capture: ahb_haddr[0], ... msg_ready ... smp0_data[0], ...: no [[timing.port]] gives input_ns
    fail output_delay/capture: ahb_hrdata[0], ... msg_data[0], ...: no [[timing.port]] gives output_ns

    fail input_delay/capture: 317 inputs have no set_input_delay: ahb_haddr[0], ...
    fail output_delay/capture: 99 outputs have no set_output_delay: ahb_hrdata[0], ...

The limits give the functional ports budgets in func only and the scan ports
in capture and shift only, and every port needs a bound in every mode. The
scan ports in func, and the functional ports in capture and shift, now have
``set_max_delay 8.695 -ignore_clock_latency`` with ``set_false_path -hold``,
since the tester holds them or does not strobe them there. The third run
gave ``SIGNOFF PARTIAL`` (lock, exceptions, sdc 38 of 38, constrained 16 of
16), and so did a run on the placed, stitched ``3_place.odb``, whose scan
exceptions then matched paths. Neither judged a path into or out of the
partitions, because ``signoff/biya_adsb.toml`` points at the partition's
routed Liberty, which does not exist yet::

    note: there is no Liberty yet for beam_quad (build/flow/beam_quad/views/beam_quad_slow.lib), so its paths, unconstrained endpoints and unclocked registers were not judged

Global route
------------

``make grt-biya_adsb`` routed the second run's placement globally once, without a clock tree, with the partitions' abstracts as obstructions. It finished with congestion after 30 extra rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          223050        194090           87.02%             2 /  8 / 43775
    Metal3          468556        377415           80.55%             8 /  1 / 52189
    Metal4          540832        261750           48.40%             2 /  9 / 18321
    Metal5          792797        333401           42.05%            11 /  2 / 14088
    TopMetal1        79533         23927           30.08%             1 /  5 / 14138
    TopMetal2        47153         11371           24.12%             3 /  1 /  1098
    Total          2151921       1201954           55.85%            27 / 26 / 143609
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow sits mostly on Metal2 and Metal3, where the fences and the band hold the hub's 33,000 cells at up to 82% row density. The script's congestion map of the band then stopped on an odb call (``global_route.tcl, 76 Invalid method``), so this record has no map of the band. Finding R11 stays open: the plan's band was sized for a hub of a few thousand cells, and the hub's size (runs/synthesis_cells.rst) and the wide buses of its lanes must come down, or the band must widen, before the top can route.

Static drop
-----------

``make ir-biya_adsb`` solved both rails with the twelve taps as the only
sources, with vectorless power at the typical corner (clocks twice a cycle,
other nets 0.1 a cycle). The top's cells and SRAMs came to 79.5 mW (flops
72%), and each partition to 38.9 mW from its placed database under the same
assumption, so the grid carried 235 mW.

====  ==================  ==================================================
Rail  Worst drop          Note
====  ==================  ==================================================
VDD   49.6 mV (4.13%)     ``u_clkmux_top``, the root of the unbuffered clock
                          net of 2,270 pins, on one Metal1 rail
VDD   4.7 mV (0.39%)      every other node, at the lanes' clock gates
VSS   6.7 mV (0.56%)      lane clock gates in the east region, x = 3,192 um
====  ==================  ==================================================

Away from the clock root, both rails stay within the top's 1.1% (13.2 mV).
The clock root's figure stands until the tree is built.

Floorplan check
---------------

``make check-biya_adsb`` passed on ``3_place.odb`` (keep-out, obstructions,
orientations, band, pin sides, three north and three south taps a rail), and
``make check-biya_adsb-bad`` failed on its case with 9 findings, as it must.
The picture is ``runs/biya_adsb_place.png``.

Not run
-------

The clock tree, timing repair and detailed routing were not run. The
partition's routed views were not available, so no figure includes the routed
partition. The early run on the placed database and the shift-mode hold paths
at the fast corner are not covered here.

Placement of the pipelined RTL
------------------------------

The top was synthesized again at commit 1f07f52, after the scheduler's and
the hub's pipelining (runs/beam_quad_grt_sram.rst gives the partition run
whose abstract it read, run A3). The top's own logic came to 49,909 cells:

=========================  =======
Unit                       Cells
=========================  =======
``scheduler``              14,628
``chip_combiner``          13,415
``hub`` lanes and merge    11,643
``pass_sequencer``          4,309
``signature_estimate``      1,630
``register_block``          1,663
``message_queue``           1,172
``sample_pipeline``         1,050
``ahb_slave``                 335
=========================  =======

Global placement with pins did not converge. With the step bound at 1.02 it
stopped at iteration 950::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

With 1.01 the overflow of the cells outside the fences stayed between 0.95
and 0.96 from iteration 10,000 to 14,000 while the density penalty grew past
1e27, and the run was stopped. Those cells (360,214 um2) have 62.9% of the
free rows, against a target density of 0.70, so the cause is not the area
alone, and it was not found. No placement of this RTL exists, and the
paths of the earlier table are not yet confirmed fixed at placement.
