Partition run E: no logic under the SRAM column
===============================================

Run D routed the partition with 218 router violations left, all over the magnitude line. Run E changes the floorplan so that no logic lies under the column, and is the partition's first clean detailed route. Commit ed56499, 8 threads, slow and fast corners in the flow.

Cause
-----

In run D the magnitude line stood at the foot of the column in R0, facing a strip of logic between it and the south edge. A count of the nets with pins on both sides of each SRAM, over the column's width, in run D's global-route database gave:

=================  ===========  ===========  ===========  ==============
Nets crossing      Ring bank 0  Ring bank 1  Ring bank 2  Magnitude line
=================  ===========  ===========  ===========  ==============
Run D              0            106          106          217
Run E              0            74           74           0
=================  ===========  ===========  ===========  ==============

Of run D's 217 nets over the magnitude line, 75 were ring bank 2's read data on its way to part of the ring read multiplexer in the strip, and most of the rest were repair buffers (104 nets) and clock nets (15) between the strip and registers in the lower channel. TopMetal1 is the only vertical layer over an SRAM, and global routing counted it as free, but the detailed router could not reach that many nets down their via stacks at both ends.

Fix
---

The magnitude line now stands on the core's south edge in MX, with its pins facing ring bank 2 across the lower channel, so nothing lies under the column (flow/beam_quad/macro_place.tcl). The lower channel takes the strip's height (353.7 um between the pair), and the upper channel is 152.6 um. Two intermediate trials decided the rest:

- With the lower channel open to global placement, the placer put the ring read multiplexer there, and 192 nets crossed ring banks 1 and 2. A region adjustment of 0.5 on TopMetal1 over the SRAMs, tried in the same run, raised TopMetal1's resource from 51,240 to 2,402,403 in the router's report, so it was taken out.
- With the whole lower channel closed, the logic east of the column stood at 58% of its rows, and global routing overflowed by 71, all within 50 um of the upper channel's mouth::

      Metal3          223133         92180           41.31%             2 /  0 / 15
      Metal5          402894         54733           13.58%             3 /  0 / 54

Run E keeps the lower channel's east 200 um open during global placement and the upper channel 10 um higher. Two overflows remained at the upper mouth after the stock 30 congestion rounds, still falling, and 100 rounds (GLOBAL_ROUTE_ARGS) removed them.

Results
-------

=============================================  ==================  ==================
Figure                                         Run D               Run E
=============================================  ==================  ==================
Global-route overflow                          0                   0
Setup WNS at global route (flow report)        +0.045 ns           +0.03 ns
Detailed route                                 218 violations      0 violations
Route stage time with antenna rounds           -                   17 min 24 s
Setup WNS, final report (flow SDC)             -1.30 ns            -0.53 ns
Design area (SRAMs included), utilization      -                   963,868 um2, 60%
=============================================  ==================  ==================

The detailed router reached 38 violations in its fourth round and none in its seventh, and three antenna rounds each routed clean again.

Sign-off on run E (``signoff run signoff/beam_quad.toml -D variant=func``, before any ECO) passed routing, DRC, LVS, structure and crossings, which failed on run D. It still failed:

- electrical: 53 slew misses at the slow corner, worst ``u_bank_stage1.sram_wdata[44]`` D at 4.125 ns against 2.507 ns, and 24 capacitance misses, worst ``_21117_/Y`` at 422.4 fF against 300 fF. Gates east of the column drive the channels' write-data registers over long wires.
- slack: setup -0.882 ns at the slow corner on 8 endpoints, worst ``u_input_stage.smp_valid_q`` to ``u_bank_stage2.sram_wdata[5]``. Hold -0.035 ns at the fast corner on 15 endpoints, from ``u_magnitude.sums_low`` to the magnitude line's ``A_DIN``, and -0.006 ns at the slow corner at ring bank 0's ``A_ADDR[8]``.
- clocks: one clock pin at 251.7 ps against 150 ps at the typical corner, ``u_bank_stage0.sram_addr[5]``, which the tree builder left on a trunk net between its level buffers.
- gatesim, bench, coverage, mutants, power and IR: the bench's listed workload miss.

``runs/beam_quad_place_e.png`` and ``runs/beam_quad_route_e.png`` show the placed and routed partition.

Not checked
-----------

The shift variant, the timing views and the project's own checks on the final netlist were not run on this database. The electrical, setup, hold and clock slew misses are the subject of the ECO stage that follows (flow/common/eco.tcl).
