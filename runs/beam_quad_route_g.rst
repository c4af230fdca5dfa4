Partition run G: the S4 slot rule
=================================

Run G rebuilds the partition from synthesis after the S4 change to its RTL (``rtl/reply_slot.v``, ``rtl/slot_array.v``, ``rtl/beam_quad.v``; runs/s4_format_length.rst), at commit 214caea, with the flow of run F unchanged (``make eco-beam_quad NUM_CORES=4``, then ``make views-beam_quad``). The S5 and S6 changes that followed touch only the top's RTL and the partition's bench file list, so the partition's RTL at later commits is the same.

Results so far
--------------

=============================================  ==================  ==================
Figure                                         Run F               Run G
=============================================  ==================  ==================
Synthesized cells (flow's synthesis)           16,760              16,992
Repair after the tree, flow's estimate         -                   setup +0.11 ns, hold +0.03 ns
Global route overflow                          0                   0
Detailed route violations                      0                   0 (32 minutes on 4 threads)
In-session slack after the ECO's second round  +0.07 / +0.05 ns    +0.13 / +0.12 ns
=============================================  ==================  ==================

The ECO's second round strengthened 77 drivers and routed 320 nets again. The views were written one corner a session (``make views-beam_quad``). Sign-off of both variants was started on the result at commit 77c667d and had not ended when this record was written, so the partition is not signed off on this RTL. The top's tenth run is built with run F's views and RTL.
