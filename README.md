# Biya-ADSB

Biya-ADSB is the Mode S and ADS-B receiver core of a satellite surveillance payload, in IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C). It takes 16 antenna beams of 8-bit complex samples at 10 Msps, finds replies by their preamble, slices their bits with a confidence mark, and resolves overlapping pairs: the stronger reply is regenerated and subtracted from every beam, and the weaker one is decoded again with the beams combined by its own spatial signature. Messages leave as a 64-bit valid/ready stream, and configuration uses AHB-Lite. The top level `biya_adsb` holds four hardened `beam_quad` partitions (four beams each) and 18 SRAMs.

![Placed biya_adsb top](runs/biya_adsb_place.png)

The picture is the placed top: the four partitions around the band with the hub at its centre, the east region with the scheduler and message queue, the keep-out at the south-east corner, and the ring and TopMetal1 columns (runs/biya_adsb_place.rst). The placed partition (run D, runs/beam_quad_grt_sram.rst) is in runs/beam_quad_place.png.

## Targets and results

Figures come from the run records named, each of which gives its commit, or from runs of the commit that the source names. Nothing here is signed off. The partition has had one whole `signoff run` on a dirty routed layout (Status below), and the top none.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 8.695 ns (115 MHz) at the slow corner | partition: +0.045 ns setup and +0.017 ns hold at global route (run D); top: -7.23 ns at placement (before the scheduler's pipelining) | runs/beam_quad_grt_sram.rst, runs/biya_adsb_place.rst |
| Placed timing within 5% of the period | WNS >= -0.43 ns | partition met; top missed by RTL depth in the hub | same |
| Partition cells (plan) | about 16,000, ceiling 32,000 | 16,259 after synthesis, `SLOTS` = 6 | runs/synthesis_cells.rst |
| Top cells of its own (plan) | about 14,000, ceiling 28,000 | 48,215 after synthesis at 75edd9e (scheduler 14,275, combiner 12,865, hub lanes 11,455), 45,014 without buffers against the size check's 42,000, over both | runs/biya_adsb_cells.rst |
| Partition utilization at the start | 54% | 55% after global placement (run C) | runs/beam_quad_grt_sram.rst |
| Die | 1.4:1 | 3,857.28 x 2,755.2 um (1.40:1) | runs/biya_adsb_floorplan.rst |
| Pass length | 3,000 cycles | 2,023 cycles (`FIGURE pass_cycles`, workload run; the run itself fails on its pass counts) | runs/biya_adsb_cells.rst |
| Sample interval | 11 cycles | 11 (`FIGURE sample_interval`) | bench at 75edd9e |
| Cancellation at 10 / 20 / 50 kHz | specification's relation: 22.8 / 16.8 / 9.0 dB | 23 / 17 / 9 dB (bench, RTL); model 22.1 / 16.6 / 8.8 dB | bench run offsets, runs/model_cases.rst |
| Hold buffers | under 10% of cell area | 1.93% (partition, earlier global route) | runs/beam_quad_route.rst |
| Clock skew and insertion delay | 0.435 ns and 2.17 ns | partition 0.533 ns and 2.134 to 2.667 ns at the tree of run D, missed | `make clock-tree-beam_quad`, runs/beam_quad_grt_sram.rst |
| Static drop, top grid | 1.1% per rail | 0.39% VDD, 0.56% VSS away from the unbuffered clock root (estimate at placement) | runs/biya_adsb_place.rst |
| Static drop, partition grid | 0.5% per rail | not measured | |
| Scan chains | phases crossed only through a lockup latch, none over 110% of the mean | partition 8 of 429-430, top 32 of 758-760 (max/mean 1.002), shift simulation passes on every chain | scripts/scan.mk |
| Reset, four-state | no control output unknown after reset | none unknown in 22,068 samples, seeds 1 to 4 (RTL) | `make reset-sim` at 2ac4b79 and 1f07f52 |
| Global route overflow | none | partition 0 (run D); top 143,609 (Metal2 and Metal3) | runs/beam_quad_grt_sram.rst, runs/biya_adsb_place.rst |
| Keep-out, flat timing | no shape below TopMetal2, no negative slack across levels | not run, since no level has a final database | |

## Status

Closed at this commit:

- Specification, interface, review table, reference model and test cases.
- Full RTL of both levels at full size: four `beam_quad` partitions with three ring banks and a magnitude line each, the hub with the pass engine and signature store, the scheduler with parity repair, the message queue and the AHB-Lite slave. The scheduler's byte lanes and time stamp, the message queue's SRAM inputs and the sample pipeline's spacing test are registered, which removes the three top-level paths of the scheduler and sample pipeline that failed at placement (not yet confirmed by a new placement).
- The testbench: eleven of the twelve top-level runs pass against the reference model's messages, also with the partition's synthesized and final netlists from three random starts and from all ones, and the partition bench passes in its own Verilator build.
- The partition's flow through the clock tree and global route on its designed floorplan (run D), with scan chains, clock gates and lockup latches, no overflow, and setup and hold met at global route.
- The top's floorplan (partitions in R0, MY, MX and R180, band, hub, east region, keep-out, ring, TopMetal1 columns and six taps a rail) and its placement with the partition's abstract and its 32 scan segments, for the RTL before the pipelining of 1f07f52.
- The project's own checks, each seen to fail on its bad input in tests/cases/: floorplan checks at both levels, chain definitions and chain rules, the scan shift simulation with the five staggered clocks, the hold-buffer area, the four-state reset simulation (in CI), the clock skew and insertion delay, the keep-out on the top's GDS and flat timing across the levels in every mode and corner. The last two have not yet had a real input.

Open, each with its cause:

- The `workload` bench run fails: all 25 of its messages match the reference model, but the RTL runs 45 passes and skips 18 where the model runs 49 and skips 13. The combiner now takes four cycles a chip, so a pass takes the model's time (2,023 cycles against 2,025), but the scheduler starts each pass 30 to 180 vectors after the model does: it loads the finish event a byte at a time, checks parity a bit a cycle and searches for repairs before it scans and dispatches, where the model dispatches at the event itself (runs/biya_adsb_cells.rst). The model itself skips 13 passes of this run, so finding R13's goal of no skipped pass is not met by the case either. Coverage and mutants are not yet run in CI, since the bench does not pass whole.
- Weaker replies under a stronger one (review finding R1) are not found by the specified method, in the model or the RTL, because the noise floor follows the stronger reply. The model decodes 47 of 87 required replies of the cases (runs/model_cases.rst). Finding S2 (B leaking into A's estimate) needs a joint estimate and is not built. Carrier offsets above 20 kHz leave A within a few dB of B.
- The top's own logic is 48,215 cells after synthesis (45,014 without buffers) against the ceiling of 28,000, which the size check allows up to 42,000. About 12,600 of them are flops: the scheduler's reply table and bits take about 5,000 at 16 entries, the lanes about 2,300 and the combiner about 1,650, and none of these fits in the two SRAMs beside the ones they already use. The combiner's four complex multipliers take about 8,000 cells, and the reply table's read multiplexer about 3,400.
- The top missed its timing goal at placement by 7.23 ns before the pipelining of the scheduler, sample pipeline and hub (commit 1f07f52). The global placement of that RTL did not converge (runs/biya_adsb_place.rst), so the new paths are measured only in unit synthesis. The lanes' accumulate stage is still about 22 logic levels there.
- The top's global route ends with 143,609 overflow, mostly on Metal2 and Metal3 in the band and the fences (review finding R11 open). The hub must shrink or the band widen.
- The partition's global route reached zero overflow only in run C3 (runs/beam_quad_grt_sram.rst), after the flow learned that an SRAM's Metal4 cannot be crossed. The earlier zero-overflow run did not know it, and its detailed route stalled at about 1,040 violations over the ring banks. Run C3's detailed route stalled at 544 violations over the magnitude line, which then faced the lower channel while its logic lay in the strip under it; run D turns the magnitude line to face the strip and routes globally with no overflow, setup and hold met. Its detailed route fell to 107 violations in 12 iterations and then lost only one to three an iteration, over the magnitude line, where repair and reset-tree buffers under the column still serve registers in the channels. Run again to 10 iterations, it gave the partition's first routed database and GDS, with 218 router violations over the magnitude line (runs/beam_quad_grt_sram.rst). The first `signoff run` of the partition (func variant, run D at commit 79e656a) passed lock, design, size, placement, antenna, equivalence, grid, parasitics, corners, constrained, exceptions, sdc, macros and rtl, and failed structure (16 unread `cfg_wdata` inputs), crossings (reset paths in capture), electrical (120 slew and 40 capacitance misses on the channels' long nets), slack (setup -2.03 ns on a write-data net, hold -0.012 ns on a scan input), clocks (one leaf slew), routing (24 shorts), DRC (2 Metal5 and 8 TopMetal1 spacing markers, all over the magnitude line), LVS (a supply short through the router's shorts) and gatesim (seven bench runs failed with the partition's netlist from a random initial state). The gate-level failures came from the top's RTL, not from the netlist. Registers behind the top's clock gates were not cleared when the top's reset synchronizer started low, and the top now holds its clock gates open during the main reset (runs/beam_quad_gatesim.rst). The gatesim check now fails only in the workload run, with the bench's own listed miss. Bench, coverage, mutants, power and IR stop on the failing workload run. The run's verdict was SIGNOFF FAIL with 14 checks passed. Each miss stands in signoff/pending. The top has no routed database, and neither level has timing views from a routed layout or an IR map. The power tables in signoff/power_func.toml and power_shift.toml have no feed points yet.
- The partition's clock tree misses the skew goal (0.533 ns against 0.435 ns) and the insertion delay goal (2.667 ns against 2.17 ns) in run D, at the ring banks' address registers in the far end of the upper channel (signoff/pending).
- `ahb_hresetn` reaches the main-domain copy of the AHB reset through its 10 ns AHB input budget and then cannot meet the 8.695 ns crossing bound (-3.4 ns in func); the constraint on that asynchronous path needs a decision. A design fix would release the main-domain copy from an `hclk`-synchronized `ahb_hresetn`, but the AHB side would then have to wait for the main side before its first transfer, which finding R7's test covers, so it was not made.
- The partition's constraints still lack a `set_max_capacitance` matched to the SRAM pins' load tables, which sign-off's electrical check needs.
- RTL freeze is not declared.

## Using the repository

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench checks at both levels, the partition flow through placement with sign-off's early check, the top's early check on its netlist, and the floorplan check |
| `make cases` | Regenerates the test vectors and truth in tests/cases/ from model/make_cases.py |
| `make expected` | Regenerates the reference model's expected messages (tests/cases/*.mdl) |
| `make model` | Runs the reference model on every case against the truth |
| `make place-beam_quad`, `make abstract-beam_quad` | Partition synthesis to placement, and its abstract and timing views |
| `make place-biya_adsb` | Top level through placement with the partition's views |
| `make signoff` | Every level with both power variants through the sign-off command, then the project's own checks (`make own-checks`) |
| `make reset-sim`, `make clock-tree-LEVEL`, `make keepout`, `make flat-timing` | The project's own checks; each has a `-bad` target that must fail |

`.ci/run` installs what is missing and calls `make ci`. runs/signoff.csv holds the figures of the last sign-off run made with `signoff run --record`, which writes it.

## Documents

- doc/specification.rst: the function, clocks, modes, resets, floorplan, power and scan plan, with the derived sizes and margins.
- doc/interface.rst: ports, registers, formats and the outcome of every conflict.
- doc/design_review.rst: the review's findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
