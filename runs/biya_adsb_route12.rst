Top level, twelfth run: routed ECO on the eleventh run's database
==================================================================

The twelfth run is the routed ECO (``flow/common/eco.tcl`` with the top's own steps) on the eleventh run's routed database (runs/biya_adsb_route11.rst), with the 13 nets that shared an instance's name renamed first (``flow/biya_adsb/net_names.tcl``, as the flow now names them). It starts from the router's database each time, so that every attempt below begins from the same state. The flow is at branch run12 (commits 33802fe, 5a85d26 and the commits after them), run by the flow's own steps in a worktree, 8 threads.

What the ECO reads before it changes anything
---------------------------------------------

On the flow's extraction with the flow's SDC, scaled to sign-off's corners: setup -0.72 ns, hold -0.09 ns, 1 slew pin and 11 capacitance pins over their Liberty limits (the same pins as sign-off's electrical check on the eleventh run).

Sign-off's func mode also reads -0.71 ns from ``scan_in[16]`` into ``u_quad2/scan_in[0]`` against the one-period bound that the functional SDC puts on the scan inputs. The path runs through eleven hold delay cells that repair at global route added for capture and shift hold on that pin, and two of them drive long wires (174 and 260 fF) and take 2.1 ns each at the slow corner. The flow's SDC took the bound off when it added the test clocks, so that no repair saw it.

Changes
-------

- Driver list. The drivers that the ECO strengthens are taken against the Liberty limits (``ECO_DRIVER_LIMITS = liberty``): 9 drivers, where the design-wide 2.5 ns and 0.3 pF of the eleventh run took 241, because they also held the partitions' input pins and the strongest buffers, whose Liberty limits are wider.
- Delay cells on long wires (``flow/biya_adsb/eco_delay_cells.tcl``). A delay cell whose output slew passes 0.4 ns gets an ``sg13g2_buf_8`` at its output that takes the wire: 261 cells on this database.
- Functional bound on ``scan_in`` in the flow's SDC, kept on the main clock after the test clocks are added.
- Late register clocks (``flow/biya_adsb/eco_late_clocks.tcl``). After sizing, a register still short of setup gets clock buffers on its own clock pin while its launched paths keep 0.1 ns and its hold keeps -0.05 ns (repaired after), each with a buffer's delay to spare. The segment heads behind partition 1 use the same procedure (``flow/biya_adsb/eco_clock_buffer.tcl``).
- Hold margin 0.05 ns for the top (``ECO_HOLD_MARGIN``).
- Incremental route bound (``ECO_GRT_ARGS``), and antenna repair in a session of its own (``flow/common/eco_antennas.tcl``) from the database that the detailed route writes.

Repair
------

Every attempt gives the same repair, since it starts from the same database: the segment heads ``capture_data[1]`` from -0.360 to +0.181 ns with 6 buffers and ``add_value[27]`` from -0.114 to +0.158 ns with 3; 261 delay cells relieved; 9 drivers strengthened; sizing (55 cells up, pins swapped on 40) from -0.721 to -0.197 ns; one register, the combiner's ``product_real[18]``, clocked later with 3 buffers to +0.076 ns; 302 hold buffers. On estimates for the changed nets the result reads setup +0.06 ns and hold +0.05 ns. Legalization moved 666 cells (largest move 164.5 um) and left 1,476 nets to route again.

Attempts
--------

1. Hold margin 0.12 ns: repair found 1,886 endpoints under the margin and was adding its 1,500th buffer or so when it was stopped. Hold was met after 55 buffers; the margin is 0.05 ns since.
2. Incremental global route with the router's own bound: it dropped the non-default rules of clock nets that it had not been asked to route and had not ended after 20 minutes (the eleventh run's ECO: 37 minutes, 5,069 nets). Stopped.
3. Five rounds against congestion, congestion allowed: the route of 1,303 nets took a minute and left 398 overflows, and detailed routing reached 0 violations in 22 minutes. Antenna repair in the same session then put 25 diodes on 17 nets, and the detailed router refused the guides that it had marked congested (DRT-0352), twice. In a session of its own from the routed database, antenna repair marked no guide, and the result routed to 0 violations with no antenna left. But its rip-up had sent 53 of the rerouted nets around the die, for example a net from a relieved delay cell at x = 1,150 um to ``u_quad1/smp_data[1]`` at x = 1,582 um with guides from x = 43 to 2,952 um, and they came out of detailed routing at 1.4 to 2.0 pF where they had 0.1 to 0.4 pF (78.6 pF more wire in all). The ECO's report on its own extraction read setup -9.60 ns and hold -4.94 ns. The database was not used.
4. No rounds against congestion (``-congestion_iterations 0``): the global route's report was the same as in attempt 3, to the overflow count and the total wire length (664,063 um for 1,303 nets), so the run was stopped.
5. Tracks taken as unlimited (``-infinite_cap``): the same report again. Stopped.
6. The incremental route started after the changes, with each touched net handed to it by taking one pin off and back on: it routed no net (``rerouting 0 nets``). Stopped.

