Nineteenth top run: this RTL from synthesis
===========================================

The nineteenth run builds the top from synthesis with the RTL of commit 7eb400f (the AHB and reset mends, the scheduler's message, dispatch and false-start rules, the combiner's zero-signature rule) and partition run H's routed views (``make top-views``, then ``make eco-biya_adsb NUM_CORES=8``). The flow is that of the eighteenth run, with the middle partitions rounded toward the west ones, so its plain channels are 39.84 um. Its first tree and global route (run 19a) were stopped, and the run went on from its placement with the test clock lines mended (run 19b, flow of commit 93917eb).

Synthesis and placement
-----------------------

The flow's synthesis reads 48,938 cells with buffers (the eighteenth run's read 48,429). ``make check-biya_adsb`` passes on the placed database, channels and keep-out included. A trial placement of the same RTL with the partition's placement-stage views, before any timing repair, had its worst setup paths from ``rst_n`` through the clock gates' force term (-3.65 ns) and from the scheduler's ``bits_entry`` into the bit store (-3.32 ns), both through chains of the smallest buffers that placement's design repair inserts.

Run 19a: tclk_top's line ran east and back
------------------------------------------

The tree stage's repair inserted 1,653 hold buffers for 1,282 endpoints and left setup at -0.098 ns on 84 scan data pins of the hub's lanes. Global route then ran three rounds of 30 extra iterations against overflow, dropping the non-default rules of 23 clock nets of the hub, and was stopped after 2 hours 34 minutes (the eighteenth run's ended in 42 minutes with 654 hold buffers from its tree).

The hold endpoints were the event merge's words from the partitions, the signature SRAM's data pins and the register block's scan inputs, all in the capture relation between a partition's test clock and ``tclk_top``. A reading in a session of its own on the tree database (placement estimates, fast corner) shows why::

    tclk_q0 (in) ... 39 delay buffers ... u_quad0/clk        2.625
    u_quad0/evt_data[59] -> 3 hold buffers -> word[59]/D     4.458
    tclk_top (in)  wire23750/X (sg13g2_buf_8, 0.431 pF)      0.116
                   input823/X  (sg13g2_buf_1)                1.194
                   18 line repeaters, clock tree -> word[59]/CLK  4.804
    slack (VIOLATED)                                        -0.295

Placement's design repair had put a buffer (``wire23750``) beside ``tclk_top``'s port, and the port's input buffer ``input823`` stood 2.46 mm east of it, at x = 3,933 um. The tree stage moves each test clock's input buffer beside its port before it builds the line, but only where the port drives the buffer directly, so ``input823`` stayed in the east. The lines of ``tclk_top`` and ``hclk``, both driven by it, ran east and back (18 and 21 repeaters), and each partition's line took 39 delay buffers to match the late ``tclk_top``.

Since commit 93917eb the tree stage follows single-input buffers back from the line's driver to the port and moves each of them beside the port with it.

Run 19b: the tree with the lines mended
---------------------------------------

=====================================  ===========================  ===========================
Figure                                 Run 19a                      Run 19b
=====================================  ===========================  ===========================
``input823``                           x = 3,933 um                 beside the port
Repeaters, lines top and hclk          18 and 21                    10 and 13
Delay buffers, partition lines         39 each                      8 to 10
Hold buffers of the tree stage         1,653 (1,282 endpoints)      777 (729 endpoints)
Setup after the tree's repair          -0.098 ns, 84 endpoints      -0.069 ns, 12 endpoints
Global route                           stopped after 2 h 34 min     see below
=====================================  ===========================  ===========================

runs/biya_adsb_cts19.png shows run 19b's tree database (a DEF written from ``4_cts.odb`` and drawn by ``flow/common/layout_image.py``): the partitions, the band and hub between them, the east region with the scheduler and message queue, and the empty keep-out in the south-east.

The setup figures are the flow's, on placement estimates with its 0.2 ns margin. Run 19b's remaining setup misses end at the combiner's products (``g_unit[0].u_multiplier.product_real[18]``).

Global route
------------

Run 19b's global route still kept overflow after its first 30 extra iterations, dropped the non-default rules of 20 clock nets (the root nets of hub lanes 1 and 3 and their signature, chip, estimate and capture gates, ``clk_top``, ``clk_top_regs``, a sample stream and a combiner multiplier) and went on with a second round. It was stopped in its fourth round after about 2 hours 30 minutes, with the rules of 31 clock nets dropped, against 42 minutes for the eighteenth run's whole global route. It wrote no database. The mended lines took one cause of the congestion away, but the hub's lanes 1 and 3 are still congested, and the cause there (the 777 hold buffers of the tree against the eighteenth run's 654, the 537 more cells of this RTL, or the channels 0.48 um narrower) has not been read from a congestion map. Detailed routing, the ECO rounds and sign-off have not run.

Congestion of run 19b
---------------------

A global route of run 19b's tree database in a session of its own, with the flow's pre-route step and three extra iterations instead of 30 (``global_route -congestion_iterations 3 -allow_congestion -congestion_report_file``), shows where the demand lies. It ended in 18 minutes with 110,690 overflow over all layers (Metal3 56,136, Metal5 18,532, Metal2 17,454, Metal4 14,917). The report's 49,137 overflow units, binned by the macro under each routing cell:

======================================  ===========  =================================
Where                                   Overflow     In cells with no capacity
======================================  ===========  =================================
over partition 1 (north-east)           20,645       20,645
over partition 3 (south-east)           15,249       15,249
over the signature SRAM                 3,424        664
over partitions 0 and 2                 1,419        1,411
outside every macro                     8,400        389
======================================  ===========  =================================

The overflow over partitions 1 and 3 lies along their edges on the band, between x = 1,800 and 2,800 um, within about 300 um of the band (partition 3 at y = 1,000 to 1,277 um, partition 1 at y = 1,746 to 2,200 um), where the partitions leave the top no tracks. Its nets are mainly the hub's combiner (the multipliers' real and imaginary multiples, ``chip_sum``, ``estimate_sum``, ``chip_hold`` and the component weights), repair buffers, and the configuration and event buses toward the east region. That stretch of the band is also where the signature SRAM (x = 1,900 to 2,684 um, y = 1,281 to 1,400 um) takes the band's lower quarter, so the combiner's wiring has about 346 um of band height there. Outside the macros the worst 250 um squares are at x = 1,500 to 2,750 um, y = 1,250 to 1,750 um, the same stretch. The eighteenth run's global route converged there with 14 overflows. This run's 537 more cells and 123 more hold buffers from the tree add to a stretch that was already at its limit. Moving the signature SRAM out of the combiner's stretch of the band, or spreading the combiner along the band, are the changes to judge at the next global route. Neither has been tried.
