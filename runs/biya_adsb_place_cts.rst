Biya-ADSB top: converged placement, clock tree and global route
===============================================================

The top was placed again from the synthesized netlist of the pipelined RTL
(49,909 cells of its own, the same netlist as the last runs of
biya_adsb_place.rst), on the unchanged floorplan: die, partitions, band,
keep-out, SRAMs, grid and taps. The partitions were read from the copies of
the placement-stage abstract and its slow and fast Liberty views, so every
timing figure below rests on that abstract and is an estimate. All runs used
four threads.

Why global placement did not converge
-------------------------------------

The free cells of the top (the window lanes, the event merge, the
configuration fan-out, the sample pipeline and the message queue logic) form
the placer's top-level region. Its free rows were measured by area:

==============================================  ===========
Free rows outside the fences                    Area (um2)
==============================================  ===========
Band west of x = 1,100 um                       181,440
Band, x = 1,100 to 1,900 um                     145,272
Band east of x = 1,900 um (above the SRAM)      72,009
Plain channels                                  77,119
Gap beside the keep-out                         65,950
East region west of the message SRAM            30,623
Total                                           572,381
==============================================  ===========

The region held 356,964 um2 of cells, and the placer's own advice for it was::

    [INFO GPL-1004] Minimum Feasible Density        0.6300 (cell_area / free_area)
    [INFO GPL-1007]     - For 90% usage of free space: 0.6929

At a density of 0.70 the top level must fill about 90% of its free rows, and
these are split into pieces that the fences and partitions separate. A run of
the placement without pins, stopped at an overflow of 0.2, showed where the
overflow stayed. 37,400 um2 of free cells sat inside fixed areas:

==============================  ===========  =====================================
Fixed area                      Cells (um2)  Main units
==============================  ===========  =====================================
Partitions                      11,253       lanes, event merge, config fan-out
Keep-out                        8,216        ``u_msgq`` 7,308
East fence                      7,165        ``u_sample`` 6,552
Pass fence                      6,873        ``u_msgq`` 6,067
SRAMs                           3,801        ``u_msg_queue``, ``u_hub/u_lane3``
==============================  ===========  =====================================

The message queue logic (26,419 um2) belongs at the pin edge of the message
SRAM and beside the message pins. The pass fence began 2.2 um above that SRAM,
so the logic had no rows there at all and was held between the keep-out, the
pass fence and the SRAM. The AHB and scan port buffers, which the flow adds just
before placement with pins, were in the same state. Their pins are on the
north edge of the east fence, to which the buffers did not belong. These cells
stayed as overflow that the placer could not remove. In the earlier run with
pins, once the density penalty had grown, the wirelength jumped from 3.8e6 to
2.7e7 um between iterations 1,450 and 1,570, and the overflow rose from 0.23
to 0.90. That is read here as the placer throwing the held cells across the
die, which GPL-0307 then reported as divergence.

Fix
---

* ``place.tcl`` leaves a strip of free rows above the message SRAM, as tall as
  the message pin group (60 um), and builds the pass fence above it. The east
  fence takes the rest of the east region, where its cells fill 58.6% of the
  rows (the check stops the flow above 62%).
* ``pins.tcl`` centres the message pins on that strip.
* ``port_buffers.tcl`` buffers the ports itself before global placement and
  puts each buffer whose pin lies within two rows of a fence into that fence
  (156 buffers). The flow's own port buffering is off.

Placement without pins then converged at iteration 409 without a divergence
warning, with 12,500 um2 of free cells in fixed areas at its end.

The placement with pins still diverged while it was routability-driven. It
reached an overflow of 0.11 at iteration 1,730. The first routability pass
then found half the tiles overflowed and inflated the top level's cells::

    [INFO GPL-0042] Number of overflowed tiles: 99134 (48.51%)
    [INFO GPL-0051] Inflated area:               20982.400 um^2 (+5.84%)
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0763091, HPWL increase: 28.8463%.
    [ERROR GPL-0307] RePlAce divergence detected: ...