The guides of the detoured nets reach x = 43 and y = 43 um, six routing cells from the die's corner, from pins that lie 430 to 550 um apart near the band, on nets of cells that repair added or resized (a relieved delay cell's buffer, the buffer ``wire14041`` that setup repair sized up). A separate session on the same database that inserts one buffer and resizes one buffer inside the incremental window, then legalizes and routes, gives guides within the pins' box (``net14009`` from x = 1,447 to 1,994 um), so the case is not reproduced by these two changes alone; locking every other cell for legalization and releasing it afterwards, as the ECO does, does not reproduce it either (``net14009`` from x = 1,440 to 1,980 um). Its cause is not found. Calling ``grt::add_net_to_route`` after a late start routed nothing either.

7. Guides from the pins' box, no global route (``ECO_GUIDES = box`` in ``flow/common/eco.tcl``): each of the 1,465 touched nets with two pins or more gets one guide over its pins' box widened by two routing cells on Metal2 to Metal5, and one routing cell around each pin on Metal1. Detailed routing accepted the guides and went from 10,657 violations after its first iteration to 2,235, 2,134, 791, 599, 471, 408, 385, 331, 297, 258, 215 and 201 after its thirteenth, then 156, 117 and 92 after its sixteenth, 3 to 10 minutes an iteration on 8 threads and slowing, where the route of attempt 3 was down to 3 by its thirteenth. It was stopped there, 95 minutes into the detailed route, for lack of time; whether it reaches 0 violations, and how its wires compare, is not known.

Result
------

No database after an ECO is kept: the only complete one (attempt 3) has the 53 detoured nets, and sign-off was not run on it. The flow now takes no ECO round on the top (``ECO_ROUNDS_biya_adsb = 0``), so that ``make eco-biya_adsb`` sends the router's database on to fill as it is, and the top's reference stays the eleventh run before its ECO. The repair itself (9 drivers, 261 relieved delay cells, 55 resized cells, 12 clock buffers and 302 hold buffers) read setup +0.06 ns and hold +0.05 ns on estimates for the changed nets; whether it holds on routed wires is not known.

Flat timing with the shift constraints' new form
------------------------------------------------

``make flat-timing`` with this branch's constraints on the eleventh run's final netlist and SPEF before its ECO (the SPEF that was written before the nets were renamed, so 11 partition clock nets lack part of their parasitics) and the partition's run G:

=====================  ============================  ==========================================================
Mode and corner        Result                        Worst path
=====================  ============================  ==========================================================
func, slow             setup -2.604 ns               ``scan_in[16]`` into partition 2 through the delay cells
func, fast             hold -0.087 ns                scan inputs in the scheduler, as sign-off reads them
capture, slow          pass (setup +0.726 ns)
capture, fast          hold -0.087 ns                as func
shift, slow            setup -0.183 ns               ``u_quad1/scan_lockup_5`` to the segment head ``u_lane1.capture_data[1]``
shift, fast            hold -0.087 ns                as func
=====================  ============================  ==========================================================

The shift mode's bound on the partitions' functional inputs now goes through their hierarchical pins in flat timing, and the eleventh run's -0.418 ns from ``u_regs/access_addr[9]`` into ``u_quad0``'s ``cfg_addr_q[7]`` is gone. What remains in shift is the segment head behind partition 1 that sign-off also reads (-0.360 ns there), which the ECO's late head clock would take.

Not run
-------

- Sign-off on any database of this run, the final report, fill and GDS after an ECO, and the own checks other than flat timing.
- A new build from synthesis with the flow SDC's bound on ``scan_in``, which the global route's hold repair would then see.
