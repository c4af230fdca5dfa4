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

ECO on the routed database
--------------------------

flow/common/eco.tcl works on the router's database, with parasitics that
flow/common/extract.tcl writes in a session of its own. Extraction in the ECO
session itself left wires that the router then refused::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1238.4, 0.42) end=(1237.44, 4.62), layer Metal2 on net win_rd_data[28]

The ECO moves 17 registers that the tree builder left on clock trunk nets to
the nearest leaf net with a free load, repairs design, setup and hold, gives
each driver still over a share of its slew or capacitance limit an
``sg13g2_buf_8``, and routes again every net whose pins, cells or wire changed.
Three settings were tried on the same routed database:

=========================================  ==============  ==============  ==============  ==============
Sign-off, func variant                     No ECO          ECO 1           ECO 2           ECO 3
=========================================  ==============  ==============  ==============  ==============
Setup WNS, slow corner                     -0.882 ns (8)   -0.550 ns (3)   -0.166 ns (3)   -0.154 ns (3)
Hold WNS, fast corner                      -0.035 ns (15)  -0.032 ns (6)   -0.003 ns (1)   -0.038 ns (2)
Slew misses, slow corner                   53 pins         22 pins         2 pins          2 pins
Capacitance misses, slow corner            24 pins         22 pins         1 pin           none
Clock-pin slew at typical (limit 150 ps)   251.7 ps        pass            pass (111.5)    pass
Routing, DRC, LVS, antenna                 pass            pass            pass            pass
=========================================  ==============  ==============  ==============  ==============

ECO 1 repaired with the flow's margins and no driver step. ECO 2 (commit
05d5607) repairs setup with 0.05 ns of margin and hold with 0.1 ns, and
strengthens the 56 drivers over 88% of the limits on the routed parasitics.
Buffering every wire over 400 um instead added 990 buffers, and the incremental
global route that followed did not end in 25 minutes, so that run was stopped.
In ECO 2 the router ended with 0 violations after rerouting 1,259 nets and
three antenna rounds. ECO 3 (the flow from this record's last commit on)
repairs setup with 0.2 ns and hold with 0.12 ns of margin and takes the
drivers over 80% of the limits. It removed the capacitance miss and gained
12 ps of setup, and lost 35 ps of hold on ring bank 1's write data. ECO 3's
database is the one kept, and its figures are the ones in the pending list. The misses left in ECO 2 were ``place7093/A`` and
``_21137_/Y`` at 2.975 ns against 2.507 ns, ``wire10118/X`` at 336.8 fF against
300 fF, setup from ``u_event_output.packet_grant[0]`` to
``u_event_output.evt_data[32]``, and hold on the scan input of
``u_bank_stage0.sram_addr[4]``.

On ECO 3's database the project's own checks gave: hold buffers 4.36% of the
cell area (1,153 cells, limit 10%); 8 chains of 429 to 430 flops, each ended
by a lockup latch, with the chain rules and the shift simulation passing on
the final netlist; and clock skew 0.599 ns and insertion delay 1.918 to
2.517 ns, against the goals of 0.435 ns and 2.17 ns, missed. Sign-off's shift
variant on ECO 3 gave 10.4 mW and a static drop of 0.024% over the TopMetal1 pins.

Not checked
-----------

The functional power and drop, coverage, mutants and the gate-level workload run wait for the bench's workload run, which fails on its pass counts. Flat timing with the top was not run, since the top has no routed database.