The band had no free rows for the inflated cells. Routability-driven
placement is therefore off for the top, and the placement converged::

    [INFO GPL-1001] Global placement finished at iteration 1776
    [INFO GPL-1016] Region 'pass_fence' placement finished at iteration 2085
    [INFO GPL-1016] Region 'east_fence' placement finished at iteration 2229

======================================  =====================  =======================
Global placement                        Before                 After
======================================  =====================  =======================
Top-level free rows (um2)               572,381                628,827
Top-level cells / free rows             62.9%                  57.1%
Without pins                            diverged (GPL-0324),   finished, iteration 409
                                        reverted to overflow
                                        0.192
With pins, routability-driven           GPL-0307 (step 1.02)   GPL-0307 after inflation
                                        or 0.95 at 14,000
With pins, routability off              not run                finished, iteration 2,229
======================================  =====================  =======================

Placement results
-----------------

``repair_design`` inserted 8,723 buffers in 1,119 nets, and 6,262 cells joined
the fence that held them before legalization. Legalization moved cells by
5.4 um on average and 1,398 um at most. The placed top has 56,601 cells of its
own with 1,237,983 um2, 60.8% of the 2,036,987 um2 of rows. The picture is
``biya_adsb_place.png``. The west end of the band stays nearly empty, and the
fence cells gather at the west side of the east region.

Setup at the slow corner with ideal clocks and placement parasitics:
WNS -8.50 ns, TNS -1,413.92 ns. No timing repair runs in this stage. The two
worst paths:

====================================  ====================================  ======  ================================
Start                                 End                                   Slack   Cause
====================================  ====================================  ======  ================================
``u_sample/vector_index[0]``          ``u_sample/vector_next[29]``          -8.50   a carry chain of 15 weak cells
                                                                                    (slews up to 1.9 ns)
``ahb_hresetn``                       ``u_rst_xing.stage2`` (recovery)      -6.69   the crossing bound noted in
                                                                                    biya_adsb_place.rst
====================================  ====================================  ======  ================================

Clock tree
----------

The tree was built with clusters of 8 and a buffer distance of 100 um, without
repair, and ``post_cts.tcl`` read the SDC again and repaired setup and hold.
The first run stopped in the legalization that the flow runs right after the
tree::

    [INFO DPL-0034] Detailed placement failed on the following 61 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 61 cells were clock buffers and logic in the strip of the band above the
signature SRAM, where the tree's root and its delay buffers landed.
``pre_cts.tcl`` now releases the fences, whose work is done, and gives that
legalization the placement stage's limit of 2,000 by 400 um. It then moved
cells by 13.3 um on average and 681.5 um at most.

