Partition model for the top's shift workload
============================================

Each of the top's 32 chains starts in a partition, runs through the partition's chain of 437 or 438 flops and its lockup latch, and leaves the partition at ``scan_out`` to pass through the top's own scan flops (415 or 416 a chain on the nineteenth run, 13,299 in all). Sign-off simulates every hardened ``beam_quad`` as its RTL, which ties ``scan_out`` low because scan is inserted after synthesis. In the power workload of the shift variant, which runs on the top's final netlist, the top's own scan flops therefore shift zeros, however long the fill of bench run ``shift`` is.

Partition model
---------------

``make quad-model`` writes ``build/quad_model/beam_quad_model.v`` with ``scripts/quad_model.py``. The model is ``rtl/beam_quad.v`` with the tie-off of ``scan_out`` replaced by one shift register a chain, of the length that the partition's chain file gives. Each register shifts on ``clk`` while ``scan_en`` is high, is cleared by the partition's synchronized reset, and ends in a latch that is open while ``clk`` is low, as the inserted lockup latch is. The chain file is ``build/dft/beam_quad/chains.txt`` from ``make chains-beam_quad``. ``QUAD_CHAINS`` can name another one, and this record used run H's (8 chains of 437 to 438 flops).

What sign-off does with a model
-------------------------------

The shift variant's ``[[macro]]`` table of ``beam_quad`` was given ``model = ["build/quad_model/beam_quad_model.v"]`` (each variant took the table from an include file of its own, and the functional variant's named no model). Sign-off reads the configuration, lists the model among its inputs in report.json, and passes ``lock`` and ``design``. None of its simulations is given the model. In the last two runs ``rtl/beam_quad.v`` was also taken out of the design's file list:

===========================================  ===========================================  =====================================
Run (shift variant, ``--only``)              Partition source in the build command        Result
===========================================  ===========================================  =====================================
``lock,design,bench``                        ``rtl/beam_quad.v``                          bench passes, 132 s
``design,gatesim``, files.synth              ``rtl/beam_quad.v``                          built in about 5 min, then stopped
``design,gatesim``, final netlist            ``rtl/beam_quad.v``                          stopped while compiling
``design,bench``, RTL file left out          none listed, found through ``-I rtl``        bench passes, 210 s
``design,gatesim``, RTL file left out        none listed, found through ``-I rtl``        stopped while compiling
===========================================  ===========================================  =====================================

The final netlist for gatesim came from the nineteenth run's clock-tree database, named in a configuration that was not kept, because this build folder has no routed top. ``grep quad_model`` finds nothing in any of the six ``build.log.cmd`` files (bench, and gatesim's synthesized and final netlists, in both runs). The behaviour matches the help's section on hardened blocks ("At the top, the block is simulated as its RTL"), while its function section says that a macro uses its ``[[macro]]`` model. The power check runs the same workload on the same netlist and was not run here. A partition's final netlist given as its model (the other option) would be ignored in the same way, so its bench time was not measured. The configuration is therefore unchanged, and the shift power of the top still leaves out the activity of its own scan flops.

Shift fill of the top's scan flops
----------------------------------

``make shift-fill-biya_adsb`` stands in for that activity as an own check. ``scripts/shift_fill_sim.py`` simulates the top's netlist (``build/dft/biya_adsb/netlist.v``) with the partition model in Icarus, with the test clocks and scan data of run ``shift``: 900 fill cycles, then a window of 300. It passes when every scan flop of the top toggles in the window and every chain repeats its ``scan_in`` within the fill. ``make shift-fill-bad`` runs it with ``rtl/beam_quad.v`` and must fail. On the nineteenth run's clock-tree netlist, each run taking about 2 minutes:

.. code-block:: text

   Shift fill: 13299 of 13299 scan flops toggle in the window, 0.503 toggles a flop a cycle
   Shift fill: every chain repeats its scan_in after 852 to 855 shift cycles
   Shift fill: PASS

=============================  ============================  ===========================  ==================
Partition                      Scan flops toggling (window)  Toggles a flop a cycle       Chains filled
=============================  ============================  ===========================  ==================
RTL (as sign-off runs it)      0 of 13,299                   0.000                        0 of 32
model (``make quad-model``)    13,299 of 13,299              0.503                        32 of 32, 852 to 855 cycles
=============================  ============================  ===========================  ==================

The nineteenth run's chains are 852 to 854 flops long, longer than the eighteenth run's 843 to 844, and still within the fill of 900 cycles.

Power of the top's own cells (estimate)
---------------------------------------

The same pattern, with the top's nets and cell pins dumped over the 300-cycle window (Icarus, no delays), was read by OpenSTA in OpenROAD on the nineteenth run's clock-tree database, with the shift constraints, the typical libraries and parasitics estimated from placement. 223,040 pin activities were annotated in each run. The figures count the top's own cells and the partitions' Liberty views only, not the partitions' own shift power, which sign-off takes from their own runs. They are estimates, since the database is not routed.

=============================  ==========  =============  =====  =====  ===========
Partition, power in mW         Sequential  Combinational  Clock  Macro  Total
=============================  ==========  =============  =====  =====  ===========
RTL (as sign-off runs it)      14.6        0.2            17.6   0.0    32.4
model (``make quad-model``)    30.3        8.8            17.7   1.7    58.6
=============================  ==========  =============  =====  =====  ===========

With the chains filled, the top's own cells draw about 26 mW more in the window than sign-off's workload gives them, 81% more than with the partition's RTL.

Not run
-------

The top's power, IR, macros and levels checks need a routed top, which this build folder does not have. The gatesim runs were stopped once their build commands were written, so no gate simulation was judged. ``make shift-fill-biya_adsb`` and ``make shift-fill-bad`` need ``make chains-biya_adsb`` on both databases, so the script was run directly on a netlist written from the clock-tree database. The help's ``[sim] models``, which replaces modules by name in RTL and netlists, is reserved there for delay lines, oscillators and own cells, and was not tried.
