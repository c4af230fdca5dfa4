Beam-quad: routing over the SRAM column
=======================================

The fifth global route of the previous record reached zero overflow, and the
detailed route that followed it did not converge. This record gives the
cause, the floorplan and flow changes that followed, and the global routes
that judged them. Every run used ``NUM_CORES`` = 8 and the partition RTL of
commit 92bfc04, which these changes leave alone.

Detailed route of the fifth run
-------------------------------

The router's violations fell from 9,877 to 3,140 and 1,252 in its first
iterations and then stayed between 1,023 and 1,056 from the eighth to the
eleventh, at about 14 minutes an iteration. The run was stopped there. Its
DRC report after iteration 10 held:

=================================  =====
Violation                          Count
=================================  =====
Metal4 short with VDD or VSS       391
TopMetal1 spacing                  223
TopMetal1 short                    155
Metal5 spacing to the supply       70
Via4 cut spacing                   28
=================================  =====

They lay at x 0 to 400 um and y 500 to 900 um, over ring banks 1 and 2.

Cause
-----

An SRAM's Metal4 is full. Its LEF gives the supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` as upright Metal4 stripes 2.81 um wide, with
Metal4 obstructions 2.29 um wide between them every 5.62 um, and joins the
obstructions with bars across the gaps at y 39 to 45 um. No wire can cross
the macro on Metal4, but global routing counts the free tracks in each gcell
between the stripes and placed about 250 crossing nets there. Nothing else
crosses the column upright except TopMetal1.

TopMetal1 was overcounted as well. Its wires are 1.64 um wide with 1.64 um
spacing, and the platform's track pitch of 2.28 um lets no two neighbouring
tracks both carry a wire, so global routing promised TopMetal1 1.44 times the
wires that the detailed router could place.

Changes
-------

- ``flow/common/tracks.tcl`` puts TopMetal1 on a pitch of 3.28 um.
- ``flow/beam_quad/pre_global_route.tcl`` adds the port diodes as before,
  sets the layer adjustments for routing (Metal2 0.6, Metal3 0.35, Metal4 0.1,
  Metal5 0, TopMetal1 0) and closes Metal4 over every SRAM with a region
  adjustment of 1.0. Placement keeps the adjustments of ``fastroute.tcl``.
- The interface channels are 140 um high (100 before), and global placement
  is kept out of both channels, so that the ring's read multiplexer lies east
  of the column.
- ``flow/beam_quad/sram_interface.tcl`` fixes every register that alone
  drives or loads an SRAM pin at that pin, in the four channel rows next to
  the pin edge, before global placement. ``sram_registers.tcl`` releases them
  again after global placement. 423 registers are placed so.

Runs
----

The figure is the router's total overflow after its last round.

====  ==========================================================  ========  ===============================================
Run   Floorplan and settings                                      Overflow  Where
====  ==========================================================  ========  ===============================================
G1    previous floorplan, Metal4 closed, TopMetal1 on 3.28 um,    1,080     upright over banks 1 and 2
      adjustments 0.65, 0.5, 0.15, 0.15, 0.1
G2    channels 120 um, both channels and the strip under the      4,355     column's east edge and both channel mouths
      column blocked through global placement
A     G2 with the strip open, adjustments 0.6, 0.4, 0.1, 0.05, 0  268       channel mouths, over the magnitude line
A2    A with 100 rounds in place of 30                            332       as A
B     A with the strip blocked                                    866       column's east edge
A3    A with the strip blocked west of x = 550 um                 415       Metal5 over the SRAMs' east ends
C     A with the interface registers fixed at their pins          90        upper mouth, five nets along the west edge
C2    C with 140 um channels and Metal3 at 0.35                   7         SRAMs' east ends at the upper mouth
C3    C2 with Metal5 at 0                                         0         none
====  ==========================================================  ========  ===============================================

