Beam-quad: clock tree and global route
======================================

The partition was rebuilt from synthesis with the committed RTL, using
``make -f flow/flow.mk cts-beam_quad`` and then ``grt-beam_quad``, with
``NUM_CORES`` = 8. Global routing overflowed in the committed floorplan and
in three changed placements, and reached zero overflow in the fifth, whose
global-route stage (repair and antenna repair included) then completed. Time
ran out there, before detailed routing. There is no routed database, GDS,
abstract or timing view from this work, and sign-off was not run on a
layout.

Clock tree
----------

The tree is built with clusters of at most 8 sinks and a buffer every 100 um,
and timing is repaired after it with the functional SDC read again
(``flow/common/post_cts.tcl``), at the slow and fast corners with a hold
margin of 0.03 ns. The ring banks' output registers need no skew of their own.
Their clock arrives 0.35 ns before the SRAM clock, and the read path still has
more than 1 ns::

    2.31  clock network delay   u_ring_bank0.u_macro/A_CLK
    6.77  A_DOUT[36]            (access time, slow corner)
    1.96  clock network delay   u_bank_stage0.read_data[36]/CLK
          slack 1.11 (MET)      banks 1 and 2: 1.10 and 1.16

One of the 192 output registers had been left 300 um from its pin, because
timing-driven global placement kept a buffer on its net (bank 0, bit 18,
+0.10 ns). ``sram_registers.tcl`` now follows one buffer and moves both cells
to the pin.

Hold buffers are counted by ``scripts/hold_buffer_area.tcl``
(``make -f flow/flow.mk hold-area-beam_quad``), which fails above 10% of the
standard-cell area. It reads ``6_final.odb`` unless ``HOLD_STAGE`` names
another database, and no final database exists yet. On the fifth run's
global-route database it gave 498 buffers, 8,132 um2 of 420,407 um2 (1.93%),
and with ``HOLD_LIMIT_PCT=0`` it failed as it must
(``make -f flow/flow.mk hold-area-beam_quad-bad HOLD_STAGE=5_1_grt``).

Global route
------------

In the committed floorplan, with 0.65, 0.5 and 0.15 on Metal2, Metal3 and the
rest, the router's overflow grew from 1,205 to 2,703 over 25 rounds. The
congestion report put it over the magnitude line (y 306 to 425 um), in
gcells where TopMetal1 had room for 1 to 3 wires::

    violation type: Vertical congestion
        comment: capacity:2 usage:4 overflow:2

The SRAMs block Metal1 to Metal4, so a net that crosses one upright has only
TopMetal1. 224 nets joined the lower channel to the logic under the column
(``smp_data_q``, ``line_rdata``, ``u_magnitude.history`` and its 20 leaf clocks).
The remedies were judged at global route:

====  =====================================================  ===========  ===================================
Run   Change                                                 Overflow     Where
====  =====================================================  ===========  ===================================
1     committed floorplan and adjustments                    1,205 (5)    over the magnitude line
--    Metal5 0.05, TopMetal1 0, Metal2 0.6, Metal3 0.35      5 (15)       lower channel's mouth
2     as above, channels blocked through global placement    1,667 (5)    over the magnitude line
3     as above, strip under the column blocked instead       275 (15)     lower channel's mouth
4     channels and strip both blocked                        1,265 (15)   upper channel's mouth
5     lower channel and strip blocked, upper channel open    0 (30)       none
====  =====================================================  ===========  ===================================

The figure in brackets is the router's round. The second row was a global
route alone on the first run's database, and it did not clear in 30 rounds
either. With the strip free, only 29 nets cross the column, but the lower
channel then holds 2,000 cells of the magnitude path, whose nets leave by its
mouth (x 600 to 790 um) or over the SRAMs' east ends on Metal5. With both
channels blocked as well, the upper pair's SRAM nets all come from the east
side, and the upper mouth overflows.

The fifth run keeps the strip and the lower channel free through global
placement and leaves the upper channel open (1,414 cells in it, 483 in the
lower one, 24 nets across the column). Its overflow stayed between 9 and 46
at the upper mouth and cleared in round 30, after the router had dropped the
spacing rule of one clock net (``clknet_1_1_1_u_bank_stage0.data_clk``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal5          375015         35582            9.49%             0 /  0 /  0
    TopMetal1        77112         10984           14.24%             0 /  0 /  0
    Total           972847        244122           25.09%             0 /  0 /  0

The upper mouth has little margin. Two causes are left that the next
placement should remove. The scan chains are stitched before global placement
and not again after the ring bank registers move, so 192 chain links run from
the channels to wherever the placer first put those flops. The write data and
address registers are not moved to their SRAM pins, because their outputs also
drive the next scan input.

Results
-------

=================================================  ==============  ===============
Figure (run 5, flow SDC, slow and fast corners)    After the tree  At global route
=================================================  ==============  ===============
Standard-cell area (with tree and hold buffers)    416,780 um2     420,407 um2
Utilization with the SRAMs                         59%             59%
Setup WNS                                          +0.06 ns        +0.03 ns
Hold WNS or violating endpoints                    +0.03 ns        0 endpoints
Hold buffers                                       448 (1.76%)     498 (1.93%)
Slew, capacitance, fanout misses (flow report)     8, 0, 0         9, 7, 2
Global route overflow                              not routed      0
Antenna diodes from repair (after port diodes)     none            68, 0 left
Detailed route, DRC                                not run         not run
=================================================  ==============  ===============

The electrical misses at global route come after the antenna repair, which
runs once repair is over: a diode on ``u_input_stage.win_wr_data_q[6]`` takes
its slew to 3.23 ns, ``input1038`` drives 0.45 pF against 0.3 pF,
``place9082`` has a fanout of 16, and the worst ``A_DIN`` pin of ring bank 2
has 2.59 ns against the SRAM's 0.6 ns. A repair_design round after the
antenna repair is needed before detailed routing.

The tree step left slew misses on 29 pins at the slow corner, for the global-route
repair to take: 22 ``A_DIN`` pins of ring bank 2 (up to 0.7 ns against the
SRAM's 0.6 ns), driven by hold buffers 300 um from the pins, and the net from
``_21685_`` (``sg13g2_nor4_1``) to the enable of ``u_slots.g_slot[5]``'s
clock gate, 450 um away (3.34 ns against 2.51 ns).

Not checked
-----------

Nothing after the global-route stage was run: detailed route, fill, the GDS,
the abstract and the slow, typical and fast views, the routed picture and the
sign-off timing, layout and deck checks. Their targets (``route-beam_quad``,
``final-beam_quad``, ``views-beam_quad``, ``route-image-beam_quad``) are in
place but untried. The port diodes (``flow/common/port_diodes.tcl``) put an
``sg13g2_antennanp`` on each of the 207 inputs before global routing, and the
stage's own antenna repair added 68 more.

``signoff run signoff/beam_quad.toml -D variant=func --only lock,design,bench``
passed lock and design and failed bench (13 of 15 runs): ``test=ahb`` ends a
signature store read with ERROR, and ``test=workload`` differs from the model
in message 15. Coverage, mutants and gatesim were not run.

The detailed route that followed this run did not converge, because global
routing had counted Metal4 over the SRAMs as free (runs/beam_quad_grt_sram.rst).
