CTRL.pass_enable cleared while pairs wait for the engine
========================================================

The scheduler offers a pass only while ``CTRL.pass_enable`` is set and the engine is idle. A finished stronger reply A whose message is queued can therefore have pairs that wait for the engine while another pass runs. The specification said that such an A is freed at the scheduler's next visit after ``pass_enable`` is cleared, and left open whether its pairs are still served when ``pass_enable`` is set again before that visit. No case cleared it during such a wait.

Rule
----

The scheduler's visit decides (specification, Dispatch rule). At the first visit to A's entry with ``pass_enable`` clear, A is freed, its waiting pairs get neither a pass nor a skip, and the running pass finishes and is merged. A that is not yet visited when ``pass_enable`` is set again keeps its pairs, which are offered as if passes had stayed on. This is what the scheduler and the model already did, so neither changed. The visit lies on an exact cycle of the scheduler's timing, which a write through the AHB crossing cannot aim at, so the specification tells software to keep passes off until the weaker replies have finished when it needs a known outcome.

Test
----

Case ``stop_waiting`` (model/make_cases.py) has three pairs like ``lead``: B long and A short and 7.7 dB stronger from 30 us into it, from vectors 300, 360 and 2,900 on beams 5, 9 and 1. In the model, the first A's pass takes the second pair's B from vector 1,280 to 1,384, and the second A finishes and queues its message at 1,330 while that pass runs. ``CTRL.pass_enable`` is cleared at vector 1,345 and set again at 2,850. The model frees the first A at 1,349 and the second at 1,354, completes the running pass, and runs the third pair's pass at 3,875. With passes left on, it would run three more passes for the waiting pairs at 1,393, 1,505 and 1,619. ``model/write_expected.py`` checks that a pass runs at the first write and that no pass starts or ends within 12 vectors of either write, so a write that lands up to 10 vectors late still falls in the same wait.

The ``ahb`` run plays the case after ``stop_in_pass``, from its own reset, and compares the six messages word for word with ``stop_waiting.mdl``, ``PASSES`` after each write with the model's count, and ``PASSES`` and ``PASS_SKIPS`` at the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Model
     - RTL at the freeze
     - RTL after S6
   * - Messages matched
     - 6
     - 6 of 6
     - 6 of 6
   * - ``PASSES`` after the clear and after the set
     - 0 and 1
     - 0 and 1
     - 0 and 1
   * - ``PASSES`` and ``PASS_SKIPS`` at the end
     - 2 and 0
     - 2 and 0
     - 2 and 0

The RTL at the freeze already followed the rule, so the new case passed on it from the first run (Verilator build of the top bench with the frozen RTL, seed 1, run ``ahb``):

.. code-block:: text

   case stop_waiting: write 0x00000006 to 0x0000 at vector 1345 as the model did
   case stop_waiting: PASSES 0 after the write at vector 1345, the model completed 0
   case stop_waiting: write 0x00000007 to 0x0000 at vector 2850 as the model did
   case stop_waiting: PASSES 1 after the write at vector 2850, the model completed 1
   stop_waiting: 6 messages received, 6 of 6 model messages matched, 0 unexpected, 0 out of order
   stop_waiting: PASSES 2, PASS_SKIPS 0, PASS_CYCLES_MAX 1147
   1537 checks passed
   BENCH PASS

The same lines come from the RTL after S6, in the probe build of the bench (runs/biya_adsb_mutant_probes.rst), where the run passes with 1,645 checks, the difference being the load-wait probe's. The ``ahb`` run grows by 4,300 vectors, about 1.5 s of Verilator time.

Not checked
-----------

A clear and a set again between two visits to the waiting reply, the branch in which its pairs are still served, is not played at the testbench, because the bench's write lands 0 to 10 vectors after the model's and the visits come every few vectors. The model follows the scheduler's timing cycle by cycle, but that branch is not compared with the RTL. Gate-level runs were not repeated.
