Top level, seventeenth and eighteenth runs: the scheduler's timing change
=========================================================================

Both runs build the top from synthesis on the partition's run G views, with the flow of the fifteenth run. The seventeenth takes the RTL of commit c669011 (the repair search's phase flags and the event counters' registered maximum), the eighteenth that of commit e93e11d, which also registers the search's slot index and each candidate's syndrome (runs/biya_adsb_scheduler_timing.rst). Both ran on 8 threads beside other runs. The eighteenth run goes on through detailed route and the flow's two routed ECO rounds of commit ca5853b, whose figures this record gives once they end.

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
