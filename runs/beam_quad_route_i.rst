Partition run I: the partition with its changed clock tree stage
================================================================

Run I rebuilds the partition from synthesis with the flow of commit bd7a9c6, whose tree stage hangs the SRAM clock pins on register leaves, places buffers every 200 um, bounds the macro clusters and splits clock nets over 8 loads (runs/beam_quad_clock_tree.rst). The partition's RTL is that of run H, and no later commit changes a partition file. The run was made on a new machine with an empty build folder (``make eco-beam_quad NUM_CORES=8``, then ``make views-beam_quad``), and ``runs/beam_quad_route_i.png`` is the routed partition (``make route-image-beam_quad``). The whole run took 1 hour 15 minutes, against about three hours for run H.

Results
-------

=============================================  ==================  ==================
Figure                                         Run H               Run I
=============================================  ==================  ==================
Synthesized cells (flow's synthesis)           16,763              16,763
Global route                                   no overflow         no overflow
Detailed route                                 0 violations,       0 violations,
                                               29 minutes          20 minutes (8 threads)
ECO, first round                               77 drivers,         78 drivers, 224 hold buffers,
                                               1,508 nets          909 nets routed again
ECO, second round                              76 drivers,         73 drivers, 52 hold buffers,
                                               417 nets            307 nets routed again
In-session slack after the second round        +0.13 / +0.02 ns    +0.17 / +0.12 ns (estimates)
Router violations and antennas at the end      0 and 0             0 and 0
Hold buffers (``make hold-area-beam_quad``)    1,140, 4.14%        828, 3.09%
Clock tree (``make clock-tree-beam_quad``)     skew 0.732 ns,      skew 0.719 ns,
                                               1.917 to 2.649 ns   1.421 to 2.140 ns
=============================================  ==================  ==================

Before the first ECO round the routed partition read setup -0.92 ns and hold -0.14 ns in the ECO's own session. Neither ECO round's antenna route needed more than its first pass, so the unbounded antenna routes that cost run H about two hours did not recur.

The tree now meets the insertion-delay goal of 2.17 ns and still misses the skew goal of 0.435 ns, between ``u_magnitude.history[17]`` (earliest, 1.421 ns) and ``u_window_port.win_rd_data[1]`` (latest, 2.140 ns). At the tree stage on run H's placement the same settings gave 0.419 ns, so the routed tree spreads by about 0.3 ns more than its estimate. The cause has not been traced on this run, and the miss stays in signoff/pending and in the README's targets table.

Chain rules and the shift simulation pass (8 chains of 437 to 438 flops, 3,499 scan flops, each ended by a lockup latch; ``make check-chains-beam_quad scan-sim-beam_quad``).
