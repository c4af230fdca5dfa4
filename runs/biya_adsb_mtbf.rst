Synchronizer MTBF
=================

Every crossing between ``clk`` and ``hclk`` passes a two-stage synchronizer: the level synchronizers ``u_sync_main`` (the ``rst_n`` level on ``hclk``) and ``u_regs.u_sync_ahb`` (the ``hclk`` copy of the AHB reset on ``clk``), the request and acknowledge synchronizers ``u_regs.u_sync_req`` and ``u_ahb.u_sync_ack``, and the reset synchronizers ``u_rst_main``, ``u_rst_hclk_main``, ``u_rst_xing`` and ``u_reset_sync`` in each partition. Synthesis maps each stage to ``sg13g2_dfrbpq_1``, and the flow's scan swap replaces it by ``sg13g2_sdfrbpq_1`` at the floorplan. The nineteenth run's clock-tree database reads ``sg13g2_sdfrbpq_1`` for all 16 stages of the top. There the first stage's output drives the second stage's D pin directly, with one more input on the same net (the scan input of the next flop in its chain, or a hold or wire buffer). ``u_rst_ahb`` is not a crossing, because ``ahb_hresetn`` is released on an ``hclk`` edge and timed as an AHB input.

Method
------

``make mtbf`` runs ``analysis/mtbf/mtbf.py``, which fills in the deck ``analysis/mtbf/synchronizer_stage.sp`` and runs ngspice 45 on the kit's schematic netlist of ``sg13g2_sdfrbpq_1`` with the kit's PSP models. The slow corner uses ``mos_ss`` at 1.08 V and 125 C, and the typical corner ``mos_tt`` at 1.2 V and 25 C. The deck clocks the first stage at 6 ns with 100 ps ramps, with ``SCE`` low and the second stage and 5 fF of wire as its load. Three events are moved against the edge: D rising, D falling, and the release of ``RESET_B`` with D high, which is what a reset synchronizer's first stage sees.

For each corner and event the script finds the balance point by bisection to 2e-21 s and then measures clock-to-Q at 17 distances from 1e-19 s to 1e-11 s ahead of it, on the side that captures the new value. It fits clock-to-Q = a - tau ln(distance) on the nine points from 1e-17 s to 1e-13 s, where the curve is straight. Further out the flop is not yet deeply metastable, and closer in the simulator's own accuracy takes over. The window T0 is 2 exp((a - t_cq0) / tau), where t_cq0 is the clock-to-Q with the event 1 ns ahead of the edge. The factor 2 takes the side that keeps the old value to be as wide as the side that was measured.

The MTBF is exp(t_r / tau) / (T0 f_clk f_data). The resolution time t_r is the capturing clock's period less its setup uncertainty (0.261 ns on ``clk``, 0.6 ns on ``hclk``), which stands for skew, jitter and the wire between the stages, less the second stage's setup time from the kit's Liberty view of the corner (the worst of its D tables at 60 ps slews), and less the first stage's t_cq0. Data synchronizers take the larger tau and the larger T0 of the two data edges. The specification and the interface give ``hclk`` one frequency, 50 MHz, and no range, so every ``hclk`` figure is at 20 ns.

The data rates are assumptions:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Data rate
     - Reason
   * - ``u_regs.u_sync_req``, ``u_ahb.u_sync_ack``
     - 20,000,000 toggles/s
     - two toggles a transfer, and at most one transfer in five ``hclk`` cycles, because every transfer has at least four wait states
   * - ``u_sync_main``, ``u_regs.u_sync_ahb``
     - 2 toggles/s
     - one reset a second, which is far more than a payload sees, and both edges of the level
   * - reset synchronizers
     - 1 release/s each, 4 for the four partitions together
     - one reset a second, and only the release reaches a clock edge, since assertion is asynchronous

Results
-------

The generated table is analysis/mtbf/results.rst. The flop's figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Event
     - t_cq0 (ps)
     - tau (ps)
     - T0 (s)
   * - slow
     - data rise
     - 318.5
     - 105.77
     - 4.68e-11
   * - slow
     - data fall
     - 320.2
     - 105.96
     - 6.94e-11
   * - slow
     - reset release
     - 318.5
     - 105.62
     - 4.73e-11
   * - typical
     - data rise
     - 207.0
     - 56.86
     - 2.57e-11
   * - typical
     - data fall
     - 210.3
     - 57.06
     - 3.80e-11
   * - typical
     - reset release
     - 207.0
     - 56.85
     - 2.56e-11

Each fit leaves at most 2.1 ps between a point and the line. At the slow corner t_r is 7.772 ns on ``clk`` and 18.738 ns on ``hclk`` (setup 0.342 ns, t_cq0 0.320 ns), and at the typical corner 8.010 ns and 18.976 ns.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - MTBF, slow (years)
     - MTBF, typical (years)
   * - ``u_sync_main``
     - ``hclk``
     - 2.9e71
     - 2.2e139
   * - ``u_regs.u_sync_ahb``
     - ``clk``
     - 1.4e26
     - 3.3e55
   * - ``u_regs.u_sync_req``
     - ``clk``
     - 1.4e19
     - 3.3e48
   * - ``u_ahb.u_sync_ack``
     - ``hclk``
     - 2.9e64
     - 2.2e132
   * - ``u_rst_main``
     - ``clk``
     - 5.3e26
     - 1.7e56
   * - ``u_rst_hclk_main``
     - ``hclk``
     - 1.5e72
     - 2.3e140
   * - ``u_rst_xing``
     - ``clk``
     - 5.3e26
     - 1.7e56
   * - ``u_reset_sync``, four partitions together
     - ``clk``
     - 1.3e26
     - 4.2e55

All synchronizers together have an MTBF of 1.4e19 years at the slow corner, set by the request synchronizer. The reset assumption does not decide this. With every reset pulsing at the specification's minimum length of 60 ns without pause (16.7 million toggles a second for the two level synchronizers, and a release every 120 ns), the lowest reset figure is 1.6e19 years (the four partitions together). The margin is also wide against tau. At the slow corner tau would have to grow to about 215 ps, twice the figure found, before the request synchronizer's MTBF fell to 1,000 years.

The script was run a second time with ``--tolerances "reltol=1e-7 abstol=1e-16 vntol=1e-10"`` (ngspice's options, ten times tighter). tau moved by at most 0.7 ps and T0 by at most 9%, and every MTBF kept its power of ten. Two runs with the same options can differ by 0.1 ps in a point, which moves the third digit of a typical MTBF. In that run one point of the slow reset release (3.2e-15 s) lay 20 ps below the line, so the tighter options are not cleaner, and the committed table uses the default ones.

Not modelled
------------

- The cell's layout parasitics, since the kit's netlist is a schematic, and the real wire and second load between the stages, which the deck replaces by 5 fF.
- The clock and data slews of the routed design, local mismatch and supply noise.
- The fast corner, whose tau is shorter.
- The side of the balance point that keeps the old value, taken to be as wide as the measured side.
- Clock jitter and skew beyond the setup uncertainty, and the second stage's own metastability.
- The partitions' stages on a routed partition. They are the same cell on the same ``clk`` period and take the same figures.