In G1 the read multiplexer sat in the upper channel (the loads of ring bank
2's read registers had their mean at x 444, y 897 um), so bank 2's read data
crossed two SRAMs to reach it. With the channels blocked it moved east of the
column (mean x 803 um), and only four nets still joined the two sides of the
column. With the strip blocked too (G2 and B), every cell lies in the 550 um
east of the column, and the horizontal demand at x = 820 um reached 100 to 130
Metal3 guides in 60 um against about 71 tracks::

    [INFO GRT-0096] Final congestion report:     (run C)
    Metal2           88428         41892           47.37%             0 /  0 /  0
    Metal3          202619         98724           48.72%             2 /  0 /  5
    Metal4          227394         72554           31.91%             0 /  1 / 28
    Metal5          375334         88172           23.49%             3 /  0 / 57
    TopMetal1        51240          9620           18.77%             0 /  0 /  0
    Total           945015        310962           32.91%             5 /  1 / 90

Run C's clock tree met setup by 0.09 ns and hold by 0.00 ns after repair
(``post_cts.tcl``, placement parasitics). Of its 90 overflows, the largest
part is at the upper channel's mouth and over the east end of ring bank 0
(x 700 to 800 um, y 900 to 1,100 um). Five write-data nets run upright along
the west edge over the whole column: repair buffers placed under the column
drive the ring banks' write registers at the west ends of both channels
(``place7337`` at x 53, y 249 um for ``u_bank_stage0.sram_wdata[3]``).

The clock tree check (``make clock-tree-beam_quad``) read run A3's tree with
placement parasitics at the slow corner: insertion delay 1.807 to 2.246 ns
and skew 0.439 ns, against goals of 2.17 and 0.435 ns. The latest sink is
ring bank 2's ``A_CLK``.

Run C3
------

Run C3 is the committed flow. Its global route reached zero overflow in its
30 rounds, and the stage's repair and antenna repair completed::

    Total           991777        299373           30.19%             0 /  0 /  0
    [INFO RSZ-0046] Found 523 endpoints with hold violations.
        final |       0 |       4 |            0 |    +1.3% |  -0.088 |  -0.091 | u_bank_stage2.sram_wdata[3]$_DFF_PN0_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO GRT-0015] Inserted 96 diodes.

Setup was met by 0.081 ns after repair at global route. Hold repair stopped
0.088 ns short of its 0.03 ns margin on a scan input of ring bank 2's write
register, so the worst hold slack is about -0.06 ns at the fast corner in the
flow's constraints, where ``scan_en`` is free. Its clock tree met setup by
0.11 ns and hold by 0.03 ns.

Open
----

The clock tree check on run C3's tree (placement parasitics, slow corner)
failed its goals::

    Clock tree: clk, 3446 sinks, insertion delay 2.217 to 2.810 ns, skew 0.593 ns (report_clock_skew 1.508 ns)
    Clock tree:   earliest u_slots.g_slot[1].u_slot.distance[0]$_DFFE_PN0P_/CLK, latest u_bank_stage0.sram_addr[4]$_DFF_PN0_/CLK
    Clock tree: FAIL, clk skew 0.593 ns over 0.435 ns, clk insertion delay 2.810 ns over 2.17 ns

The latest sinks are the ring banks' address registers at the far end of the
upper channel, which the wider channels and the fixed interface registers put
about 1.2 mm from the clock pin.

Detailed route of run C3
------------------------

The router's violations fell from 9,596 at the middle of its first iteration
to 3,185 after the second and 547 after the sixth, and then stayed at 544 in
the seventh and eighth. It was stopped there. The report after iteration 5
held 565 violations:

=================================  =====
Violation                          Count
=================================  =====
Metal4 short                       206
TopMetal1 short                    112
Metal4 spacing                     79
Metal5 short                       72
TopMetal1 spacing                  52
Metal5 spacing                     34
other                              10
=================================  =====

Nearly all lie at x 0 to 600 um and y 200 to 400 um, over the magnitude line
(y 226.8 to 345.6 um). It faced the lower channel in MX, while global
placement had put the magnitude logic (``u_magnitude``, ``u_tap_store``) in
the strip under it, so every net between that logic and the magnitude line's
pins crossed the SRAM. Global routing found TopMetal1 tracks for them, but the
detailed router could not bring them down beside the SRAM's edges.

Run D
-----

The magnitude line now stands in R0 with its pins facing down into the
strip, where its logic is, and ring bank 2 faces the lower channel alone,
which is 100 um high. The floorplan check takes ring bank 2 and the
magnitude line as SRAMs with their pins to the south. Run D is the committed
flow at commit da6b5f0.

Its global route needed no extra round, and the demand fell by a sixth
against run C3 (250,482 against 299,373)::

    Metal2           87902         41395           47.09%             0 /  0 /  0
    Metal3          223117         89305           40.03%             0 /  0 /  0
    Metal4          226688         59129           26.08%             0 /  0 /  0
    Metal5          403182         50593           12.55%             0 /  0 /  0
    TopMetal1        51240         10060           19.63%             0 /  0 /  0
    Total           992129        250482           25.25%             0 /  0 /  0

