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

The ECO's second round strengthened 77 drivers and routed 320 nets again. The views were written one corner a session (``make views-beam_quad``).

Sign-off
--------

``signoff run signoff/beam_quad.toml -D variant=func`` on run G's final database, at commit 77c667d, passed 28 checks and failed only ``record``, since run G's figures differ from run F's in runs/signoff.csv::

   fail bench_cancel_0khz_db: 29, recorded as 30 (within 0.6)
   fail excepted_endpoints: 13900, recorded as 13884 (within 0.02)
   fail power_mw: 29.104, recorded as 30.159 (within 0.603)
   SIGNOFF FAIL beam_quad-func (not signed off): 28 passed; failed: record

The same run with ``--record``, which writes the new figures into runs/signoff.csv, ended ``SIGNOFF PASS beam_quad-func: 28 passed``, and the shift variant with ``--record`` ended ``SIGNOFF PASS beam_quad-shift: 28 passed`` (shift power 8.39 mW, drop 0.015%). The partition is signed off on run G.

=============================================  ==================  ==================
Figure (sign-off, func)                        Run F               Run G
=============================================  ==================  ==================
Setup, slow corner                             +0.246 ns           +0.359 ns
Hold, fast corner                              +0.029 ns           +0.114 ns
Functional power                               30.16 mW            29.10 mW
Static drop                                    0.04% per rail      0.071%
Clock skew (sign-off's figure)                 -                   0.215 ns
Mutants, all and control                       30 of 30, 19 of 20  100%, 100%
=============================================  ==================  ==================

The own checks on run G (``make hold-area-beam_quad check-chains-beam_quad scan-sim-beam_quad clock-tree-beam_quad``): hold buffers 1,059 cells, 3.88% of the cell area (pass); chain rules pass, 8 chains of 433 to 434 flops, each ended by a lockup latch; the shift simulation passes on all 8 chains; the clock tree meets the skew goal (0.241 ns against 0.435 ns) and misses the insertion delay goal (2.114 to 2.355 ns against 2.17 ns). The top's tenth run is built with run F's views and RTL, not run G's.
