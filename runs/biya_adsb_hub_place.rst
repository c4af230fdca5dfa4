Top level: the hub's placement by unit
======================================

The hub of ``biya_adsb`` sits in the band between the two partition rows. In
the ninth run it was placed free, and its units spread across the band and
into the east region: the estimate over 1,296 um, the combiner over 1,073 um
and the event merge over 929 um (middle 80% of their cells in x). Timing-driven
global placement, which could have pulled the long paths together, stopped in
the resizer. These runs make timing-driven placement work, give the hub's
units fences of their own and compare the result with the ninth run.

Every run here starts from the ninth run's synthesis and floorplan (the
``1_*`` and ``2_*`` results, flow at 4f31723, RTL freeze 00d0744, the
partition's run F views) and uses four threads. Runs B, C and D differ only in
the fences, as described below, and run D is what the flow now does.

RSZ-2008 in timing-driven placement
-----------------------------------

With ``GPL_TIMING_DRIVEN = 1`` the global placement of the ninth run's
floorplan stops at its first timing-driven pass, at iteration 1,320 (overflow
0.635), after two minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [CRITICAL RSZ-2008] buffering pin u_regs/access_addr\[2\]$_DFFE_PN0P_/Q: wire step options empty

The net is not a die-wide reset, as the placement settings said. It is the
register block's read select, with 37 loads: 31 read multiplexers, 5 gates
and one scan input. The message comes from the resizer's rebuffering
(``Rebuffer::bufferForTiming``), which the placer runs at each timing-driven
pass. It builds the loads into a Steiner tree, offers buffers only on the
tree's wire segments, and drops every junction whose fanout exceeds the
driver's limit (8, the Liberty default). With ``rsz::set_debug_pin`` on the
driver, the tree showed all 31 multiplexers at one point, (2844.45, 2177.36)
um, which is the south-west corner of the east fence at (2839.20, 2173.50) um.
The tree had no wire between those loads, so no buffer could split them,
every junction above 8 loads was dropped, and no option was left.

The loads stand on one point because the flow's global placement always
starts with ``-force_center_initial_place``. Fenced cells begin at their
region's centre, and the cells that their loads in the band pull out of the
fence are held on its edge. At the first timing-driven pass the east fence
still read an overflow of 0.87, with its read multiplexers piled in that
corner. Two settings were tried and did not help. ``-skip_initial_place``
still starts from the centres, since the flow forces them, and a pass moved to
overflow 0.30 (``-timing_driven_net_reweight_overflow {30 15}``) stopped in the
same way at iteration 1,843. Once the hub had fences, the same message came
on the die-wide reset ``rst_main_n``, whose loads lie in every fence.

The fix keeps such nets out of the placer's buffering (``port_buffers.tcl``).
Before global placement, every net with more than 8 loads in one fence is
set ``dont_touch`` (527 nets in run D), and ``place_finish.tcl`` frees them
when global placement ends, so that ``repair_design`` buffers them as before.
Two more settings were needed for the placement to be usable:

* The timing-driven flow starts with ``remove_buffers``, which removed the 486
  port buffers that ``port_buffers.tcl`` had just placed. The flow does not
  buffer the ports again (``DONT_BUFFER_PORTS = 1``), so the 499 port nets are
  held through global placement too. Holding the buffers themselves stopped
  ``repair_design`` on every net that they load (``RSZ-3006`` on
  ``quad_smp_data3[34]``).
* ``GPL_KEEP_OVERFLOW = 0`` keeps the placer's resizing virtual. Buffers that
  it keeps join no fence, and the placer put them outside. One buffer on the
  path into ``g_unit[1].u_multiplier.product_imag[19]`` stood at x = 3,175 um,
  460 um east of its register and 700 um from its driver.

The timing-driven placement then runs both of its passes (overflow 0.635 and
0.195) and ends normally, in about three minutes.

Hub fences
----------

``hub_fences.tcl`` assigns every hub cell to a unit. Registers and kept
modules carry their unit's name. The lanes' and the event merge's logic is
flattened into the hub, so each such cell takes the unit that most of its
neighbours on nets of up to 16 pins belong to, which names all but 4 cells.
Each fence is sized from its unit's cell area at the start of placement, with
a tenth more for repair buffers, at 60% for the units between the pin groups
and 45% for the sequencer, and each sits at what it serves:

* The lanes start at the channel line (x = 1,467.84 um) and are 560 um wide,
  so each covers its partition's pin group (372 um) and about 160 um beyond
  it. Each lane runs in from the band edge that its partition faces, as deep
  as its area needs. Lane 3 stops 2 um short of the signature SRAM and is
  deeper instead.
* The event merge and the configuration fan-out share the strip between the
  north and south lanes, centred on the channel line.