After repair at global route, setup was met by 0.045 ns and hold by 0.017 ns
(short of the repair's 0.03 ns margin on ``u_window_port``, but positive).
The clock tree check read insertion delay 2.134 to 2.667 ns and skew
0.533 ns, still over its goals, with the latest sink again an address
register of ring bank 0 (``u_bank_stage0.sram_addr[2]``).

Detailed route of run D
-----------------------

The router went from 5,434 violations after its first iteration to 188
after the fourth and 107 after the twelfth, losing one to three an iteration
from the sixth on, at three to four minutes each. It was stopped there, and
run again with ``DETAILED_ROUTE_END_ITERATION=10`` on the command line, so
that a routed database, however dirty, reaches fill, GDS and sign-off. The
report after iteration 5 held 126 violations (Metal4 short 47, TopMetal1
short 43, TopMetal1 spacing 16, Metal5 short 9, others 11), all but two at
x 100 to 300 um and y 200 to 400 um, over the magnitude line again.

The nets there still cross the column, from cells that no floorplan rule
keeps on the right side:

- repair buffers of the write data, placed by the resizer under the column
  (``place7225`` at x 192, y 249 um drives ``u_bank_stage0.sram_wdata[11]``
  at the far end of the upper channel);
- buffers of the reset tree, which serve ring bank 2's registers in the lower
  channel from the strip (``place8046``);
- single gates that legalization put into the upper channel once its
  blockage was removed (``_21150_`` at y 907 um drives ``_21152_`` at
  y 68 um).

The next step is to keep repair buffers and the tree's buffers on the side
of the column that their loads are on, for example by a placement blockage
under the column during repair, or by routing the channels' fan-out from
the east end only.

Routed database of run D
------------------------

The run to 10 iterations ended with 107 violations, and antenna repair then
added diodes on 18 nets and routed again, which left 218 (Metal4 short 91,
TopMetal1 short 67, TopMetal1 spacing 28, Metal5 short 16, others 16), every
one at x 100 to 300 um and y 200 to 400 um. The check found no antenna
violation after it. Fill, the final report and the GDS completed, and
``runs/beam_quad_route.png`` shows the routed partition.

The final report, with extracted parasitics, gives a setup WNS of -1.30 ns
(TNS -5.03 ns). The worst path ends at ring bank 2's write register: a
``sg13g2_a21oi_1`` at the east drives 0.26 pF to the far end of the lower
channel, with a slew of 3.29 ns::

    1    0.26    3.29    2.46   10.98 ^ _20889_/Y (sg13g2_a21oi_1)
                 3.30    0.14   11.12 ^ u_bank_stage2.sram_wdata[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The write registers were fixed at their pins before placement, so their
input nets run the channel's length, and the routed detour around the
column made this one longer than repair had seen. Hold misses by 0.02 ns on
a delay cell into ring bank 1's write register.


First sign-off of the routed partition
--------------------------------------

``signoff run signoff/beam_quad.toml -D variant=func`` on run D's final
database, at commit 79e656a, ended::

    SIGNOFF FAIL beam_quad-func (not signed off): 14 passed; failed: coverage, mutants, gatesim, structure, crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, record; open: bench

============  =====================================================================
Check         Result
============  =====================================================================
slack         setup -2.03 ns (18 of 7,181 endpoints), hold -0.012 ns (3 endpoints)
electrical    120 slew and 40 capacitance misses at the slow corner
routing       24 shorts and 114 router markers, over the magnitude line
drc           M5.b 2, TM1.b 8, over the magnitude line
lvs           one supply short through the router's shorts
structure     cfg_wdata[31:16] unread
crossings     rst_n to the test-clock flops in capture has no crossing entry
gatesim       seven bench runs fail with the netlist from a random initial state
bench         workload fails on its pass counts (listed), so coverage, mutants,
              power and IR did not run
============  =====================================================================

The gate-level failures (for example ``VECTOR_DROPS`` reading 0x4c6728bb
after reset in the ``stream`` run) were not diagnosed. The reset simulation
of the RTL passes, so a state that the netlist does not clear, or an X from
an SRAM read that the RTL hides, is the likely cause. The shift variant was
not run. The failures were later traced to the top's RTL, not to the
netlist (runs/beam_quad_gatesim.rst).
