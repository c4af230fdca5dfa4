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
