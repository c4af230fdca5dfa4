Probe build of the top bench for two surviving mutants
======================================================

Two survivors of sign-off's mutant draw at the top had no test. ``pass_sequencer.v:101`` inverts bit 0 of the constant in ``(digit == 2'd3) ? 2'd0 : digit`` where the pass engine reduces time bits 23:22 mod 3, so a pass reads the wrong ring bank when both bits are set. The vector count first reaches them after 12,582,912 vectors (1.26 s of traffic), far beyond any bench run. ``scheduler.v:1118`` holds ``event_valid`` at 1 as the condition of ``S_LOAD_WAIT``. It was listed as equivalent because in 1,452 waits probed over the twelve runs the hub's merge always held the next word when the scheduler began to wait, which is an argument over those runs and not a proof.

Why a separate build
--------------------

Both tests need to see inside the design, the first to preset the top's vector count and the second to see the scheduler's state. Sign-off refuses a bench that does so. With a deposit into ``dut.u_sample.vector_index`` in the bench, its design check failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/biya_adsb_tb.v:619 dut.u_sample

Its other builds could not take it either. The gate-level runs simulate flattened netlists, and the mutant runs simulate the design as one flattened module written by Yosys with generated net names, so neither has a ``u_sample`` or ``u_sched`` to reach. The bench therefore keeps both probes under the macro ``RTL_PROBES``, which sign-off never defines, and ``make probe-bench`` (scripts/probes.mk) builds the bench with it on the RTL, with the Verilator options of sign-off's bench build, the kit's SRAM models and the two cell models in tb/cells, and runs all twelve runs. Sign-off's design check passes on the bench with the probes in place, and its bench, gate-level and mutant builds see the bench without them.

Probes
------

The time base preset runs at the start of run ``lead``, after reset and before the first vector. It deposits 0xC00000 into the top's vector count. That is the first count with bits 23:22 set, and it is a multiple of 3 and of 65,536, so the ring bank (``t mod 3``), the ring row (``t mod 512``) and the 16-bit start of every event still agree with the partitions' own counts. The case is scored with its times offset by the same amount, and ``VECTORS`` must read 0xC00000 plus the case's 2,000 vectors afterwards. Every reply time of the case then has bits 23:22 set, and so does the window of its pass.

The load-wait check runs in every cycle of every run once a reset has been applied, outside test mode. Whenever the scheduler is in ``S_LOAD_WAIT`` it requires ``event_valid`` to be high, so the wait ends in the cycle in which it begins, and each such cycle counts as a check.

Results
-------

``make probe-bench`` on the RTL after S6 and S7 (Verilator 5.046, seed 1) passed all twelve runs. Each run's checks are compared with the same run of sign-off's bench check on the same RTL (``wlm.covmut``), and the difference is the number of cycles in which the load-wait probe found the scheduler waiting:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks, probe build
     - Checks, sign-off's bench
     - Load waits checked
   * - ``workload`` (two plays)
     - 568
     - 160
     - 408
   * - ``multibeam``
     - 5,137
     - 4,829
     - 308
   * - ``queue``
     - 502
     - 134
     - 368
   * - ``errors``
     - 581
     - 233
     - 348
   * - ``ahb``
     - 1,645
     - 1,537
     - 108
   * - ``lead``
     - 179
     - 123
     - 56
   * - ``collide``, ``offsets``
     - 109, 2,331
     - 61, 2,283
     - 48 each
   * - ``under``, ``stream``, ``resets``
     - 64, 91, 545
     - 52, 79, 533
     - 12 each
   * - ``shift``
     - 68
     - 68
     - 0
   * - **all runs**
     -
     -
     - **1,728**

Every wait ended in the cycle in which it began. In run ``lead`` the preset took, and the case passed with its times offset:

.. code-block:: text

   [188.0 ns] time base preset to 0x00c00000
   lead: 2 messages received, 2 of 2 model messages matched, 0 unexpected, 0 out of order
   lead: PASSES 1, PASS_SKIPS 0, PASS_CYCLES_MAX 1142
   179 checks passed
   BENCH PASS

The bad target (``make probe-bench-bad``) builds the probe bench once more on two copies of the RTL, each changed by a sed script in tests/cases/ and switched on by a plusarg in its own run: ``probe_bank_digit.sed`` applies the ``pass_sequencer.v:101`` survivor by hand to the digit of bits 23:22 in run ``lead`` (``+bad_bank_digit``), and ``probe_load_wait.sed`` makes the merge hold back every second word of a packet in run ``workload`` (``+bad_load_wait``).

