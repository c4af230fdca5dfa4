Top level, sixteenth run: the combiner's timing change to global route
=====================================================================

The sixteenth run builds the top from synthesis with the RTL and flow of commit f4ce39e, which holds the combiner's timing change (runs/biya_adsb_combiner_timing.rst) and the fifteenth run's flow, on the partition's run G views. It was taken to global route only, to judge the RTL change there; it has not been routed.

Synthesis, placement and tree
-----------------------------

Synthesis took 51 s, global placement 9 minutes 26 s (timing-driven, with the hub fenced by unit) and the tree stage 25 minutes 50 s, all on 8 threads. The tree's repair reached +0.032 ns of setup on scaled placement estimates, and legalization of its 589 hold buffers and 683 resized cells took it to -0.30 ns, so that the stage ended at -0.37 ns and +0.05 ns of hold (the eleventh run's placement ended at +0.07 ns with the same flow).

Global route
------------

The route kept 8 overflows (Metal3 to Metal5) after its 30 extra rounds and took 24 minutes 38 s, where the fifteenth run's ended with none in 13 minutes. The flow lets congestion through to the detailed router, as on the tenth run. Repair of slew and capacitance buffered 1,433 drivers in 1,221 nets in 27 minutes, and timing repair found 231 setup and 250 hold endpoints and ended at setup -0.055 ns and hold +0.050 ns with 241 hold buffers. The stage took 1 hour 14 minutes.

Read again in a session of its own on the written database (global route's parasitics scaled to sign-off's corners), hold meets +0.05 ns everywhere, and the worst setup paths end at the enables of the scheduler's clock gates:

==========================================================  ===========
Endpoint                                                    Setup (ns)
==========================================================  ===========
``u_sched/u_addresses.g_entry[1].u_gate_entry.u_cell/GATE``  -0.49
``u_sched/u_addresses.g_entry[19].u_gate_entry.u_cell/GATE`` -0.34
``u_sched/u_addresses.g_entry[2].u_gate_entry.u_cell/GATE``  -0.32
``u_sched/u_repair.u_gate_first.u_cell/GATE``                -0.26
``u_regs/u_count_vector_drops.u_gate.u_cell/GATE``           -0.21
``u_sched/u_repair.flips[0]/D``                              -0.17
==========================================================  ===========

No combiner path is among the misses: the combiner's multiplier, at -0.27 ns on the fifteenth run's global route, no longer limits. The segment head ``u_hub/u_lane1.capture_data[27]`` reads +0.09 ns in shift. The repair's own last figure (-0.055 ns on the first of these gates) and the fresh reading (-0.49 ns) differ, where they agreed on the fifteenth run (-0.261 and -0.27 ns); the cause is not found. The worst path starts at ``u_sched/u_repair.phase[0]`` and runs through 37 cells of the repair search and the address table's match logic (7.88 ns from the register's clock pin at the slow corner) to the enable of ``g_entry[1]``'s clock gate, whose check also takes 0.333 ns of the gate's own setup::

   u_sched/u_repair.phase[0]$_DFFE_PN0P_/CLK                         4.013
   u_sched/u_addresses.g_entry[1].u_gate_entry.u_cell/GATE (arrival) 11.897
   u_sched/u_addresses.g_entry[1].u_gate_entry.u_cell/CLK           11.869
   library setup time                                                -0.333
   slack (VIOLATED)                                                  -0.489

On the eleventh run's placement the same logic did not limit. The path is the next thing to examine before this database is routed: the scheduler's placement in the east region, and whether the match result can be registered before the gate's enable.

Hold margin at global route
---------------------------

The fifteenth run met hold at global route with 0.05 ns of margin and sign-off read -0.078 ns (func) and -0.114 ns (capture and shift) at the fast corner on its routed database. A second global route from this run's tree with a margin of 0.15 ns (``HOLD_SLACK_MARGIN=0.15`` given to the stage alone, not committed) found 3,316 endpoints under the margin after the same setup repair (the fourteenth run found 3,302 with the same margin, so that count does not come from the capture relations that its global route had misread). Its repair had not ended when the session's runs were stopped, and no figure of it is kept.