The repair after the tree took setup from WNS -12.29 ns (TNS -15,221 ns) to
-6.13 ns, with 11,973 endpoints still failing, and hold from -3.37 ns to
-1.47 ns at the fast corner. The legalization after the repair did not end
within 30 minutes as a full pass and was stopped. As an incremental pass it
moved 8,677 cells by 56.7 um on average and 1,675.7 um at most, and the
wirelength grew by 60%, which left setup at -14.68 ns and hold at -0.45 ns
(``post_cts.tcl``'s report).

=====================================  ===================  ===================
Figure                                 Placement            After the tree
=====================================  ===================  ===================
Cells of the top                       56,601               69,665
Cell area (um2)                        1,237,983            1,577,559
Rows used                              60.8%                77.4%
Clock buffers (``sg13g2_buf_16``)      -                    4,080 (185,069 um2)
Delay buffers of the tree              -                    239
Hold cells (``hold*``)                 -                    6,372 (104,052 um2, 6.6%)
Setup WNS, slow corner (ns)            -8.50 (ideal)        -14.68
Hold WNS, fast corner (ns)             -                    -0.45
=====================================  ===================  ===================

The tree is far too deep. A register of the top is reached 11.7 ns after the
clock pin, through 55 delay buffers in series ahead of ``u_clkmux_top`` and more
after it. The cause is the partition's clock pin in the placement-stage
abstract::

    pin("clk") { ... capacitance : 3.1275; ... max_clock_tree_path ... values("2.82256");

The abstract was written before the partition had a clock tree, so its clock
pin carries every flop's clock pin. The tree builder skips the single-sink net
from each partition's clock mux (CTS-0041, ``quad_clk0`` to ``quad_clk3``), so
the ``sg13g2_mux2_2`` drives 3.13 pF and takes 6.59 ns, and the builder then
delays every other branch to match that pin plus its 2.82 ns. Three short tree
runs without repair confirmed that neither the buffer list
(``sg13g2_buf_2``, ``_4``, ``_8``, tree area 185,069 to 141,565 um2), nor a
buffer distance of 200 um (the register tree from 19 to 13 levels), nor macro
clusters of 8 within 100 um moves the register latency, which stayed at 11.9
to 12.0 ns. The tree, the skew to the partitions (hold skew -2.23 ns between
``u_quad1/clk`` and ``u_hub/u_lane2``) and the hold cells follow from the
abstract, and they must be judged again on the partition's routed views,
which ``make top-views`` takes once they exist.

Global route
------------

``make grt-biya_adsb TOP_GRT_STAGE=3_place`` routed the converged placement
globally, without the tree and with the partitions' abstracts as obstructions.
After 30 extra rounds (54 minutes) it finished with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          223050        205916           92.32%             1 / 11 / 61085
    Metal3          468556        379167           80.92%            14 /  3 / 62624
    Metal4          540832        231686           42.84%             2 /  8 / 20006
    Metal5          792797        315961           39.85%            10 /  3 / 19262
    TopMetal1        45645         14984           32.83%             1 /  4 / 8926
    TopMetal2        47153         15141           32.11%             3 /  1 / 1381
    Total          2118033       1162855           54.90%            31 / 30 / 173284
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow is higher than the 143,609 of the earlier placement of the
unpipelined RTL (biya_adsb_place.rst). The cause of the difference was not
examined. The script's count of the nets that cross the band (finding R11 of
the review) gives, for each cut across the band, the nets on each horizontal
layer against the tracks that the layer adjustment leaves. Over the signature
SRAM, Metal3 has only the band's height above the SRAM::

    x (um)           Metal3           Metal5        TopMetal2
       299     205 / 234        164 / 397          1 / 41
       699     257 / 234        361 / 397         14 / 41
       899     266 / 234        401 / 397         15 / 41
      1099     296 / 234        431 / 397         17 / 41
      1299     336 / 234        462 / 397         15 / 41
      1499     296 / 234        386 / 397         16 / 41
      1699     244 / 234        330 / 397          9 / 41
      1899     163 / 234        221 / 397         14 / 41
      2099     122 / 92         204 / 397         15 / 41
      2499     132 / 92         225 / 397         13 / 41
      2699     261 / 234        319 / 397         10 / 41

Up to 336 nets cross the band on Metal3 against 234 tracks, and 462 on Metal5
against 397, at the band's centre between the pin groups. Over the signature
SRAM 132 nets meet 92 Metal3 tracks. TopMetal2 carries 1 to 19 nets of its 41
tracks. East of the pin groups (x = 2,099 to 2,699 um) 341 to 590 nets cross
on the three layers together, against the review's estimate of about 324 for
the band's east half. The band's west half and centre, which carry the sample
pipeline and the lanes, are over on both lower layers. R11 stays open: the band must widen, or the traffic through its
centre must fall, before the top can route with no overflow.

The global route of the database with the tree (``make grt-biya_adsb``,
``4_cts``) did not end. After each round of 30 extra iterations the router
turned off the non-default rules of more clock nets (``GRT-0273``, 146 nets
by then) and began another round. It was stopped in its eighth round, after
85 minutes, so no overflow figure exists for the tree's database.

Not run or still open
---------------------

* The partition's routed views did not exist, so the tree and every slack
  above rest on the placement-stage abstract.
* Setup is missed by far (-14.68 ns after the tree). The legalization after
  repair in a band with 77% of its rows used undoes much of the repair.
* Global routing of the tree's database was stopped without a result, and
  neither global route reached zero overflow.
* Detailed routing, fill and GDS were not run.
* ``make check-biya_adsb`` passed on the new ``3_place.odb`` (keep-out,
  partitions, band, pin sides, taps). The early sign-off run and the drop
  estimate were not run on these databases.
* The step bound of the placer was not tried again at the stock 1.05.