* The estimate sits on the signature SRAM's pin edge at its west end, beside
  lane 3.
* The sequencer sits in the east region below the east fence (the
  scheduler, the AHB slave and the registers), whose nets make up most of its
  connections (326 nets to the scheduler, 48 to the nearest lane). Supply
  columns cut rows there, so its box widens until its rows suffice.
* The combiner stays free. Runs B and C fenced it above the SRAM and on into
  the east region, at 60% and at 45%. Its multipliers then read better at
  placement but far worse after the tree (below).

The plain channels lost their hard placement blockages. The global placer
counts a blockage's area (98,151 um2 for the two channels) against every
fence region, so a lane fence of 94,000 um2 had less than no room
(``GPL-0019``, utilization -1,402%). The channel rows are now taken out until
global placement ends and put back under soft blockages.

The fences of run D, as the placement log gives them:

=================  =========================================  ========  ========  =======
Fence              Box (um)                                   Cells     Rows      Density
                                                              (um2)     (um2)
=================  =========================================  ========  ========  =======
``hub_lane0``      (908.16, 1583.82) to (1467.84, 1746.36)    50,179    86,909    57.7%
``hub_lane1``      (1467.84, 1583.82) to (2027.52, 1746.36)   50,261    86,909    57.8%
``hub_lane2``      (908.16, 1277.64) to (1467.84, 1440.18)    50,174    86,909    57.7%
``hub_lane3``      (1467.84, 1277.64) to (1897.92, 1496.88)   52,032    90,954    57.2%
``hub_merge``      (1145.76, 1500.66) to (1789.92, 1580.04)   29,045    51,183    56.7%
``hub_estimate``   (1900.32, 1402.38) to (2120.16, 1580.04)   21,791    37,417    58.2%
``hub_sequencer``  (2839.20, 1746.36) to (3308.64, 2169.72)   69,751    171,986   40.6%
=================  =========================================  ========  ========  =======

The density column is cell area over row area, before the tenth for repair.
Runs B and C had the same lane, merge and estimate fences. Run B fenced the
sequencer at 60% in (2839.20, 1746.36) to (3208.80, 2169.72) um and the
combiner at 60% in (2120.64, 1402.38) to (2836.80, 1746.36) and (2839.20,
1277.64) to (3148.80, 1746.36) um. Run C fenced both at 45%, the combiner's
east box reaching x = 3,388.80 um.

.. image:: biya_adsb_hub_place9.png

.. image:: biya_adsb_hub_place.png

The pictures show the band and the east region of the ninth run's placement
and of run D, each cell coloured by its unit (grey for the rest of the top),
with the partitions and SRAMs in brown and the fences outlined. They are
written by ``flow/biya_adsb/hub_picture.tcl`` and ``hub_picture.py``::

    HUB_ODB=3_place.odb HUB_BOXES=hub.boxes openroad -exit flow/biya_adsb/hub_picture.tcl
    klayout -b -r flow/biya_adsb/hub_picture.py -rd input=hub.boxes -rd out=hub.png \
        -rd width=1000 -rd window="800 1150 3400 2300"

Placement
---------

Each placement was judged with ``flow/biya_adsb/hub_report.tcl`` at the slow
corner on the platform's placement estimates (``estimate_parasitics
-placement``), with ideal clocks and the flow SDC of ``3_place``::

    HUB_ODB=3_place.odb HUB_SDC=3_place.sdc PROJECT_ROOT=$PWD openroad -exit flow/biya_adsb/hub_report.tcl

The four families are the worst paths of the ninth run's sign-off. Each is
given as its slack, then in parentheses its slack without any wire, then the
distance between its two registers in um.

=====================================  ====================  ====================  ====================  ====================
Figure (slow corner, ``3_place``)      Ninth run             Run B                 Run C                 Run D
=====================================  ====================  ====================  ====================  ====================
clk setup WNS, TNS (ns)                -6.24, -1,521.5       -4.95, -579.5         -3.64, -702.8         -7.20, -1,003.0
Multiplier family (ns)                 -2.46 (+1.37), 779    -2.25 (+1.65), 390    -3.18 (+0.96), 410    -2.08 (+1.17), 595
Sequencer family (ns)                  -2.09 (+5.09), 1714   -0.38 (+5.59), 1468   -0.08 (+5.36), 2003   -0.39 (+5.53), 2056
Estimate family (ns)                   -4.44 (+3.48), 163    +1.46 (+3.42), 153    +0.99 (+3.24), 153    +2.02 (+3.72), 68
Event merge family (ns)                -0.32 (+5.50), 1534   +4.27 (+5.69), 223    +4.20 (+5.55), 202    +4.33 (+5.58), 400
Buffers from ``repair_design``         7,914                 8,174                 8,175                 8,311
Legalization, mean and largest (um)    5.1, 1,122            19.0, 1,036           14.8, 908             6.9, 720
Legalized HPWL (m)                     4.20                  4.92                  4.83                  4.52
=====================================  ====================  ====================  ====================  ====================

