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

Not yet recorded here.
