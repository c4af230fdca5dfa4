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

ECO on wires scaled to sign-off's corners
----------------------------------------

ECO 3's own report after rerouting read setup +0.26 ns and hold -0.01 ns,
while sign-off read -0.154 ns and -0.038 ns on the same database. Sign-off
extracts with the same rules and scales the wire capacitance by 1.12 at the
slow corner and by 0.88 at the fast corner (its SPEF's ``*C_UNIT`` line),
where the ECO had read the nominal SPEF at both. flow/common/rc_corners.tcl
now writes a copy of each extracted SPEF per corner with that scale, and the
ECO, the final views and the routed timing views read the copies. The ECO runs
in two rounds, the second from the first's result.

ECO 4 was the unchanged ECO on the scaled wires. Its first round read setup
-0.88 ns before repair and +0.05 ns after rerouting, with hold at -0.08 ns.
Its second round ended at setup -0.28 ns and hold -0.08 ns, read by the
project's own timing run on the scaled SPEF. The hold miss came from a driver
that the strengthening step, which then ran after hold repair, had put on
ring bank 1's write data::

    u_input_stage.win_wr_data_q[26] -> ... eco_drive_710976/X -> u_bank_stage1.sram_wdata[26]/D
    clock network delay 0.819 (launch), 1.348 (capture)      -0.081 slack (VIOLATED)

ECO 5 (the flow from commit 9502603 on) makes four changes: the nets that
repair adds get placement estimates (``estimate_parasitics -placement`` before
the SPEF is read, after the clock-trunk moves, since a change between the two
stops repair with ``EST-0104 inconsistent parasitics state``); drivers are
strengthened before timing repair; hold is repaired last; and setup repair
keeps buffers, because a removed buffer had merged 10 loads onto one routed
net. Its first round inserted 646 hold buffers and rerouted 1,769 nets, the
second 437. The project's own timing run on its result read setup -0.21 ns
only on ``scan_en`` paths to clock-gate enables, which the flow's SDC leaves
free at the main clock and sign-off holds at 0 in the functional mode.

=========================================  ===================  ===================
Sign-off                                   ECO 3                ECO 5
=========================================  ===================  ===================
Setup WNS, slow corner                     -0.154 ns (3)        +0.198 ns
Hold WNS, fast corner (func, capture,      -0.038 ns (2)        +0.056 ns
shift)
Slew misses, slow corner                   2 pins               none
Capacitance and fanout misses              none                 none
Clock-pin slew at typical (limit 150 ps)   pass                 138.1 ps
Port-register skew, slow corner            pass                 0.362 ns (0.5)
Routing, DRC, LVS, antenna                 pass                 pass
Cell area (um2)                            432,087              438,247
=========================================  ===================  ===================

With ECO 5 both variants of the partition's sign-off pass every check that
does not depend on the bench's workload run: lock, design, size, structure,
placement, antenna, grid, equivalence, crossings, parasitics, corners,
electrical, slack, exceptions, clocks, routing, constrained, sdc, macros, rtl,
LVS and DRC, and in the shift variant power (10.4 mW) and IR. The worst setup
path is ``u_event_output.word[2]`` to ``u_event_output.evt_data[55]``, and the
worst hold path ``u_bank_stage0.sram_addr[7]`` to the scan input of
``u_bank_stage0.read_data[40]``.

The project's own checks on ECO 5's database: hold buffers 5.00% of the cell
area (1,341 cells, limit 10%); 8 chains of 429 to 430 flops with the chain
rules and the shift simulation passing; clock skew 0.704 ns and insertion delay
1.923 to 2.627 ns against 0.435 ns and 2.17 ns, missed, now latest at a slot's
bit register.

A sixth setting, which split overloaded nets halfway to their loads and cut
the margins to 0.1 and 0.08 ns, was stopped in its first round once ECO 5 had
passed sign-off. It had been started on a misreading: the capacitance list of
ECO 5's own report was taken against the ECO's tightened limit of 0.24 pF, not
the cells' own limits, which sign-off found met.

Not checked
-----------

The functional power and drop, coverage, mutants and the gate-level workload run wait for the bench's workload run, which fails on its pass counts, and coverage and mutants also for the partition bench's held run. Flat timing with the top was not run, since the top has no routed database.
