Partition run H: the preamble test's configuration once per vector
==================================================================

Run H rebuilds the partition from synthesis after its preamble test began to take ``CTRL``, ``THRESH``, ``RETRIG`` and the ``NOISE`` fields once per vector (``rtl/preamble_correlator.v``, ``rtl/noise_floor.v``). The partition's RTL is that of commit a2eac6a, which the later RTL changes of this record's commits leave unchanged (they touch only the top's files and the benches). The flow is that of run G (``make eco-beam_quad NUM_CORES=4``, then ``make views-beam_quad``), and ``runs/beam_quad_route_h.png`` is the routed partition (``make route-image-beam_quad``).

Results
-------

=============================================  ==================  ==================
Figure                                         Run G               Run H
=============================================  ==================  ==================
Synthesized cells (flow's synthesis)           16,992              16,763
Global route, flow's setup slack               -                   +0.02 ns, no overflow
Detailed route                                 0 violations,       0 violations,
                                               32 minutes          29 minutes (4 threads)
ECO, first round                               -                   77 drivers, 1,508 nets routed again
ECO, second round                              77 drivers          76 drivers, 417 nets routed again
In-session slack after the second round        +0.13 / +0.12 ns    +0.13 / +0.02 ns
Router violations and antennas at the end      0 and 0             0 and 0
=============================================  ==================  ==================

The first ECO round took most of the run's three hours. Its route ended with no violation, but antenna repair then placed diodes on 75 nets, and the detailed route after it kept one short on Metal5 between VDD and a signal net (669.5, 865.6 um) through all 64 of its iterations, twice, since the ECO's antenna routes of the partition have no iteration bound. The second round's route, which rips up the strengthened drivers' nets, removed the short, and its antenna check found none. A bound on the partition's ECO routes (``ECO_ROUTE_END_ITERATION_beam_quad``) would have saved about two hours here, at the risk of handing a violation to the next round; it is not set.

The views were written one corner a session from the routed database (``make views-beam_quad``), and the top's nineteenth run takes them with ``make top-views``.

Sign-off
--------

``signoff run signoff/beam_quad.toml -D variant=func --record`` and ``-D variant=shift --record`` ran side by side on run H's final database at commit 7eb400f, whose partition RTL is this record's, and both ended ``SIGNOFF PASS beam_quad-VARIANT: 28 passed`` (DRC 1,894 s and LVS 950 s of the func run's 37 minutes). runs/signoff.csv holds their figures.

=============================================  ==================  ==================
Figure (sign-off)                              Run G               Run H
=============================================  ==================  ==================
Setup, slow corner                             +0.359 ns           +0.127 ns
Hold, fast corner                              +0.114 ns           +0.024 ns
Functional power                               29.10 mW            26.86 mW
Static drop, functional                        0.071%              0.053%
Shift power                                    8.39 mW             20.78 mW
Static drop, shift                             0.015%              0.016%
Clock skew (sign-off's figure)                 0.215 ns            0.608 ns
Coverage, lines and branches                   -                   99.45%, 99.29%
Mutants, all and control                       100%, 100%          100%, 100%
=============================================  ==================  ==================

The shift power is that of run ``shift`` as it now stands, which fills every chain with 900 cycles of random data before its 300-cycle window, so the run G figure of a third-filled chain is not comparable. The functional power follows the workload, whose top-level scheduler now runs 24 passes where it ran 41, so the partitions' windows are read less often.

The project's own checks on run H (``make hold-area-beam_quad check-chains-beam_quad scan-sim-beam_quad clock-tree-beam_quad``): hold buffers 1,140 cells, 4.14% of the cell area (pass); chain rules pass, 8 chains of 437 to 438 flops (3,499 scan flops), each ended by a lockup latch; the shift simulation passes on all 8 chains; the clock tree misses both goals, skew 0.732 ns against 0.435 ns and insertion delay 1.917 to 2.649 ns against 2.17 ns, between a lockup latch's gate (``scan_lockup_6``, earliest) and an SRAM clock pin (``u_ring_bank2``, latest). Run G's tree met the skew goal at 0.241 ns. The cause has not been traced, and the row stands in signoff/pending.
