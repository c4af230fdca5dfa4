Twenty-third top run: the top with the copy and pair mends
=========================================================

The twenty-third run builds the top from synthesis with this commit's RTL, which holds the scheduler's copy rule by a copy's own end bits and its pair rules for close collisions, on the twentieth run's floorplan. It is placed with the placed views of partition run K (``make abstract-beam_quad``, whose pins keep ``flow/beam_quad/pin_places.tcl``), and its tree stage and every later stage take run K's routed views (``make views-beam_quad``, ``make top-views``). Every stage runs on 8 threads. ``runs/biya_adsb_place23.png`` is its placement (``make picture-biya_adsb TOP_PICTURE=runs/biya_adsb_place23.png``), with the east region's cells running down into the band's east end, where global route is crowded (below).

A tree built against the placed partition's views
-------------------------------------------------

A first attempt on the RTL of commit a0a6b09 (in a separate build folder) took the placed views of run K into the tree stage as well. In such a view the clock pin ``clk`` carries the load of every register clock pin of the partition, 3.3258 pF, and the tree stage spent 75 minutes without reaching its end. A probe of the same placement with the flow's tree command alone showed the cause::

    0.162    9.518 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
    7.043   16.561 ^ u_clkmux_q0.u_cell/X (sg13g2_mux2_2)
    0.103   16.664 ^ u_quad0/clk (beam_quad)

The partition's clock multiplexer took 7.04 ns to drive that load, and the tree builder's latency balancing then put 191 delay buffers in series ahead of the top's registers (about 0.1 ns each), which it reached at 11.6 to 12.1 ns. The partition clock delay step read ``top registers at 11.990 ns``, and repair after the tree started from -1.07 ns of setup and -3.1 ns of hold. That attempt was stopped. The top's tree stage now reads the capacitance of ``clk`` from ``beam_quad_slow.lib`` and stops above 0.5 pF (``flow/biya_adsb/pre_cts.tcl``). Run K's routed view gives 0.1511 pF and passes, and its placed view fails.

Stages
------

===============================================  ===================================================
Stage                                            Result
===============================================  ===================================================
Placement                                        20 min 36 s without the io placement and 13 min
                                                 45 s with it; floorplan check PASS
                                                 (``make check-biya_adsb``)
Tree stage                                       1 h 19 min 29 s, beside the partition's two
                                                 sign-off runs; 134 delay buffers from the tree
                                                 builder's balancing; 57 clock nets split by 114
                                                 buffers, 220 far registers given 159 buffers;
                                                 top registers at 4.270 ns, partition pins
                                                 brought from 1.80 to 1.87 ns to 2.55 to 2.62 ns
                                                 with 7 buffers each (insertion 1.709 ns from
                                                 run K's view); setup -0.09 ns and hold +0.05 ns
                                                 on the flow's estimates at its end
Global route                                     32 min, 597 overflows after its 30 extra
                                                 iterations (Metal2 38, Metal3 131, Metal4 104,
                                                 Metal5 320, TopMetal1 4), at most 7 horizontal
                                                 and 10 vertical in one routing cell
===============================================  ===================================================

Congestion
----------

The twenty-second run's global route had left 101 overflows, which its detailed router cleared. This run's 597 lie mostly where the band meets the east region: 434 of the 535 overflows that the congestion report places lie between x = 2,750 and 3,000 um and y = 1,000 and 2,000 um. The nets named there are mostly the hub's (the combiner's operands and sums), the pass results into the scheduler (``pass_result_bits`` and ``pass_result_conf``), and the scheduler's, the message queue's and the register block's, with the hub's clock trunk. The scheduler's mends add about 200 cells in the east region, and the placement differs from the twenty-second run's, so where the extra demand comes from has not been told apart. The run goes on into its repair after global route and its detailed route, as the twenty-second did, and the router's violations will show whether the crossing needs room.

Not reached
-----------

The run had not ended its repair after global route at this commit. Detailed route, the ECO rounds, fill and GDS, sign-off in both variants, DRC of the merged GDS, the exit criteria, flat timing and the project's layout checks have not run on it.
