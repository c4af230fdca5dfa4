Gate-level bench of the partition
=================================

Sign-off's gatesim check runs the top's testbench with the partition's netlist in place of its RTL, from three random start states and from all ones. The top itself stays RTL in this check. It was run on run D's synthesized and final netlists with::

    signoff run signoff/beam_quad.toml -D variant=func --only gatesim --out build/signoff/gatesim

Failure
-------

At commit 456bdf1 the check passed 10 of its 24 items. The workload, collide, offsets, stream, queue, ahb and errors runs failed with both netlists, for example::

    fail synth/test=stream: fails from seed1: BENCH FAIL: 3 errors in run stream, after: ERROR at 3414.1 ns:
        30 aligned vectors: VECTOR_DROPS (0x0008) reads 0x4c6728bb, expected 0x00000000 under mask 0xffffffff
    fail synth/test=queue: fails from seed1, seed3: BENCH FAIL: 2 errors in run queue, after: ERROR at 1395194.1 ns:
        MSG_DROPS reads 4006871898, expected 3
    fail synth/test=offsets: fails from seed1: BENCH FAIL: 6 errors in run offsets, after: ERROR at 408934.1 ns:
        signature store read at 0x4778 ended with ERROR after pass 1

The seed 1 and seed 3 starts also gave extra passes, a table-full bit in STATUS and lost messages in workload, collide and offsets.

Cause
-----

The whole design was built as RTL with Verilator (``--x-initial unique``) and run with the same random starts (``+verilator+rand+reset+2 +verilator+seed+N``, and ``+verilator+rand+reset+1`` for all ones). For each of the seven failing runs, the logs of all four starts matched the gate-level logs line for line, so the partition's netlist plays no part.

A probe in that build showed the top's main reset low from time 0 in seeds 1 and 3, with the counters unchanged through reset::

    DEBUG t=0.5   rst_n=0 main.stage2=0 rst_main_n=0 vdrops=4c6728bb mdrops=eed40357
    DEBUG t=200.5 rst_n=1 rst_main_n=1            vdrops=4c6728bb mdrops=eed40357

Many of the top's registers sit behind a clock gate, and in reset their enables are low, so they get no clock edge. In this state their behavioral asynchronous reset gets no edge either, because ``u_rst_main`` starts with its second stage at 0 and ``rst_main_n`` never falls. Those registers kept their random values. The probe showed it for the event counters. The extra passes and signature store errors went away with the same change, so registers of the pass engine were among them too. In silicon the reset acts on its level. The sign-off cell models for the partition's netlist also apply it at power-on, so only the top's RTL shows the fault. Asserting ``rst_n`` as an edge in the bench could not help, because the edge does not pass through a synchronizer whose output is already low. When the top's three synchronizers were forced high at time 0 in the probe build, every run passed from every start, except the listed workload miss.

Fix
---

The top drives the test enable of its clock gates with ``scan_en | ~rst_main_n`` (``gate_force``) for the sample pipeline, hub, scheduler, message queue and register block. Every gated register of the top is then clocked while the main reset is asserted. The partitions keep ``scan_en``, so the partition's RTL and run D's netlists are unchanged.

The partitions' own gated registers have the same pattern behind their synchronizer. With the synchronizers of the top and of all four partitions forced low at time 0 in the RTL build, every run still passes except workload. Those registers are data stages that are written before they are read. They were left as they are, because changing them would need a new synthesis of the partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 456bdf1
     - aa523cb
   * - gatesim, items passed
     - 10 of 24
     - 22 of 24
   * - gatesim, failing runs (both netlists)
     - workload, collide, offsets, stream, queue, ahb, errors
     - workload
   * - workload with the netlists
     - 7 to 13 errors from seeds 1 and 3, 2 from seed 2 and all ones
     - 2 errors from every start: PASSES 46 against 49, PASS_SKIPS 18 against 13
   * - bench (RTL), both levels
     - 11 of 12 runs, workload listed
     - 11 of 12 runs, workload listed
   * - ``make reset-sim``
     - PASS, 22,068 samples
     - PASS, 22,068 samples, seeds 1 to 4

The remaining gatesim item is the workload run's known miss, which the RTL bench shows as well. It is listed in signoff/pending for both netlists.

Not run: the shift variant's gatesim, the top's synthesis and timing with the new gate enable (the top's last synthesis had 142 clock gates, which now take ``rst_main_n`` through one OR), the top's crossings check of ``rst_n`` into those enables in capture, where the synchronizer is bypassed, and the top's own gatesim check.
