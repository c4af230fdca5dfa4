Release of rst_n on hclk
========================

Cause
-----

The AHB slave decided on ``main_running``, the level of ``rst_n`` from ``u_sync_main``, and cleared its request fields (``xfer_write``, ``xfer_addr``, ``xfer_wdata``) with ``u_rst_hclk_main``, a reset synchronizer of ``rst_n`` on ``hclk``. The first stage of the one is held to a setup time and the first stage of the other to a recovery time, with other wires, so a release near an ``hclk`` edge E0 can reach them on different edges. When ``u_sync_main`` took the release on E0 and ``u_rst_hclk_main`` on E1, ``main_running`` was high from E1 while the fields were held clear through E2. A transfer sampled on E2 then ended OKAY as a read of ``CTRL`` at address 0, so a write to ``PASS_CONF`` was lost and a read of it returned ``CTRL``.

Fix
---

The request fields have no reset, and ``u_rst_hclk_main`` is removed, so the slave reads ``rst_n`` through ``u_sync_main`` alone. ``ahb_hresetn`` must not clear the fields, since the main side can still take them before it sees that reset, and ``rst_n`` needs no clear of them because the main side takes them only with a request. Synthesis maps the 49 field flops to ``sg13g2_dfrbpq_1`` with ``RESET_B`` tied high (checked with Yosys on a one-flop module, not on the top). The change removes two flops and the reset net of the 49 fields, and adds no logic.

The other pairs of synchronizers of one reset were checked by reading the RTL and left as they are. ``u_rst_xing`` and ``u_regs.u_sync_ahb`` on ``clk`` can release an edge apart, but the register block writes the response fields no earlier than the third ``clk`` edge after ``u_sync_ahb`` releases. ``u_rst_ahb`` and the clear of ``u_sync_main`` are both released by ``ahb_hresetn`` on one timed ``hclk`` edge. ``u_rst_main`` and each partition's synchronizer can release an edge apart, and a vector reaches a partition's pins on the fifth ``clk`` edge after the top's release at the earliest.

Test
----

Scene ``split_main_release`` of run ``resets`` releases ``rst_n`` 1 ns ahead of an ``hclk`` edge and samples a read, then after another reset a write of 0x77, to ``PASS_CONF`` on the third edge. Each must end OKAY and take effect. On the RTL of commit bd7a9c6 the probe build deposits the first stage of ``u_rst_hclk_main`` at 0 after the edge on which ``u_sync_main`` took the release (``make probe-scenes PROBE_SCENES=split_main_release`` at the commit that added the scene):

.. code-block:: text

   [12433.2 ns] u_sync_main took the release on this edge: u_rst_hclk_main's first stage deposited at 0
   ERROR at 12614.1 ns: read of PASS_CONF on the third hclk edge after rst_n returned 0x00000005, expected 0x00000020
   ERROR at 13374.1 ns: PASS_CONF after a write on the third hclk edge after rst_n (0x002c) reads 0x00000020, expected 0x00000077 under mask 0xffffffff
   Probe bench: run resets, scene split_main_release:  BENCH FAIL: 4 errors in run resets

The other two errors of that run said that the address phase was sampled on edge 4, because the scene's edge count rounded a half up. The first sign-off bench run on the mended RTL showed the same two errors and no other, and the count now truncates. With the count mended, sign-off's bench passes run ``resets`` with the scene on the mended RTL, where no second synchronizer is left to deposit.

``signoff run signoff/biya_adsb.toml --only lock,design,bench`` on the mended RTL:

.. code-block:: text

   [32834.1 ns]  read sampled on hclk edge 3 after the release, ended with  OKAY
   [33434.1 ns] write sampled on hclk edge 3 after the release, ended with  OKAY
   PASS  bench        21 of 21 items passed, 291 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL biya_adsb-func (not signed off): 3 passed; not run: coverage, mutants, ...

.. list-table::
   :header-rows: 1

   * - Scene ``split_main_release``
     - RTL of bd7a9c6, probe build with the deposit
     - Mended RTL, sign-off bench
   * - Read of ``PASS_CONF`` sampled on the third edge
     - OKAY, 0x00000005 (``CTRL``)
     - OKAY, 0x00000020
   * - Write of 0x77 sampled on the third edge
     - OKAY, ``PASS_CONF`` keeps 0x20
     - OKAY, ``PASS_CONF`` reads 0x77

Not checked
-----------

The probe build was not run on the mended RTL, so its two checks of the scene (``u_sync_main``'s first stage and the request fields after the transfer) have not run, and neither has ``make probe-scenes`` with the other scenes or ``make probe-bench``. A run with ``--only lock,design,bench,coverage,mutants`` passed bench (21 of 21) and coverage (3 of 3 items), and its mutants check had not ended when this record was written. Sign-off's gatesim and crossings checks, ``make reset-sim``, synthesis and timing were not run with this change. ``analysis/mtbf/results.rst`` still lists ``u_rst_hclk_main``, because ``make mtbf`` was not run after it left the synchronizer list.
