AHB reset crossing into the main clock
======================================

Cause
-----

``ahb_hresetn`` reset the AHB slave and also fed the main side's crossing reset directly, through ``rst_both_n = rst_n & ahb_hresetn`` into the two-stage synchronizer ``u_rst_xing`` on ``clk``. The port is timed from ``hclk`` with the 10 ns AHB input budget, and every crossing between the clocks is bounded to 8.695 ns. The path from the port into ``u_rst_xing`` therefore starts after the bound and cannot meet it, whatever the layout. The top's fourth band run read -4.26 ns on it after the clock tree (runs/biya_adsb_band.rst).

Fix
---

The main side's copy is now taken from a two-stage reset synchronizer on ``hclk`` (``u_rst_ahb``, the ``reset_sync`` wrapper), which asserts at once and releases on the second ``hclk`` edge. ``rst_both_n`` is ``rst_n & rst_ahb_n``. The slave is still reset by the port directly, and its ``settle`` flop now follows ``rst_ahb_n``, so ``ahb_hreadyout`` stays low until the copy on ``clk`` can have released. The first access after ``ahb_hresetn`` waits two ``hclk`` cycles longer than before.

The flow SDC releases ``test_mode``, so the port still reaches the ``clk`` flops there through the two reset bypasses. That path is live only in capture and shift, where the port has no input delay and a bound of 8.695 ns, and the flow now bounds it to 18.695 ns from ``hclk``, which is the same 8.695 ns after the port's 10 ns.

Timing
------

OpenSTA on the synthesized netlist (``make synth-biya_adsb``) with the slow Liberty views, ideal clocks and no wire load, against the functional SDC. The earlier figure is from the netlist synthesized from the RTL before the change.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Before
     - After
   * - ``ahb_hresetn`` to ``u_rst_xing`` (``clk``)
     - recovery under the 8.695 ns crossing bound
     - -2.384 ns (arrival 10.845 ns)
     - no such path
   * - ``u_rst_ahb.stage2`` to ``u_rst_xing`` (``clk``)
     - recovery under the 8.695 ns crossing bound
     - no such path
     - +7.924 ns (arrival 0.509 ns)
   * - ``ahb_hresetn`` to ``u_rst_ahb`` and the slave (``hclk``)
     - recovery in the 20 ns period
     - +8.438 ns
     - +8.420 ns
   * - ``ahb_hresetn`` through the bypasses to ``u_regs`` (``clk``), flow SDC
     - recovery
     - -3.539 ns under 8.695 ns
     - +6.457 ns under 18.695 ns (-3.543 ns under 8.695 ns)

::

   Startpoint: u_rst_ahb.stage2$_DFF_PN0_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_rst_xing.stage1$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
      0.509   data arrival time
      8.432   data required time
      7.924   slack (MET)

The path was not timed at placement or after the clock tree.

Sign-off checks
---------------

``signoff run signoff/biya_adsb.toml --early`` on the new netlist passes lock, sdc (38 of 38) and constrained (26 of 26). Its exceptions check fails because the two ``scan_out`` exceptions of the functional SDC match no path while ``scan_out`` is tied low before the chains are stitched. The same run on the earlier netlist gives the same result.

The crossings check was run on the synthesized database (``1_synth.odb``) through a copy of the configuration in the build folder with only its ``odb`` changed, since the top has no final database. With the new entries it reads:

::

   pass unlisted/func: 0 crossings with no [[crossing]] entry
   pass reset/u_rst_ahb.stage2: 2 crossings
   pass synchroniser/u_ahb.xfer_req: 2 crossings
   pass qualified/u_ahb.xfer_addr: 47 crossings
   pass qualified/u_regs.xfer_rdata: 68 crossings
   pass static/scan_in: 32 crossings

It still fails on 1,910 unlisted crossings in capture and 13,963 in shift, and on ``rst_n`` reaching the partitions' ``rst_n`` pins, which it does not take as flip-flops. Those are older than this change.

Simulation
----------

The top bench (``signoff run signoff/biya_adsb.toml -D variant=func --only lock,design,bench``) passes 11 of its 12 runs. The workload run fails as before with PASSES 45 and PASS_SKIPS 18, and all 25 of the model's messages match. In the ``resets`` run the first read after ``ahb_hresetn`` is sampled 5 ``hclk`` edges after the release with 5 wait states, where it was 3 edges and 6 wait states before. That run's limit on the edge count was raised from 4 to 6, because the specified release now includes the two ``hclk`` stages. ``make reset-sim`` passes on seeds 1 to 4 with no unknown control signal in 21,978 to 22,086 samples a seed.
