Partition run K: far registers buffered at the tree stage
==========================================================

Run K rebuilds the partition from synthesis with an empty build folder (``make abstract-beam_quad``, ``make eco-beam_quad``, ``make views-beam_quad``, 8 threads). Its RTL is that of run J, and its pins keep the places of ``flow/beam_quad/pin_places.tcl``: the io placement's place_pin lines equal that file's, apart from the supply pins. ``runs/beam_quad_route_k.png`` is the routed partition (``make route-image-beam_quad``).

Cause and fix
-------------

Run J's partial sign-off failed clocks on one pin, ``u_window_port.win_rd_data[1]``, with 193.67 ps of clock slew at the typical corner against 150 ps. On run K's first tree the same register sat at (164.2, 468.7) um, and the gated tree of the window port's read data drove it from ``clkbuf_4_1__f_u_window_port.data_clk`` at (792.0, 499.0) um, about 628 um away, with three registers near the driver on the same leaf. The flow repairs slew at the slow and fast corners only, and the typical corner's slew at that pin was not seen before sign-off.

The top's tree stage already buffers every register that lies more than 200 um from its clock net's driver. That step now sits in ``flow/common/clock_long_leaves.tcl`` and runs in the partition's tree stage too, with the top's settings (200 um, groups of 150 um, ``sg13g2_buf_8``). It runs ahead of the SRAM pins' moves, because ``insert_buffer`` stopped with EST-0104 once those odb edits had been made (the first try of this run). The first tree was discarded and the run restarted from the tree stage::

    Clock leaves: clknet_4_1__leaf_u_window_port.data_clk (clkbuf_4_1__f_u_window_port.data_clk): 2 of 4 registers beyond 200 um, in 2 groups
    Clock leaves: clknet_4_0__leaf_u_window_port.data_clk (clkbuf_4_0__f_u_window_port.data_clk): 4 of 4 registers beyond 200 um, in 3 groups
    Clock leaves: delaynet_4_clk (delaybuf_4_clk): 2 of 2 registers beyond 200 um, in 2 groups
    Clock leaves: 15 registers on 10 clock nets given 14 buffers

Results
-------

=============================================  ==================  ==================
Figure                                         Run I               Run K
=============================================  ==================  ==================
Tree stage                                     not recorded        2 min 21 s
Global route                                   no overflow         no overflow, 4 min 57 s
Detailed route                                 0 violations,       0 violations,
                                               20 minutes          49 minutes (8 threads,
                                                                   beside a top placement)
ECO, first round                               78 drivers,         79 drivers strengthened,
                                               909 nets            247 nets routed again
ECO, second round                              73 drivers,         27 registers moved to leaf nets,
                                               307 nets            70 drivers, 1,005 nets
Flow's final report                            met                 worst setup slack +0.18 ns, no
                                                                   setup or hold violation
Router violations and antennas at the end      0 and 0             0 and 0
Hold buffers (``make hold-area-beam_quad``)    828, 3.09%          819, 3.08%
Clock tree (``make clock-tree-beam_quad``)     skew 0.719 ns,      skew 0.970 ns,
                                               1.421 to 2.140 ns   1.494 to 2.465 ns
=============================================  ==================  ==================

The clock tree check fails, as on every earlier run, and its insertion delay is now over the 2.17 ns goal as well. The latest sink is still ``u_window_port.win_rd_data[1]`` (2.465 ns), which now takes its clock through the new buffer near it at the end of the same 628 um wire. The earliest is ``u_bank_stage2.read_data[40]`` (1.494 ns). Moving that register nearer its gate, or giving the read-data gate a leaf of its own near it, was not tried.

Chain rules pass (8 chains of 438 to 439 flops, 3,505 scan flops, each ended by a lockup latch, ``make check-chains-beam_quad``), and the shift simulation passes on all 8 chains (``make scan-sim-beam_quad``).

Sign-off
--------

Sign-off ran at commit c7d9645, whose RTL, bench and cases are the scheduler mends' (``signoff run signoff/beam_quad.toml -D variant=func --record`` and ``-D variant=shift --record``, side by side with the twenty-third top run's tree stage). Both variants pass 27 checks and end SIGNOFF OPEN on clocks, so run K is not signed off::

    OPEN  clocks       14 of 15 items passed, 501 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.65237 ns (at most 0.5), u_window_port.win_rd_data[1]$_DFF_PN0_/CLK at 2.435, mean 1.782; 2 of 360 port registers over

No pin is over the slew limit now, so the buffer mends run J's miss, but the register still takes its clock over the 628 um wire and then the buffer, 0.65 ns after the port registers' mean. The register lies at x = 164 um beside the read word that feeds its D input (``_22047_`` at x = 42 um), while its gate's leaf and the output it drives lie near x = 800 um. Keeping the window port's read-data registers beside their gate, or a gate of their own near the far ones, would mend both and has not been tried. signoff/pending states the miss.

==========================  ======================  ======================
Figure                      func                    shift
==========================  ======================  ======================
Setup, hold                 +0.204 ns, +0.068 ns    +0.204 ns, +0.068 ns
Power                       25.16 mW                19.61 mW
Static drop                 0.055%                  0.017%
Coverage (lines, branches)  99.46%, 99.29%          99.46%, 99.29%
Mutants (all, control)      29 of 30, 19 of 20      29 of 30, 19 of 20
DRC, LVS, gatesim           pass                    pass
==========================  ======================  ======================

The surviving mutants are ``reply_slot.v:104`` and ``event_output.v:229``, as before. ``--record`` wrote the runs' figures to runs/signoff.csv, although neither run is signed off.
