Partition clock tree on run H's placement
=========================================

Run H's routed partition missed both clock-tree goals (skew 0.732 ns against 0.435 ns, insertion delay 1.917 to 2.649 ns against 2.17 ns at the slow corner), between the gate of ``scan_lockup_6`` and the clock pin of ``u_ring_bank2``. This record traces the cause on run H's own databases and gives the tree-stage trials of the fix. Every trial starts from a copy of run H's ``3_place.odb`` and runs the flow's tree stage alone (``do-cts`` of the flow's makefile with this project's ``flow/beam_quad/config.mk``, ``NUM_CORES=4``). Every figure of a trial is read at the tree stage on placement estimates, not on a routed database.

Cause
-----

The tree settings are those of runs E to H, since ``flow/beam_quad/config.mk`` has not changed since run E. Run G's build and logs were not kept, so its tree cannot be compared line by line with run H's. The own check read skew 0.704 ns on run E, 0.639 ns on run F, 0.241 ns on run G and 0.732 ns on run H, so run G is the exception and the outcome follows the placement.

The tree builder puts every clock sink that is not a register's clock pin into one macro tree, which on this partition holds the 4 SRAM clock pins and all 25 clock gates. It sized that tree's clusters to the whole partition and then balanced it against the register tree with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
    [INFO CTS-0101]  Average sink wire length 1571.62 um
    [INFO CTS-0036]  inserted 47 delay buffers

Ring banks 0 and 2 are reached through chains of 10 and 11 ``sg13g2_buf_16`` delay buffers, and 4 more stand at the root of the register tree. Seven clock nets reach more than 400 um from their drivers with no buffer, among them ``clknet_1_1_1_clk`` (593 um), which feeds ring banks 0 and 2 and the gates of the bank stages, the slots and the window port.

At the tree stage run H's tree reads skew 0.390 ns (1.951 to 2.341 ns), latest at ``u_bank_stage1.sram_addr[8]``, which hangs on a register-tree branch of 684 um. Routed, everything under ``clknet_1_1_1_clk`` comes 0.25 to 0.37 ns later than estimated, while the other gated branches and the ungated registers move by about 0.1 ns. The routed ECO had put two ``sg13g2_buf_8`` behind the ``sg13g2_buf_16`` on that net, because its routed load broke the ECO's slew and capacitance list, and the stage to the macro leaf took 0.73 ns routed against 0.25 ns estimated::

    tree stage  clkbuf_1_1_1_clk      out 0.808   clkbuf_leaf_0_clk out 1.059
    routed      clkbuf_1_1_1_clk      out 0.672
                eco_drive_5910205     out 0.770
                eco_drive_1410753     out 0.955   clkbuf_leaf_0_clk out 1.402

The lockup latches are ordinary sinks of the register tree. They come out earliest on the routed database only because half of the macro tree came out late.

Fix
---

Three changes were made to the tree stage in the first trial, and a fourth followed from that trial.

- The SRAM clock pins are taken off the clock net before the tree (``flow/beam_quad/pre_cts.tcl``) and hung after it on the nearest register leaf with fewer than 8 loads (``flow/beam_quad/post_cts.tcl``). Each SRAM is then clocked with the registers that launch its address and data, and no delay chain is built for it.
- Buffers are placed every 200 um, as at the top, which cuts the stages of the register tree and of the gated branches.
- The macro tree's clusters are bounded to the same 200 um (``CTS_ARGS``, which repeats the flow's own flags).
- Clock nets with more than 8 loads are split after the tree. At 200 um a compact gated tree gets no buffer at its branch points, and in the first trial ``clkbuf_0_u_magnitude.history_clk`` drove 32 leaf buffers against the Liberty fanout limit of 8, which sign-off's electrical check holds on clock nets too. That trial met both tree goals and was not kept. The split halves the loads across their longer side until each part has 8 at most and gives each part a buffer of the driver's size.

Results
-------

The check is ``make clock-tree-beam_quad CLOCK_STAGE=4_cts`` on each tree's ``4_cts.odb``. Setup and hold are the flow's own figures after the tree stage's repair (``flow/common/post_cts.tcl``), at the slow and fast corners with the flow SDC.

=============================================  ==================  ==================  ==================
Figure, tree stage                             Run H               First trial         Second trial
=============================================  ==================  ==================  ==================
Flow at commit                                 5648ac1             cc05bf5             90ec674
Skew (goal 0.435 ns)                           0.390 ns            0.377 ns            0.419 ns
Insertion delay (goal 2.17 ns)                 1.951 to 2.341 ns   1.597 to 1.975 ns   1.556 to 1.975 ns
Own check                                      FAIL (insertion)    PASS                PASS
Macro-tree sinks                               29                  25                  25
Delay buffers from balancing                   47                  10                  10
Clock buffers of the tree                      1,184               1,061               1,061 and 4 split
Clock pins over the fanout limit of 8          0                   1 (32 loads)        0
Setup before and after repair                  -0.113, +0.11 ns    -0.078, +0.12 ns    -0.078, +0.12 ns
Hold before and after repair                   -0.875, +0.03 ns    -1.057, +0.03 ns    -1.057, +0.03 ns
Hold buffers                                   489                 499                 500
SRAM read path, ring banks 0, 1, 2             +1.22, +1.20,       -                   +1.02, +1.14,
                                               +1.14 ns                                +1.11 ns
=============================================  ==================  ==================  ==================

The second trial's check reads::

    Clock tree: clk, 3511 sinks, insertion delay 1.556 to 1.975 ns, skew 0.419 ns (report_clock_skew 1.349 ns)
    Clock tree:   earliest u_magnitude.history[67]$_DFF_PN0_/CLK, latest u_bank_stage1.sram_addr[8]$_DFF_PN0_/CLK
    Clock tree: PASS, skew within 0.435 ns and insertion delay within 2.17 ns

The split made the 160 history registers earlier (1.556 to 1.575 ns, against 1.615 to 1.683 ns behind the overloaded root), which takes 0.042 ns of the skew margin. Insertion delay fell by 0.37 ns. The SRAMs hang 12 to 37 um from their leaf drivers and arrive at 1.776 to 1.974 ns. Ring bank 0 sits on the late branch, so its write-data hold before repair (-1.057 ns on ``A_DIN``) and its read path (+1.02 ns) are worse than on run H.

Open points
-----------

The second trial meets the skew goal by 0.016 ns at the tree stage, and run H's tree grew by 0.34 ns between the tree stage and sign-off's routed figure. The routed skew of the next partition run is therefore likely to miss again. The latest sinks (``u_bank_stage1.sram_addr``, ring bank 0) still hang on ``clknet_6_42__leaf_clk_regs``, a register-tree branch that reaches 645 um and costs 0.38 ns in one stage. The macro tree still has two branch nets of 635 um and 464 um (``clknet_1_1_0_clk``, ``clknet_1_0_0_clk``), because bounding its clusters did not bound the nets above them. Those nets are what grew on run H. The routed ECO (``flow/common/eco.tcl``) treats clock nets like signal nets and puts an ``sg13g2_buf_8`` behind a driver that breaks its list, which slowed run H's macro tree. None of these is changed here.

Nothing past the tree stage was run: no global or detailed route, ECO, extraction, sign-off or the own checks on a routed database, and the shift and capture modes were not read on the trials. The fourth change was not in the first trial, and no trial ran without the third, so the effect of bounding the macro clusters alone is not known.