Both bad runs failed, and the target passed:

.. code-block:: text

   Probe bench: run lead +bad_bank_digit:  BENCH FAIL: 1 errors in run lead
   Probe bench: run workload +bad_load_wait:  BENCH FAIL: 260 errors in run workload
   Probe bench: the bad cases fail as they must

With the bank digit read wrongly, the pass read A's window from the wrong bank and B's re-decoded message was lost:

.. code-block:: text

   ERROR at 218247.9 ns: lead: model message 1 not received: time 12583412 beam 5 long 1 resolved 1 under 0 overlapped 1 parity_ok 1 level 187 words 00c001f4506740bb 8f0f8c62369088b0 906dca4b296f0000

With words held back, the probe reported the first wait at 171,628.6 ns, and the run failed with 260 errors. Each probe build took 26 to 28 minutes of one CPU, almost all of it in one compiler process on the largest generated file.

Sign-off
--------

``signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants --out build/signoff/wlm.covmut`` on the RTL and bench of S6 to S8 passed every check (``SIGNOFF PARTIAL``, 57 minutes on two CPUs shared with another run), and the partition's run of the same checks (``wlm.bq.covmut``) passed too:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Bench time
   * - top
     - 99.4%
     - 98.3%
     - 27 of 30
     - 18 of 20
     - 28.1 s
   * - partition
     - 99.4%
     - 99.3%
     - 30 of 30
     - 19 of 20
     - 28.9 s

The top's survivors are the same five as before, ``pass_sequencer.v:101`` and ``scheduler.v:1118`` among them, because the probes are not in sign-off's builds:

.. code-block:: text

   survivor 9 (all): rtl/noise_floor.v:56: u_quad1.u_noise_floor.update is never reset
   survivor 10 (all): rtl/pass_sequencer.v:101: bit 0 of a constant inverted in '(digit == 2'd3) ? 2'd0 : digit', in the logic of u_hub.u_sequencer.a_bank (Yosys's $mux, pin B, bit 0 of 2)
   survivor 15 (all): rtl/window_port.v:57: u_quad0.u_window_port.vector_hit[1] stuck at 1 in 'vector_hit[bank] | write_done[bank]', in the logic of u_quad0.u_window_port.bank_access
   survivor 91 (control): rtl/scheduler.v:1118: u_hub.u_event_merge.event_valid stuck at 1 as the condition of 'state <= S_LOAD_SHIFT;', in the logic of u_sched.state
   survivor 109 (control): rtl/scheduler.v:957: the case match for 'S_FIND: begin' stuck at 1, in the logic of u_sched.match_index

After main (S2, S3 and the hand-off) was merged into the branch, ``--only lock,design,bench`` passed again at both levels on the merged RTL and bench (``wlm.merged.bench``, 21 of 21 items at the top and 15 of 15 at the partition), with 30.0 s of Verilator CPU time for the top's twelve runs against 28.1 s before the merge. The workload run still prints ``FIGURE pass_cycles 2023`` and ``FIGURE sample_interval 11``. ``--only lock,design,bench,coverage,mutants`` then passed at both levels on the merged state as well (``wlm.merged.covmut`` in 44 minutes and ``wlm.merged.bq.covmut``): the same figures to the tenth of a percent as above, the same 27 of 30 and 18 of 20 with the same five survivors at the top, and 30 of 30 and 19 of 20 at the partition. ``make probe-bench`` on the merged state passed all twelve runs too, with run ``lead`` at time base 0xC00000. The bad target was not run again after the merge.

The partition's one survivor is ``event_output.v:229`` in control logic. Coverage lists the false arm of the load wait's condition (``scheduler.v:1117``) as never taken, which is what the load-wait probe checks.

Not checked
-----------

The probe build is not part of ``make ci`` or of sign-off, because each build takes about 25 minutes and CI aims at 20, so the two survivors stay in sign-off's list and are answered only by this build. The load-wait check covers the twelve runs and not every input. The preset reaches bits 23:22 but not the wrap of the 32-bit count. The probe build was run only on the RTL after S6, whose change does not touch the load wait or the pass engine, and not on the RTL at the freeze. The gate-level runs were not repeated.