The families are the multiplier (``weight_i_held`` to ``product_imag``), the
sequencer (``delayed`` to the lanes' ``win_wr_data``), the estimate
(``drain_value`` to ``stage1_u``) and the event merge (``held`` to
``event_data``). No timing repair has run at this stage, so the worst
endpoints of every run are the multipliers' ``chip_q_triple`` and product
registers, whose gates the tree's repair sizes later.

The middle 80% of each unit's cells, width by height in um:

=======================  ============  ============  ============  ============
Unit                     Ninth run     Run B         Run C         Run D
=======================  ============  ============  ============  ============
``u_lane0``              437 x 140     433 x 121     441 x 121     435 x 121
``u_lane1``              532 x 144     429 x 125     429 x 121     443 x 121
``u_lane2``              389 x 163     439 x 117     436 x 117     451 x 117
``u_lane3``              434 x 151     338 x 163     333 x 163     336 x 163
``u_event_merge``        929 x 325     383 x 60      390 x 64      372 x 60
``u_config_fanout``      1,028 x 23    524 x 60      546 x 64      83 x 60
``u_sequencer``          630 x 234     209 x 340     269 x 302     283 x 306
``u_estimate``           1,296 x 261   167 x 140     168 x 140     175 x 144
``u_combiner``           1,073 x 238   599 x 265     701 x 272     1,455 x 257
=======================  ============  ============  ============  ============

The event merge and the estimate now stay within a few hundred micrometres,
and their families gain 4.6 and about 6 ns. The sequencer's family gains 1.7
to 2.0 ns even though its registers stand as far apart as before, since its
fan-out now leaves one compact unit. Free, the combiner spreads further than
in the ninth run (its cells also fill the free rows between the west lanes),
and the fences cost wire: the legalized HPWL is 8 to 17% above the ninth
run's.

Clock tree
----------

Each run was taken through the clock tree and its repair (``do-cts``). The
first two rows are the flow's own report at the end of ``post_cts.tcl``, on
the estimates that it scales to sign-off's corners. The other rows come from
a session of their own on ``4_cts.odb`` with propagated clocks and the
platform's nominal placement estimates at the slow corner.

=====================================  =============  =============  =============  =============
After the tree and its repair          Ninth run      Run B          Run C          Run D
=====================================  =============  =============  =============  =============
Flow's setup WNS (ns)                  -1.13          -8.07          -4.80          -1.60
Flow's hold WNS (ns)                   +0.04          +0.05          +0.05          +0.05
Setup WNS, all clocks (ns)             -0.99          -7.05          -4.13          -1.57
Setup TNS, all clocks (ns)             -1.6           -245.5         -65.3          -4.1
Worst clk endpoint (ns)                -0.17          -7.05          -4.13          -0.44
Multiplier family (ns)                 -0.17          -5.00          -4.13          -0.44
Sequencer family (ns)                  +0.73          +0.90          +0.96          +0.87
Estimate family (ns)                   +0.61          +1.37          +0.58          +1.72
Event merge family (ns)                +0.74          +3.93          +3.46          +3.40
=====================================  =============  =============  =============  =============

The worst path of the ninth run and of run D is a shift path into a hub
sequencer flop that starts a top scan segment (``cycle_count[3]`` and
``pass_cycles[4]``). In runs B and C the fenced combiner failed. After the
first repair the flow read -1.90 ns (run B) and -1.21 ns (run C), and the
legalization that follows, which moved cells by up to 743 and 730 um, took
them to -9.13 and -5.31 ns. The same product path read 7.58 ns from register
to register in the ninth run and 11.60 ns in run C, with the same gates, but
its nets carried two to three times the capacitance (0.025 pF on most
stages, against 0.010 pF). Free in run D, the multipliers read -0.44 ns, 0.27
ns short of the ninth run, and the other three families keep what the fences
gained.

Global route
------------

Run D went on to global route (``do-grt``) from its tree. Its first set of
30 extra rounds ended with overflow left, and the router turned off the
non-default rules of 7 clock nets (``GRT-0273``, among them the combiner's and
lane 1's gated clocks) and began a second set. That set also ended with
overflow, the router turned off the rule of the clock root ``clknet_0_clk_top``
too, and began a third. The ninth run needed two sets and turned off one
rule. The stage was stopped in its third set after 71 extra rounds, about an
hour in, so this record has no overflow, repair or slack at global route, and
the new placement is plainly more crowded than the ninth run's.

Long wires
----------

Wires were measured on run D's tree (``4_cts.odb``) as the distance between
the start and end registers of every ``clk`` path with less than 1.0 ns of
slack, on placement estimates at the slow corner. Paths from the partitions'
scan outputs into the top's scan segments are left out here, since the scan
stitching sets them. Four functional connections run over 1 mm:

============================================================  ============  =====
Start and end                                                 Distance      Slack
                                                              (um)          (ns)
============================================================  ============  =====
``u_signature`` ``A_DOUT`` to ``u_lane0.signature_next_*``    1,128-1,252   +0.42
``u_signature`` ``A_DOUT`` to ``u_lane2.signature_next_*``    1,059         +0.74
``u_signature`` ``A_DOUT`` to ``u_sequencer/sig_value``       1,807         +0.49
``u_sequencer/delayed`` to ``u_lane2``, ``u_lane3``           1,863-2,056   +0.87
``.win_wr_data``
============================================================  ============  =====

The SRAM's read data leaves 5.5 ns after its clock and then crosses the band
through seven repeaters (cap, slew, delay, time)::

    0.049    0.181    5.536   10.252 ^ u_signature.u_macro/A_DOUT[53]
    0.061    0.120    0.259   10.511 ^ max_cap18697/X (sg13g2_buf_4)
    ...
    0.060    0.119    0.260   12.168 ^ wire18691/X (sg13g2_buf_4)
             0.122    0.017   12.184 ^ u_hub/u_lane0.signature_next_low[29]$_DFF_PN0_/D
                              0.422   slack (MET)

The sequencer's ``delayed`` drives the window write data of all four lanes
through a fan-out tree that takes 5.2 ns::

    0.007    0.073    0.329    5.072 ^ u_hub/u_sequencer/delayed$_DFF_PN0_/Q
    0.289    0.831    0.578    5.650 ^ fanout19472/X (sg13g2_buf_2)
    0.137    0.444    1.158    6.808 ^ u_hub/fanout19465/X (sg13g2_buf_2)
    ...
             1.133    0.035   11.217 ^ u_hub/u_lane2.win_wr_data[7]$_DFF_PN0_/D
                              0.974   slack (MET)

Each of these is a candidate for a register at both ends, which is an RTL
change. The signature words would take a register at the SRAM's output and
one in each lane and in the sequencer. ``delayed`` would take a copy in each
lane. Both change the pass engine's cycle timing, which the specification
gives to the cycle, so the specification and the model must follow.

The multiplier's product stage should be split. Its path runs through about
45 gates, from ``weight_i_held`` to ``product_imag``, and took 7.58 ns from
register to register in the ninth run with nets of about 0.010 pF. The
product registers are clocked 0.71 ns before the operand registers, so the
path has no margin left for routed wires, and it is the worst ``clk`` path
after the tree in the ninth run (-0.17 ns) and in run D (-0.44 ns). A
register after the partial-product compression would halve it, at one cycle
of latency in the combiner, which the specification and the model would
have to take in.

Not run or still open
---------------------

* Global route of run D was stopped in its third set of extra rounds
  (above), so there is no overflow, setup or hold figure at global route for
  any of the new placements, and none of them was routed in detail or signed
  off. It needed more rounds, and stripped 8 clock nets of their non-default
  rules against one in the ninth run, so the new placement is more crowded
  and may not route without overflow.
* Run D is worse than the ninth run after the tree: -1.57 against -0.99 ns
  over all clocks, -0.44 against -0.17 ns in ``clk`` (both on placement
  estimates). Its gain is on the estimate (+1.10 ns) and the event merge
  (+2.66 ns), which had margin after the tree already. The shift path into
  the sequencer's ``pass_cycles[4]`` (-1.57 ns) moved with the sequencer.
* At placement run D's worst setup (-7.20 ns) is worse than the ninth run's
  (-6.24 ns), on multiplier registers that the tree's repair sizes. The free
  combiner also spreads wider (1,455 um) and fills free rows between the
  west lanes.
* The unit of a flattened hub cell is guessed from its neighbours. Four
  cells stay unassigned, and a mis-assigned cell is fenced with the wrong
  unit.
* Nets held ``dont_touch`` during global placement are buffered only by
  ``repair_design`` afterwards, so the placer's timing weights see them
  unbuffered. The cause of the piled loads (fenced cells starting at their
  region's centre) is in the flow's global placement script, which this
  change does not touch.
* Timing-driven placement was not tried with the ninth run's fences alone
  (the east fence only), so its gain is not separated from the fences'.
* The long-wire list comes from placement estimates after the tree, not from
  routed wires, and leaves out the scan paths from the partitions into the
  top's segments (up to -0.23 ns in ``clk`` on run D).
