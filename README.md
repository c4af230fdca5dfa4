# Biya-ADSB

Biya-ADSB is the Mode S and ADS-B receiver core of a satellite surveillance payload, in IHP SG13G2 at 115 MHz (slow corner, 1.08 V, 125 C). It takes 16 antenna beams of 8-bit complex samples at 10 Msps, finds replies by their preamble, slices their bits with a confidence mark, and resolves overlapping pairs: the stronger reply is regenerated and subtracted from every beam, and the weaker one is decoded again with the beams combined by its own spatial signature. Messages leave as a 64-bit valid/ready stream, and configuration uses AHB-Lite. The top level `biya_adsb` holds four hardened `beam_quad` partitions (four beams each) and 18 SRAMs. The design is not yet signed off in both variants. On its eighteenth run (runs/biya_adsb_route18.rst), built from synthesis with the RTL of commit f47df5f and taken through two routed-database ECO rounds, `signoff run signoff/biya_adsb.toml -D variant=func --record` ends SIGNOFF PASS with 30 checks passed (func setup +0.123 ns, hold met in every mode and corner, no pin over a limit, DRC and LVS clean, 155.9 mW with 0.493% drop). The shift variant's checks all pass in `--only` runs on the same database, and its full run was not made. The project's own clock-tree goals and flat timing's fast-corner hold are missed. Partition run K, built from synthesis with this commit's partition RTL and flow (runs/beam_quad_route_k.rst), passes 27 of sign-off's checks in both variants at commit c7d9645, whose RTL is this commit's and whose bench lacks the three cases of run `errors` that came later (`copy_code`, `pair_noise` and `close_join`), and misses clocks on one register's port skew, so it is not signed off. The partition was last signed off on run I at commit aeb972a, with its RTL before the mend of the starts on a reply's last five bits. The twenty-third top run, with this commit's RTL and run K's views, has been placed and taken through its tree stage and global route, which left 597 overflows, most where the band meets the east region, and its repair after global route had not ended at this commit (runs/biya_adsb_route23.rst). The last routed top is the twenty-second run and the last signed-off top the eighteenth.

No routed top holds the scheduler's rules of this commit. A copy is found from its own end bits, also when its real reply has no entry, an entry whose own bits pass is never taken as the copy of a partner whose compared bits differ (cases `copy_alone`, `copy_apart`, `copy_code` and `pair_noise`), a stronger reply takes the weaker reply that began first among those ahead of it, and a table entry takes its beam and level from an open event that no stronger reply of its partition shadows (cases `close_pairs` and `close_join`). The copy decision by the real reply's two ends (commit 3a8c4e9) is in no routed top either. The twenty-second top run (runs/biya_adsb_route22.rst) is routed to GDS with the top-level RTL of commit 5549958 and partition run J, whose RTL is this commit's partition RTL. Its detailed route and the flow's two ECO rounds ended with no router violation and no antenna violation. Its sign-off was stopped after about ten minutes, before it had read slack, DRC, LVS, power or IR, so no top-level sign-off figure is of this layout. The scheduler gives every stronger reply its first pass before any stronger reply gets a further one, so that two collisions that end 1 us apart are served back to back, and a false start on a reply's last five bits no longer slices empty chips into a message of zeros with good parity (case `last_bits`). Every top-level timing, power and sign-off figure in the tables below is still of the eighteenth run, with the RTL of commit f47df5f and run G's partition, unless it says otherwise.

![Routed biya_adsb top](runs/biya_adsb_route22.png)

The picture is the GDS of the twenty-second run after its ECO rounds, with partition run J merged (runs/biya_adsb_route22.rst, `make route-image-biya_adsb`): the four `beam_quad` partitions in R0, MY, MX and R180 around the band that holds the hub, the east region with the scheduler and the message queue, and the keep-out left empty in the south-east. The eighteenth run's routed top is in runs/biya_adsb_route18.png, the routed partition of run I in runs/beam_quad_route_i.png and that of run K in runs/beam_quad_route_k.png. The twentieth run's placement, with the signature SRAM in the east region, is in runs/biya_adsb_place20.png. The twenty-third run's placement, with this commit's RTL, is in runs/biya_adsb_place23.png.

## Targets and results

The design is not signed off. The partition `beam_quad` is signed off on run I (runs/beam_quad_route_i.rst), rebuilt from synthesis with this commit's partition RTL and flow: `signoff run signoff/beam_quad.toml -D variant=func --record` and `-D variant=shift --record` both end SIGNOFF PASS with 28 checks passed at commit aeb972a, whose partition RTL is older than this commit's and lacks the mend of the starts on a reply's last five bits (setup +0.237 ns, hold +0.084 ns, functional power 25.40 mW with 0.049% drop, shift power 20.01 mW with 0.018%), and their figures are in runs/signoff.csv. Run H's sign-off is in runs/beam_quad_route_h.rst and run G's, at the RTL of commit f47df5f, in runs/beam_quad_route_g.rst. The top is not signed off with this commit's RTL. The top `biya_adsb`'s func variant was signed off on the eighteenth run with the RTL of commit f47df5f: `signoff run signoff/biya_adsb.toml -D variant=func --record` ends SIGNOFF PASS with 30 checks passed at commit 90f5fb3, and its figures are in runs/signoff.csv. That sign-off does not cover this commit's RTL. Its figures marked "sign-off" come from that run or from the same command with an `--only` subset on the same database (RTL and flow of commit 8273d55, partition run G views, runs/biya_adsb_route18.rst): every layout, timing and constraint check in the shift variant, which passes all of them once the top's slack and electrical rows leave signoff/pending, as they do at this commit. On the same database power and IR pass in both variants and LVS in the func variant, and size, gatesim, equivalence and the RTL comparison pass in a func run of their own, each with `--only`. The levels check failed there while the partition's sign-off reports were older than top-level RTL files that its sign-off also reads, and passed once the partition was signed off again at that RTL. DRC passes on it alone, with `--only lock,design,drc` (862 rules in 37 minutes, density not checked). The full func run repeats all of these and the benches, coverage and mutants, and ends SIGNOFF PASS; the full shift run was not made. Each other figure names the run record or command that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition | 8.695 ns (115 MHz) at the slow corner | sign-off on run I: setup +0.237 ns at the slow corner, hold +0.084 ns at the fast corner, slew, capacitance and fanout met (run H: +0.127 ns and +0.024 ns). Run K, not signed off: setup +0.204 ns, hold +0.068 ns, no pin over the slew limit, and clocks open on port skew (0.652 ns against 0.5 ns at `u_window_port.win_rd_data[1]`) | runs/beam_quad_route_i.rst, runs/beam_quad_route_h.rst |
| Clock, top | 8.695 ns | sign-off on the eighteenth run's routed top after two routed ECO rounds (full func run, SIGNOFF PASS; the same figures with `--only` in the shift variant): func setup +0.123 ns, shift setup +0.416 ns, register hold +0.048 ns at the fast corner and output hold of `scan_out[29]` +0.000166 ns, met. Fifteenth run after two ECO rounds (combiner before its timing change): func setup -0.101 ns on 1 endpoint, hold +0.043 ns. Fifteenth run before the ECO: func setup -0.312 ns on 10 endpoints (the combiner's product stage, before the combiner's timing change), func hold -0.078 ns (fast) on 84 endpoints in hub lanes 0 and 3, capture and shift hold -0.114 ns (fast) on 87 endpoints, among them `scan_in` into partition 0, and met at the slow corner, shift setup +0.326 ns. Fourteenth run A: func setup -0.720 ns, capture and shift hold -0.648 ns (slow), shift setup -0.633 ns. Met on the eighteenth run | runs/biya_adsb_route18.rst, runs/biya_adsb_route15.rst, runs/biya_adsb_route14.rst |
| Placed timing within 5% of the period | WNS >= -0.43 ns | partition met (run E, -0.27 ns at detailed placement before repair, +0.03 ns at global route); top -0.35 ns after its clock tree and repair on scaled placement estimates (eighth run), met at that stage. With shift mode's waveforms timed, the ninth run's tree read -1.13 ns, all of it on shift paths | runs/beam_quad_route_e.rst, runs/biya_adsb_route8.rst, runs/biya_adsb_route9.rst |
| Partition cells (plan) | about 16,000, ceiling 32,000 | 16,759 in the synthesized netlists of runs H and I (sign-off's figure; the flow reads 16,763), 16,992 in run G's with the S4 rule, 16,760 in run F's (sign-off size check passes on each), `SLOTS` = 6 | sign-off, runs/synthesis_cells.rst, runs/beam_quad_route_f.rst |
| Top cells of its own | requirements' estimate about 14,000 (about 78,000 placed in all with the four partitions); locked limit 28,000, size check's ceiling 42,000 | 46,272 with buffers and ties aside and 49,644 in all in sign-off's synthesis at commit aeb972a (`--only lock,design,size`), with the 32-entry address table of S5 (47,953 on the eleventh run's netlist); the size check fails, listed in signoff/pending. The specification's Levels section gives the cells by part. Accepting the growth is the customer's decision | sign-off, runs/biya_adsb_cells_units.rst, runs/biya_adsb_scheduler_cells.rst |
| Partition utilization at the start | 54% | 55% after global placement (run C) | runs/beam_quad_grt_sram.rst |
| Die | 1.4:1 | 4,233.6 x 3,024 um (1.40:1), band of 468.72 um | runs/biya_adsb_band.rst |
| Pass length | 3,000 cycles | 2,040 cycles (`FIGURE pass_cycles`, workload run) | sign-off bench, partition func variant on run F |
| Sample interval | 11 cycles | 11 (`FIGURE sample_interval`, workload run) | sign-off bench, partition func variant on run F |
| Cancellation at 10 / 20 / 50 / 100 / 250 kHz | specification's relation: 22.8 / 16.8 / 9.0 / 3.7 / 0 dB, range up to 50 kHz | 23 / 17 / 9 / 4 / 1 dB (bench, RTL); model 22.0 / 16.6 / 8.8 / 3.7 / 0.2 dB; missed above 50 kHz (finding S3) | bench run offsets, runs/biya_adsb_s3_offset.rst |
| Hold buffers | under 10% of cell area | partition 3.08% (819 cells, run K), 3.09% (828 cells, run I; 4.14% on run H); top 1.78% (1,619 cells, eighteenth run after its ECO rounds; 0.70% on the fifteenth run before its ECO, 4.30% on the fourteenth run A) | `make hold-area-beam_quad` on run I, `make hold-area-biya_adsb` on the eighteenth run |
| Clock skew and insertion delay | 0.435 ns and 2.17 ns | partition: skew 0.970 ns, insertion delay 1.494 to 2.465 ns on run K, the latest `u_window_port.win_rd_data[1]` behind its clock leaf buffer; skew 0.719 ns, insertion delay 1.421 to 2.140 ns (run I, between two registers, the latest the window port's read data; run H read 0.732 ns and 1.917 to 2.649 ns); top `clk`: skew 2.647 ns, insertion 2.784 to 5.431 ns (partition 1's clock pin is earliest, its registers about 1.9 ns further in, and a combiner register latest); `hclk` 0.268 ns and up to 1.447 ns (eighteenth run; the fifteenth run read 2.352 and 4.401 ns); missed | `make clock-tree-beam_quad`, `make clock-tree-biya_adsb` |
| Static drop, partition grid | 0.5% per rail | functional workload 0.055% (25.16 mW) and shift workload 0.017% (19.61 mW) on run K, not signed off; functional workload 0.049% (25.40 mW), shift workload with every chain filled 0.018% (20.01 mW) on run I (run H: 0.053% at 26.86 mW and 0.016% at 20.78 mW), fed over the TopMetal1 pins | sign-off, both variants, runs/beam_quad_route_i.rst |
| Static drop, top grid | 1.1% per rail | functional workload 0.493% VSS and 0.358% VDD at 155.9 mW on the eighteenth run after its ECO rounds (0.473% and 0.324% at 153.7 mW on the fifteenth), with each partition at its own functional run's power; shift workload not measured with the chains filled, so no shift figure of the top is met: the eighteenth run's 0.175% VSS and 0.124% VDD at 56.93 mW come from a shift of 320 cycles in which the partitions' chains were about a third filled and the top's own scan flops shifted zeros, and `make shift-ir-biya_adsb` estimates 0.955% VDD and 0.984% VSS for the top's grid at the workload power on a placement trial of commit 5e846dc without a clock tree (runs/biya_adsb_shift_ir.rst); fed at the six TopMetal2 taps a rail with the 28 um ring rails; shift missed (not measured) | sign-off, both variants |
| Power | | partition: functional 25.16 mW and shift 19.61 mW on run K, not signed off; functional 25.40 mW, shift 20.01 mW with every chain filled (run I; run H 26.86 mW and 20.78 mW); top: functional 155.9 mW (eighteenth run after its ECO rounds; 153.7 mW on the fifteenth), each partition at its own run's figure; the top's shift power with its chains filled has not been measured on a routed top (the eighteenth run's 56.93 mW leaves out the top's scan activity, and the placement trial's estimate is 41.68 mW of the top's own cells with each partition at 20.01 mW) | sign-off, both variants |
| Scan chains | phases crossed only through a lockup latch, none over 110% of the mean | partition: 8 chains of 438 to 439 flops, each ended by a lockup latch, chain rules and shift simulation pass (run K; 437 to 438 on run I); top: 32 chains of 843 to 844 flops through the partitions (1.001 of the mean, 26,975 scan flops), chain rules and the shift simulation with the five staggered clocks pass (eighteenth run; 831 to 833 on the fifteenth) | `make check-chains-LEVEL scan-sim-LEVEL` |
| Reset, four-state | no control output unknown after reset | none unknown in 21,978 to 22,086 samples a seed, seeds 1 to 4 (RTL with the AHB reset synchronizer) | `make reset-sim` |
| Global route overflow | none | partition 0 (runs F and I); top 0 (eleventh run, with 75% of Metal3 and 95% of Metal5 kept; 17,689 after two rounds with the stock tracks) | runs/beam_quad_route_f.rst, runs/biya_adsb_route11.rst |
| Detailed route, DRC, LVS | clean | partition: 0 router violations, sign-off routing, DRC, LVS and antenna checks pass (runs F and I); top: 0 router violations, sign-off routing, antenna, grid, LVS and DRC pass (eleventh run before its ECO, DRC run alone in 41 minutes, density not checked); fifteenth run: 0 router violations, sign-off routing, antenna, grid and DRC pass (DRC with `--only lock,design,drc`, 58 minutes), LVS passes (func variant, `--only lock,design,power,ir,lvs,levels`); eighteenth run after its ECO rounds: 0 router violations, sign-off routing, antenna, grid, LVS and DRC pass (DRC with `--only lock,design,drc`, 862 rules in 37 minutes, the partition and the SRAM as black boxes, density not checked) | sign-off, runs/biya_adsb_route18.rst |
| Keep-out, flat timing | no shape below TopMetal2, no negative slack across levels | keep-out: pass, no shape and no cell in the box (eighteenth run); flat timing: setup met in every mode (func +0.303 ns), hold missed at the fast corner by 0.103 ns (func) and 0.154 ns (capture) from partition 3's window read register into lane 3's capture register, where sign-off's Liberty view of the partition meets hold, and by 0.007 ns on `scan_out[29]`'s output hold in shift (eighteenth run after its ECO rounds; the eleventh run read func setup -2.604 ns); missed | `make keepout`, `make flat-timing` on the eighteenth run, runs/biya_adsb_route18.rst |

## Status

Closed at this commit:

- The preamble test's configuration (`CTRL.detect_enable`, `THRESH`, `RETRIG`, the `NOISE` minimum and shift) is taken once per vector, so every beam of a vector sees the same values. Scenes of run `partition` in the partition bench write `CTRL` and `NOISE` 0 to 6 cycles after a vector's `smp_valid`. They fail on the RTL of commit f47df5f with 8 errors (a slot opened on beam 3 instead of beam 1, noise floors of 2272, 2272, 2108 and 2108) and pass on this commit's RTL. `make ci` passed on this machine at commit 44a60d4, with every RTL mend of this commit (23 passed, about 32 minutes with a layout run beside it), and sign-off's bench passes at both levels with the longer shift run (21 and 15 runs).
- A pass whose signature for B is zero on every beam decodes none of B's bits, and a re-decoded bit from two equal chip magnitudes is low-confidence (`rtl/chip_combiner.v`). Case `quiet` in run `under` plays scenes without noise in which a false start's preamble lies on A's pulses, so its residual and signature are zero. The run fails on the RTL of commit f47df5f, which queues that false start as a format 0 message of zeros with good parity, and passes on this commit's RTL. A re-decoded bit whose two chip magnitudes are equal keeps B's own bit, so chips that carry none of the energy of B's signature no longer give the word of zeros. Cases `empty_chips` and `empty_chips_quiet` in run `under` play the two scenes without noise in which a false start's signature holds the end of another reply and its data chips lie where the residual is zero. Each fails on the RTL of commit bd7a9c6 with a format 0 message of 56 low-confidence zeros and good parity (`0000037d07058118` and `00000368c7058095`), as in the model before the change, and passes on this commit's RTL (runs/biya_adsb_empty_chips.rst). Sign-off's bench, coverage and mutants checks passed at the top on the RTL before the tie change (99.3% of lines, 98.3% of branches, 27 of 30 mutants and 19 of 20 in control logic), and its bench (21 of 21) and coverage checks pass with it. The twelve runs take 51 to 68 s in all, over the 40 s that sign-off advises for its gate simulation and mutants.
- Three scheduler rules for a weaker reply's message. A pass no longer merges its bits into a reply that has passed a parity check, so a weaker reply whose own bits pass at its finish keeps them. A reply marked overlapped is not decided before the stronger reply that marked it can have opened its table entry (720 vectors from its start, 1,280 for a slot of 112 bits), so it gets its pass. Formats 24 to 31 (Comm-D) are checked against the address table like the other address formats. Case `message_rules` in run `lead` plays one scene for each and fails on the RTL of commit f47df5f. The model now delivers all 12 replies of case `offsets`, against 8 before. With every scheduler change of this commit the model runs 24 workload passes with 2 skips and the same 23 messages (`FIGURE pass_cycles 2035`), and `make model` decodes 139 of 185 required replies over 25 cases. Sign-off's bench, coverage and mutants checks pass at the top (`--only lock,design,bench,coverage,mutants`: 99.3% of lines, 98.3% of branches, 27 of 30 and 19 of 20 mutants caught, the same four survivors as before). The partition's RTL is unchanged, and gatesim, synthesis and timing were not run with this change.
- The AHB slave and register block read each other's reset only through synchronized levels that the other reset does not clear (`u_sync_main` on `hclk`, `u_regs.u_sync_ahb` on `clk`, both bypassed by `test_mode` like the reset synchronizers). The slave drives `ahb_hreadyout` high in reset, samples an address phase whenever HSEL, HTRANS and HREADY call for it, and extends the data phase until the main side has seen the release. Its request follows its next state, so every state that ends a transfer clears it, the request fields have no reset and the response fields keep their values across `rst_n`. Bench run `resets` plays a read and a write in each of the first three `hclk` cycles after `ahb_hresetn` and fails on the RTL of commit f47df5f (HREADYOUT 0 during reset, the read returns 0, the write is lost). The probe build's three scenes deposit a split capture of either reset where a flop's input changed just before its edge, and each fails on its own on the RTL of f47df5f (`make probe-scenes`: the slave stuck in its data phase after `rst_n` cut a waiting write, the register block left in SIGNATURE, and a write to `PASS_CONF` landed as 0x06 in `CTRL`), while the probe bench passes all twelve runs and every scene alone on this RTL. Sign-off's bench (21 of 21), coverage and mutants pass at this RTL, as do `make reset-sim` and its bad case. The crossings check needs a final netlist and has not run on this RTL.
- A transfer sampled on the third `hclk` edge after `rst_n` releases completes normally, whichever edge the release reaches each flop on. The slave's request fields have no reset, and the slave reads `rst_n` through `u_sync_main` alone, so no second synchronizer of `rst_n` on `hclk` can hold the fields clear after `main_running` has risen (runs/biya_adsb_rst_n_release.rst). Scene `split_main_release` of run `resets` fails in the probe build on the RTL of commit bd7a9c6, where `u_rst_hclk_main` is deposited an edge late (a read of `PASS_CONF` returns `CTRL`, 0x5, and a write of 0x77 is lost), and sign-off's bench passes it with 21 of 21 runs on this commit's RTL. The probe build of commit aeb972a, with every mend of this commit's RTL, passes all four split-capture scenes of run `resets`, this one included (`make probe-scenes`, 133 checks). `make reset-sim` and its bad case pass in `make ci` at commit 44a60d4. Gatesim and `make mtbf` were not run with this change, and analysis/mtbf/results.rst still lists the removed `u_rst_hclk_main`.
- A false start one to five bits from another reply of its partition, which slices that reply's bits shifted, is no longer delivered, whichever of the two is stronger, and a real reply whole bits from a stronger one is delivered on its own bits again. Each table entry is linked to an entry of its partition whose start lies a whole number of bits away (1 to 5, within 2 samples), the check compares the two entries' bits shifted by that number, and of a pair that agrees the copy is marked and fails every check (specification, Messages). Case `copy_above` in run `under` (a copy one bit before a format 11 reply under A, above that reply's level) and case `aligned_replies` (a format 11 reply five bits before a stronger reply of its partition) fail on the RTL of commit bd7a9c6 and pass on this commit's RTL, and `false_start` and `false_start_after` still pass. The workload's 23 messages, passes and skips are unchanged (runs/biya_adsb_shifted_copies.rst). A copy is also found from its own bits, so that it is found when the real reply has no entry: a check with no pass merged takes its entry as the copy when every bit that it inverts lies among its first five bits, or every one among its last five, and every bit from that end to the farthest inverted one is low-confidence, because a copy reads empty chips there and is a codeword only where the repair inverts them. An entry whose own bits pass is never taken as the copy when a counted position differs from its partner's shifted bits, since two slots of one reply up to two samples apart slice every bit of it alike (specification, Messages). Case `copy_alone` in run `multibeam` (false starts one bit before a long reply whose own preamble test is rejected under a stronger short reply) and case `copy_apart` (two format 11 replies of one partition five bits apart, both with good parity) fail on the RTL of commit a0a6b09, with two messages of good parity that no reply sent and a required reply lost, and pass on this commit's RTL (runs/biya_adsb_copy_parity.rst). Case `copy_code` in run `errors` (late copies of a reply with no slot that read as format 11 with their empty last bits as the code, so that only the end test's format 11 branch finds them) and case `pair_noise` (two long replies three bits apart, both with good parity, whose compare counts one differing position) fail on that RTL too and pass on this commit's (runs/biya_adsb_copy_code.rst).
- Two close collisions are served back to back. A weaker reply marked overlapped or under is paired only with a stronger reply that the partition of its beam opened. A pair whose stronger reply is strongest in another partition (crossed) is offered only after every direct pair and lapses once a pass has reached the weaker reply, a stronger reply takes a weaker one that began before it ahead of one that began inside its window, and every stronger reply is offered its first pair before any is offered a further one (specification, Dispatch rule). Case `two_collisions` in run `collide` passes with two passes and no skip. Case `lobe_collisions` in the same run plays two scenes without noise in which the first stronger reply's lobe opens a slot in the second collision's partition and false starts lie under the second stronger reply, and both collisions get their passes back to back. In case `stop_waiting` the first stronger reply now takes its own weaker reply, and its crossed pair with the second one lapses. Case `second_pair` in the same run has a false start under the first stronger reply, a second direct weaker reply of it, and fails on the RTL of commit 5e846dc, where that false start's pass had the second collision's pass skipped. The workload keeps its 23 messages with 23 passes and 2 skips (runs/biya_adsb_lobe_pairs.rst, runs/biya_adsb_first_pairs.rst). Of the weaker replies that began before a stronger reply, the one that began first is now taken, because a false start that a weaker reply's pulses form with the stronger reply's begins after that weaker reply, and a table entry takes the beam and level of an open event that no higher busy entry of its partition shadows one to five whole bits away (specification, Reply table and Dispatch rule). Case `close_pairs` in run `collide` plays two scenes in which a false start ahead of the second stronger reply outranked the second weaker reply and took its pass, so the second collision's pass failed its skip test. It fails on the RTL of commit a0a6b09 and passes on this commit's RTL. In 128 model trials of two collisions with the first stronger reply's lobe in the second collision's partition (`make pair-trials`), both collisions are served back to back in 114, against 108 on the model of commit a0a6b09 (runs/biya_adsb_close_pairs.rst). Case `close_join` in run `errors` plays the join that the shadow rule serves, a false start one bit after the first stronger reply that opens at the second one's start above its level, which the model found only with `THRESH` 0x18 and `NOISE` 0x100F, in 1 of 4,000 drawn scenes. It fails on the RTL of commit a0a6b09, where the entry was taken as the first stronger reply's copy, and passes on this commit's RTL (runs/biya_adsb_copy_code.rst).
- The floorplan check bounds a plain channel at 40 um and the keep-out check a side of 1,032.96 um, the specification's figures, and each still fails its bad case (`make check-biya_adsb-bad`, `make keepout-bad`). The floorplan check passes on the nineteenth and twentieth runs' placements, whose plain channels are 39.84 um (`make check-biya_adsb`). The keep-out check has not run on a layout at its bound.
- A false start on a reply's last five bits is no longer taken as a new reply. Where a reply's bits 51 to 55 (107 to 111 of a long reply) read 1, 1, x, 0, 0, its pulses fill the four pulse taps of a start 590 samples after the reply's start (1,150 for a long reply), tested in the vector that slices the last bit. A slot's span now covers starts up to `start + 35 + 10*bits` (`slot_covers` in `rtl/slot_array.v`), four vectors past that vector, so the reply explains those pulses and the start is rejected. Marks still stop with the last bit, and a slot stays busy until its span has ended and its finish packet has left (`rtl/reply_slot.v`). A slot's own bit from two equal half-chip sums now reads one and is low-confidence (`rtl/reply_slicer.v`, and the correlator's prediction of that bit), so chips without energy slice 112 ones, which fail parity, instead of the word of zeros. Case `last_bits` in run `under` plays, without noise, a short reply on beam 10 and a long one on beam 5, and a third short reply on beam 10 that starts while `CTRL.detect_enable` is clear, so that no slot covers the start on its last bits. On the RTL of commit 5e846dc the run queues three format 0 messages of zeros with good parity (times 890, 2,250 and 3,090), and on this RTL none. The reference model now steps the partitions in the top's cycle loop and frees a slot only once its span has ended and its finish packet has left, as the RTL does. A model that freed the slot at its span end parted from the RTL in case `quiet`, where partition 2 put the preamble of vector 2241 into slot 2, whose reply at 1024 had finished at vector 2223 but whose finish packet left only near vector 2317 behind a busy event stream. With the mend, three cases expect other figures: `workload` 22 passes instead of 23 with the same 23 messages, because the start at 4249 in partition 1 lies on the last bits of the long reply at 3098 and opens under it, so it no longer pairs with 4039; `quiet` 4 passes and 9 skips instead of 3 and 12, with the reply at 3600 marked under; and `last_bits` 2 messages instead of 4. No layout of the partition holds this RTL.
- The quiet test's bound (`2*q < L`, specification, Preamble detection). Case `quiet_edges` in run `lead` plays, without noise, one short reply for each quiet chip of the preamble (1, 3, 5 and 8) whose quiet tap reads 50 at a level of 101, where the test holds by one, and one for each at a level of 100, where it fails by one, and the bench compares every message with the model's, its time within two samples and its beam, flags, level and bits exactly. On a copy of this commit's RTL with line 105 of `rtl/preamble_correlator.v` changed to `{tap30, 1'b1} < {1'b0, level}`, `signoff run signoff/biya_adsb.toml --only lock,design,bench` fails run `lead` alone: the reply of chip 3 arrives from vector 1,001 at level 83 instead of from 1,000 at level 101, and the other eleven runs pass. `signoff run signoff/beam_quad.toml --only lock,design,bench`, which plays the same runs through the top, fails the same run on that copy. `make quiet-bound` runs the case on the model with each chip's test changed to `2*q + 1 < L` and to `2*q <= L` in turn, and each of the eight changes alters the messages; only the chip-3 fault above was applied to the RTL. `make quiet-bound-bad` runs the same on case `empty_chips`, where no change alters a message, and fails. Record: runs/biya_adsb_quiet_edges.rst.

- Specification, interface, review table, reference model and test cases.
- Full RTL of both levels at full size: four `beam_quad` partitions with three ring banks and a magnitude line each, the hub with the pass engine, the five-step combiner and the signature store, the scheduler with parity repair, the message queue and the AHB-Lite slave. The top's own logic synthesizes to 46,272 cells with buffers and ties aside and 49,644 in all at commit aeb972a, over the size check's ceiling of 42,000 (runs/biya_adsb_cells_units.rst, runs/biya_adsb_scheduler_cells.rst).
- The testbench: at this commit all twelve top-level runs pass against the reference model, and after each case of the simple kind the bench compares every partition's `SLOT_BUSY` with the model's. The partition's sign-off plays the same runs through the top. At this commit's RTL and bench, `signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants` passes on this machine (run while the twenty-third top run built its tree): the top reads 99.33% of lines and 98.36% of branches, and catches 27 of 30 mutants and 19 of 20 in control logic, with survivors `noise_floor.v:70`, `pass_sequencer.v:101`, `window_port.v:57` and the scheduler's load wait, now `scheduler.v:1623`, the same four as at commit 8247073. The partition's sign-off at commit c7d9645, whose RTL is this commit's and whose bench lacks the three cases of run `errors` that came later, reads 99.46% of lines and 99.29% of branches, and catches 29 of 30 mutants and 19 of 20 in control logic, with survivors `reply_slot.v:104` and `event_output.v:229` (see the survivors item below). `make ci` as a whole was not run at this commit. It passed at commit 8253762 on a fresh clone. Every line of the copy decision by the real reply's two ends in `rtl/scheduler.v` is reached, with both arms of each of its conditions, and the draw placed no mutant in those lines. The `SLOT_BUSY` comparison and case `slot_release` in run `multibeam` answer `reply_slot.v:71`, a slot that forgets a finish packet that left before its span ended, and they fail runs `multibeam` and seven others on a copy of the RTL with that fault in every slot. The top's coverage misses `reply_slot.v:98` and `reply_slot.v:104`, the distance of a slot busy for 4,095 vectors, which the runs reached before commit 8ab004a, and why they no longer do has not been found. The `workload` run passes at two reset alignments (23 of 23 messages, 22 passes and 2 skips at each, `FIGURE pass_cycles 2035`, `FIGURE sample_interval 11`). Before the scheduler paired a marked weaker reply only with a stronger reply that its partition opened, the same run gave the same 23 messages with 41 passes and 21 skips. Sign-off's gatesim passed on the partition's and the top's synthesized and final netlists from three random starts and from all ones on the RTL of the freeze, and was not run again after the second review's RTL changes. The benches test the slot rules, event kinds, sequencer priming, reset clearing, the repair search over every bit position, a reply held back by the event stream for 5,000 vectors, a slot-5 overlap, a full reply table, a second pass over a written-back window, a skipped pass, passes turned off and on again between a pair's finishes, and a weak reply on beam 15 under a strong one on beam 12, each against the model's messages. A reset now clears the bench's expectation of `STATUS.pass_skip`, which an earlier scene's skipped pass had left standing (sign-off's bench check passes with it at commit 33802fe).
- The scheduler's and the pass engine's cycle timing. The specification (Scheduler timing, Pass timing) now gives every step of the scheduler and the pass engine's read rules to the cycle, and the reference model follows them cycle by cycle (model/scheduler.py, model/pass_engine.py). A per-pass monitor of the workload run found every event header, skip test, pass start and end and message push on the same cycle in the model and the RTL. The RTL is unchanged. A model variant with one vector more of dispatch latency gives 46 passes, and the bench fails on it (runs/biya_adsb_dispatch.rst).
- The partition from RTL to GDS (run F), signed off: synthesis, the SRAM column with no logic under it, scan flops, 8 chains with lockup latches, clock gates, the clock tree, global route with no overflow, detailed route with no violation, the two-round routed-database ECO on wires scaled to sign-off's corners (flow/common/eco.tcl), fill and GDS. Sign-off ends SIGNOFF PASS in both variants, with every check passing: functional power 30.16 mW and drop 0.04% per rail, shift power 8.44 mW. Its abstract and its slow, typical and fast timing views are written from the routed database, each corner in a session of its own (`make views-beam_quad`), and `make handoff-beam_quad` collects the hand-off set.
- The top from synthesis to GDS (eighth run, runs/biya_adsb_route8.rst, and from its placement again in the ninth, runs/biya_adsb_route9.rst): the floorplan (partitions in R0, MY, MX and R180, a band sized for its traffic, hub, east region, keep-out, a ring and TopMetal1 columns of 28 um rails, six taps a rail), placement, the clock tree with a line for each test clock that is balanced against the `clk` tree (flow/biya_adsb/test_clocks.tcl), repair after the tree on estimates scaled to sign-off's corners with the test clocks timed in both capture and shift waveforms, repair again on the global route's parasitics, global route with no overflow, detailed route with no violation, fill and GDS with the partition's routed views. On the ninth run's database sign-off passes lock, design, size, placement, structure, antenna, bench, gatesim, coverage, mutants, equivalence, the RTL comparison, grid, parasitics, corners, crossings in every mode, macros, exceptions, sdc, constrained and routing, and power and IR in both variants. The keep-out, chain rules, shift simulation and hold-buffer checks pass on it.
- The rule for `CTRL.pass_enable` cleared while a pair waits: with passes off a finished stronger reply is freed after its message and a weaker one is decided on its own bits. The specification states it, the model follows the scheduler, and case `passes_off` in the `ahb` run tests it (a model or RTL that holds the pair fails it).
- The AHB reset's crossing into the main clock. `ahb_hresetn` still resets the AHB slave directly, but the main side's copy is now taken from a two-stage reset synchronizer on `hclk` (`u_rst_ahb`), so the port's paths end in the `hclk` domain and the crossing starts at a register. On the synthesized netlist (OpenSTA, slow corner, ideal clocks, zero wire load, functional SDC) the recovery into `u_rst_xing` went from -2.38 ns (from the port, after its 10 ns input delay) to +7.92 ns against the 8.695 ns crossing bound, and the port's own paths meet recovery with +8.42 ns in the 20 ns `hclk` period. Sign-off's crossings check on that netlist passes the new crossing as a reset, and every functional crossing of the top now has an entry. (runs/biya_adsb_ahb_reset.rst). On the routed top it is timed only within sign-off's slack check, whose worst recovery miss lies on another reset (`u_rst_main`).
- The project's own checks, each seen to fail on its bad input in tests/cases/: floorplan checks at both levels, chain definitions and chain rules, the scan shift simulation with the five staggered clocks, the hold-buffer area, the four-state reset simulation (in CI), the equivalence proofs of the retimed repair search and event counter (in CI), the clock skew and insertion delay, the keep-out on the top's GDS and flat timing across the levels in every mode and corner. The clock-tree and flat-timing checks fail on the routed top (below).
- `.ci/run` passes on a fresh clone of commit 8253762, whose files are this commit's except the README, with an empty HOME, in 48 minutes on this machine, where sign-off's benches ran about half as fast as at commit 8247073 (29 minutes 28 seconds at commit 64dad40 beside a routing run, 16 minutes alone at d968fb4, against a 20-minute aim, which this run misses). It runs sign-off's bench, coverage and mutants checks at both levels, the early checks of both levels (the top's early run keeps its one open exception row), the reset simulation and its bad case, the equivalence proofs and their bad case, and the partition's floorplan check.
- Finding S4, a format bit spoiled by a stronger reply that ended a slot after bit 55: a slot marked under, or overlapped before its fifth bit, slices 112 bits, the scheduler keeps the length that a pass re-decodes from bit 0, and a slot's span ends with its last bit. Case `format` in run `under` passes against the model. Its B now arrives long, but still fails parity from four bits that A's estimate spoils (S2), and the rule costs three workload replies, 20 of 52 against 23. On S4 alone the workload run expected 21 messages, 43 passes and 17 skips. With S5 and S6 merged it expects 23, with 41 passes and 21 skips, and `FIGURE pass_cycles 2023` and `FIGURE sample_interval 11` as before. The partition's flow synthesis grows from 16,760 to 16,988 cells, and its paths between flops keep 3.42 ns of slack at the slow corner without wires. Sign-off's coverage and mutants checks pass at both levels (partition 30 of 30 and 20 of 20, top 26 of 30 and 17 of 20). Of the top's three new survivors, `reply_slot.v:119` is caught by the reworked case `full_slots` in a rerun of its own run, and `slot_array.v:116` and `scheduler.v:975` (now line 1044) are caught by a second scene of `full_slots` and by case `split_finish` in run `collide` (runs/s4_format_length.rst, runs/biya_adsb_mutant_tests.rst).
- S6, a workload message lost at other reset alignments: a reply is now checked when it finishes, also while a pass for it runs, so the under reply at vector 4519 is no longer dropped after later passes rewrite its bits. The model queues the same 25 workload messages with the scheduler 0 to 13 cycles ahead of vector 0 (`make model` prints 7, 8 and 9), and run `workload` plays the workload at 8 and 9 cycles, each with 25 of 25 messages, 46 passes and 18 skips before S4 was merged, and 23 of 23 with 41 passes and 21 skips after it, `FIGURE pass_cycles 2023` and `FIGURE sample_interval 11`. The RTL at the freeze lost the message at 9 cycles. The scheduler loses one condition: the top reads 44,224 cells at synthesis against 44,071 at the freeze, which is ABC's variation (the unchanged combiner grew by 97), and the scheduler's state register keeps +5.93 ns of setup slack on the synthesized netlist without wires at the slow corner. Gate-level runs were not repeated (runs/biya_adsb_lost_message.rst).
- S7, `CTRL.pass_enable` cleared while pairs wait for the engine: the specification now frees the waiting stronger reply at the scheduler's next visit, the model already did, and case `stop_waiting` in run `ahb` tests it against the model, passing on the RTL at the freeze and after S6 (runs/biya_adsb_pass_enable_wait.rst).
- S8, two of the top's surviving mutants: `make probe-bench` builds the bench with `RTL_PROBES`, presets the time base to 0xC00000 in run `lead` so that reply times reach bits 23:22, and checks in all twelve runs that the scheduler never waits for an event word that the merge does not hold. `make probe-bench-bad` fails on the `pass_sequencer.v:101` survivor applied by hand and on a merge that holds back words, which breaks the load-wait argument. Sign-off's bench, coverage and mutants checks pass at both levels on the RTL and bench of S6 to S8, before and after the merge with main: the top reads 99.4% of lines, 98.3% of branches, 27 of 30 mutants and 18 of 20 in control logic with the same five survivors, and the partition 99.4%, 99.3%, 30 of 30 and 19 of 20; the twelve runs take 30.0 s of simulation at the top (runs/biya_adsb_mutant_probes.rst).
- RTL freeze at commit 00d0744. Later RTL changes need a reason from a report, a review or a failing test, given in their commit.
- Address parity (review finding S5): replies of formats 0, 4, 5, 16, 20 and 21 pass with an address from a 32-entry table that formats 11, 17 and 18 confirm, format 11 passes with an interrogator code, and word 0's ``parity_source`` says which rule took a message. Case ``address`` in the ``lead`` run matches the model in 14 of 14 messages (the frozen RTL matches 4), and case ``address_age`` in the ``under`` run sees an address leave after 32 others. The table adds 3,845 cells (47,910 in all) and keeps 3.870 ns of slack without wires (run record Address parity in the scheduler).
- The combiner's timing at the same cycle behaviour (runs/biya_adsb_combiner_timing.rst): the Booth multiples are registered in the operand stage from a one-hot step register in each unit, and the 24-bit sums of the sum and decision stages are split in two halves, so that the combiner's worst path on the synthesized netlist without wires has +3.52 ns (+2.20 ns before, on the totals from `sum_step`), for 338 more cells in the combiner. Case `beam15` now gives B a weight on beam 15 with a nonzero top Booth digit, which a new mutant of the real multiplier needed. The top bench passes with the same pass length, sign-off's coverage and mutants checks pass at the top (99.3% of lines, 98.2% of branches, 27 of 30 mutants and 19 of 20 in control logic), and the sixteenth run placed it (runs/biya_adsb_route16.rst).
- The scheduler's timing at the same cycle behaviour (runs/biya_adsb_scheduler_timing.rst): the repair search registers its phase flags, its slot index and each candidate's syndrome, and each event counter keeps its maximum in a register, so that the address table's and the counters' clock-gate enables no longer start at a phase decode or a 32-bit compare. The sixteenth run's global route had read -0.49 ns there. On the synthesized netlist without wires the table's enables gain 0.54 ns (+4.29 ns), the counters' 3.23 ns. The top bench, sign-off's coverage (99.3% of lines, 98.2% of branches) and mutants (27 of 30, 19 of 20) pass, and `make equiv` proves both units equal to their earlier RTL at their outputs (formal/README.rst).

Open, each with its cause:

- Shifted copies. A copy is found from its own end bits, or by its one partner, the entry of the highest level whole bits from it when it opened, or else the first one that opened whole bits from it. A copy whose empty bits lie under a stronger reply's pulses, or that noise reads as zeros, passes with no repair, so the end test cannot find it, and when its real reply has no entry nothing finds it. A real reply whose repair inverts only low-confidence bits at one of its ends is taken as a copy and lost. In the 37 cases of `make model` that never happens (382 checks, 195 passing, 9 of them with a repair), and no case measures how often it happens with noise. The compare still joins two entries that both fail parity when at most a quarter of 16 or more counted positions differ. No case has a pair of entries that both pass and differ through noise, which cannot happen with one or two repaired bits, since a bit that noise tips in a counted position is high-confidence and the code holds no codeword of weight three (case `pair_noise` plants its difference in the bits). Of a linked pair, the real reply is told from its copy by the chips at its two ends: the later entry's bit 111 for a long pair, bits 55 and 56 for a short pair before empty chips, and a low-confidence bit at the earlier entry's bit k-1 or at the later entry's bit 55 for a short pair whose end lies under a stronger reply (specification, Messages). In the model trials of `make copy-trials` (192 scenes of each kind without noise, R at 40 and 55 LSB under an A at 60 LSB, with a false start one bit after or before R), the rule decides 150 of 155 real and copy pairs of short replies right, 138 of 141 long pairs and 88 of 150 pairs whose end lies under a long A on the model of commit 8247073, and 150 of 155, 138 of 141 and 88 of 149 on this commit's model, where one pair under a long A that was decided wrong is left without a decision (which rule left it was not traced). The former rule of bits 55 and 56 alone decided 145 of 155, 56 of 142 and 57 of 150 on the model before the span mend (runs/biya_adsb_copy_ends.rst). The pairs under a long A that are still decided wrong are mostly those whose R is at 40 LSB, where A's chips are so much stronger that no bit under A is low-confidence. The slots' own bits then hold no evidence, and the under marks and the start order decide, so this stays open. Evidence would have to come from a pass, once A is subtracted. Case `copy_after` in run `under` has no such scene, because in 240 single scenes of a short R at A's bit 6 to 11 under a long A (`copy_trials.py --queued 60`), A's pass went to another entry first and R was queued in one scene, with either rule. The case plays fifteen scenes without noise. In twelve, R is a short reply under a short A (the first the scene of a format 11 reply at vector 245 under one at vector 65), and the scheduler of commit 5e846dc queues R's bits one bit late with good parity at times 255 and 6,855. In the other three, R is long, A's first pass goes to R's pair, and the scheduler of commit 85aeb4f loses all three R's. The case passes on this RTL. It requires A's messages and the three long R's, and checks that no message with good parity carries bits that no sent reply holds. The rule's lines are all reached in sign-off's coverage, and no mutant of sign-off's draw lies in them (see the testbench item above).
- Close collisions. In 14 of the 128 trials of `make pair-trials` the two collisions are still not served back to back, none of them because of the order of the offers. In 9 the first stronger reply's lobe spoils bits of the second stronger reply on the beam of its slot, so that it fails parity and cannot be the stronger reply of a pass. In 4 the two weaker replies begin within two samples and share one entry. In 1 (seed 33) the first stronger reply's entry takes its lobe's open event in the second partition, whose level the second stronger reply's pulses raise above the first's own. The specification's Ring deadline states these three limits. The false start one bit after the first stronger reply that joins the second one's entry, which the shadow rule of the Reply table serves, did not occur in those trials or in 16,000 more scenes at the registers' reset values, where its level stays at most about 260 against the second stronger reply's 303 to 429, and case `close_join` reaches it only with the noise floor held low. After the last pass a weaker reply can wait for a crossed pair that has lapsed, and its message then waits for the next event, which is why case `close_pairs` ends with a lone reply. In cases `two_collisions`, `lobe_collisions` and `second_pair` the two passes run back to back, but neither weaker reply decodes, in the model or the RTL, and the model does not decode the second collision's weaker reply alone either (six trials with other seeds and delays). With the pairing rules the model's engine is busy for less of the workload (23 passes) than the 41 passes that the functional power and IR figures in the tables rest on, and they were not measured again.
- The top's layout. The twenty-third run, with this commit's RTL, has been placed and taken through its tree stage and global route, which left 597 overflows (101 on the twenty-second run), and its repair after global route had not ended at this commit (runs/biya_adsb_route23.rst), so no layout holds this commit's scheduler, and the exit criteria, flat timing and the project's layout checks have not run on it. Its tree stage takes run K's routed views, since a first attempt that took the placed partition's views built a tree about 7.5 ns late (the tree stage now stops on such a view). The twenty-second run is routed to GDS (runs/biya_adsb_route22.rst) with the top-level RTL of commit 5549958 and is not signed off, since its sign-off runs were stopped early. It was placed and routed with the views of a trial build of the partition at commit 5e846dc, and its views and GDS were then taken from run J, so its ECO rounds timed the partition with the trial build's Liberty views and no DRC has read its merged GDS. Global route left 101 overflows there, which the detailed router cleared. The last top taken through sign-off is the eighteenth run.
- The AHB mend's limits. The slave sees an assertion of `rst_n` two `hclk` edges late, so a transfer already acknowledged can end OKAY up to three cycles after it (the interface states it). The mean time between failures of every synchronizer, from ngspice runs of the kit's `sg13g2_sdfrbpq_1`, is at least 1.4e19 years at the slow corner (tau 106 ps, T0 6.9e-11 s, the request synchronizer at 20 million toggles a second) and 1.4e26 and 2.9e71 years for the two level synchronizers at one reset a second, on the cell's schematic without layout parasitics (`make mtbf`, runs/biya_adsb_mtbf.rst). The clock gates' force term reads `rst_main_n` as data, which was judged harmless because every flop behind those gates is in reset, and not checked further. On this RTL no reset changes an input of the slave or the register block within the cycle before a scene's edge, so the scenes deposit no split capture and check only the normal outcome, and the clear of the request in ERROR_FIRST is never exercised.
- The scheduler's new waits and rules. A reply marked overlapped waits 720 vectors from its start (1,280 for 112 sliced bits) for the reply that marked it, whose open event is posted about 40 vectors after the weaker reply's last bit; an event backlog longer than that margin decides it early again. A pass over a weaker reply whose own bits passed still runs and its result is not used. The wait's 16-bit compare has not been timed past placement. Case `false_start_after` shows the mirror copy only with passes off, since with passes on the pass decodes the copy first. The combiner's tie rule is in the model and the RTL. The ties of the bench are those of cases `empty_chips` and `empty_chips_quiet`, whose passes are dropped, so no queued message holds a re-decoded tie.
- Bench time. Sign-off's twelve top-level runs take 136 s together at this commit on this machine, beside a layout run (167 s at commit a0a6b09, 81 s at commit 8247073 on the machine of that run), over the 40 s that sign-off advises for its gate simulation and mutants. Run `under` takes 7.42 ms of simulated time against its watchdog of 8.0 ms, run `lead` 2.42 ms of 3.0 ms, run `multibeam`, which now ends with cases `copy_alone` and `copy_apart`, 2.60 ms of 3.0 ms, run `errors`, which now ends with `copy_code`, `pair_noise` and `close_join`, 1.64 ms of 2.0 ms, and run `collide`, with case `close_pairs`, 2.945 ms, for which its watchdog went from 3.0 to 3.5 ms. A mutants check took about 45 minutes a level on four cores at commit 8247073, and the top's bench, coverage and mutants checks took 16 minutes together at this commit.
- The shift workload. Run `shift` now shifts 900 cycles of random data (the longest chain is 845 shift cycles on the eighteenth run and 855 on the nineteenth run's tree netlist) before a 300-cycle power window that `signoff/power_shift.toml` names by the run's figures. The partition's shift variant was signed off with it on run H (20.78 mW, 0.016% drop). At the top, power and IR of the shift variant have not been run with it, so the top's shift figures in the tables (56.93 mW and 0.175%, 0.237% in exit criterion 2) are those of the earlier 320-cycle run, in which the partitions' chains were about a third filled. At the top, sign-off simulates each partition as its RTL, which holds no scan chain and drives `scan_out` low, so the top's own scan flops shift zeros in that workload however long the fill is, and the run's check that every chain needs no more shift cycles than the fill sees no chain at that level. Sign-off gives a hardened partition's `[[macro]]` model to none of its simulations (bench and gatesim were tried in the shift variant), so the model that `make quad-model` writes, the partition's RTL with a shift register for each of its chains, cannot correct the top's shift power. This is a limit of the sign-off command, listed in signoff/pending as a row whose reason starts with 'tool:', and `make shift-fill-biya_adsb` stands in for it. `make shift-fill-biya_adsb` runs the top's netlist with that model in the pattern of run `shift`. On the nineteenth run's clock-tree netlist all 13,299 of the top's scan flops toggle in the window (0.503 toggles a flop a cycle), against none with the partition's RTL, and the chains take 852 to 855 shift cycles (runs/biya_adsb_shift_model.rst). With that activity the top's own cells draw about 58.6 mW in the window against 32.4 mW with the RTL, an estimate from OpenSTA on the clock-tree database with parasitics from placement. `make shift-ir-biya_adsb` reads that activity on the top's layout, adds each partition at its shift sign-off figure and solves both rails at 1.25 times that power from the taps (runs/biya_adsb_shift_ir.rst). It has run only on a placement trial of commit 5e846dc without a clock tree, where the top's drop is estimated at 0.955% on VDD and 0.984% on VSS at the workload power (1.216% and 1.252% at 1.25 times with the partition's drop added). No routed top has been measured with it, so the shift figures in the targets table and exit criterion 2 still leave out the top's scan activity.
- The top's size check fails: 46,272 cells of its own (buffers and ties aside) against a ceiling of 42,000 (1.5 times the limit of 28,000, twice the requirements' 14,000), listed in signoff/pending.
- The reference model counts the bit that a slot slices in the vector of an overlapped event in that event's `count`, where the RTL leaves it out for slots above 4 + b when the event output is idle (read from the RTL, not simulated), and it applies a `RETRIG` write to open slots, which the RTL does not. In the scenes of case `quiet`, with every slot of a partition full, the model's pass and skip counts differ from the RTL's for four of six generator seeds tried (for example 5 passes and 15 skips in the model against 4 and 17 in the RTL, and for one seed also the messages). The case uses a seed on which both agree. Those seed trials were made with a model that freed a slot at its last sliced bit, before the model followed the RTL's release of a slot when its finish packet's last word is taken (`release_slot` in rtl/event_output.v), and they have not been repeated. The new partition scenes write `CTRL`, `NOISE` minimum and `NOISE` k. `THRESH` and `RETRIG` share their once-per-vector register with `CTRL.detect_enable` and have no scene of their own.

- Mutants that survive sign-off's draw (the check passes at both levels with them: the top 27 of 30 and 19 of 20 in control logic at commit 8247073, with survivors `noise_floor.v:70`, `pass_sequencer.v:101`, `window_port.v:57` and `scheduler.v:1552`, which are the ones below at their lines of this RTL, the partition 30 of 30 and 19 of 20 with survivor `event_output.v:229` when run alone; at commit 8253762, side by side in `make ci`, the top reads the same and the partition 29 of 30 with `reply_slot.v:104` also standing). A new slot scene in the `multibeam` run kills the partition's `reply_slot.v:74` survivor. Run `partition` of the partition bench tests preambles at a `NOISE` minimum of 0x20, whose bit 3 is clear, and catches `noise_floor.v:34` (that bit stuck at 1). The partition's `reply_slot.v:104` (`reply_slot.v:95` before the span mend, slot 5's distance read as 4,079 instead of 4,095 once 4,096 vectors have passed) changes no output, because every reader of a slot's distance compares it with values below 1,360. Sign-off's proof, which has about a minute, proves it equivalent in about 6 s at commit 8247073 when the partition's check runs alone. With both levels' checks side by side on four cores the proof did not end within its minute, and the mutant stood as a survivor (29 of 30). The top's `slot_array.v:116` (slot 4 of partition 2 never marked overlapped) and `scheduler.v:1044` (`S_FIND_END` taken as matched for the entry's bits flag, line 975 before S5) are caught now, by a second scene of case `full_slots` in run `multibeam` and by the new case `split_finish` in run `collide`, in which a pass merges into B between the finishes of its two partitions (runs/biya_adsb_mutant_tests.rst). Five others were applied by hand to a copy of the RTL and compared with the original at every top output over all twelve runs, with no difference: `noise_floor.v:56` (an update flag that is never reset writes a zero that floor 0 already holds), `window_port.v:57` (idle reads of bank 1 that no output uses), `scheduler.v:957` (an index that is read only with its found flag), `scheduler.v:1118` (the merge always holds the next word before the scheduler waits for it) and the partition's `event_output.v:229` (the word counter's top bit is set only on the last word). The argument for `scheduler.v:1118` is now a check in every run of the bench's probe build, which is still a check over runs and not a proof, and `pass_sequencer.v:101` (the bank digit of time bits 23:22) is tested there by run `lead` with the time base preset to 0xC00000 (S8). Both stay survivors of sign-off's own draw, whose builds cannot reach inside the design. The pass counts of the workload depended on where the table sweep stands when the first events arrive (46 or 47 passes over the alignments before S4 was merged, 41 at alignments 7 to 9 after it), and its messages no longer do (S6). At commit 44a60d4, with every mend of this RTL, `signoff run signoff/biya_adsb.toml --only lock,design,bench,coverage,mutants` passes bench (21 of 21), coverage and mutants with five survivors at the top: `noise_floor.v:70`, `pass_sequencer.v:101`, `window_port.v:57`, the scheduler's load wait (`scheduler.v:1416`) and `scheduler.v:1236`, the `S_FIND_END` arm of the logic of `work_overlapped`, which is new with the shifted-copy and pairing rules. At commit 8247073 that arm (now `scheduler.v:1363`) is caught by run `workload`.
- Clearing `CTRL.pass_enable` and setting it again before the scheduler's next visit to a waiting stronger reply is defined (its pairs are served) but not played at the bench, whose AHB write cannot aim at that cycle (S7). Clearing it while a pass runs is tested by case `stop_in_pass` in the `ahb` run: the running pass finishes, the next pair gets no pass, and `PASSES` follows the model after each write. The beam-15 collision scene of an earlier bench experiment is settled: the model gives the same wrong bits as the RTL, because the weaker reply has no signal on the stronger reply's beam, so the stronger reply's estimate there is the weaker reply's own samples (a limit of the specified method).
- The partition's clock tree. On run K it misses the skew goal (0.970 ns against 0.435 ns) and the insertion-delay goal (2.465 ns against 2.17 ns), and sign-off's clocks check fails on port skew (0.652 ns against 0.5 ns) at `u_window_port.win_rd_data[1]`, listed in signoff/pending. That register lies beside the read word that feeds it, 628 um from the leaf driver of its clock gate, whose other registers lie near the partition's outputs. On run J its clock pin read 193.67 ps of slew at the typical corner. The tree stage now puts a buffer near each register more than 200 um from its clock driver (`flow/common/clock_long_leaves.tcl`, as the top does), which mends the slew on run K but leaves the register 0.65 ns late. Keeping the window port's read-data registers beside their gate, or a gate of their own near the far ones, has not been tried. On run I the skew read 0.719 ns between `u_magnitude.history[17]` (1.421 ns) and the same register (2.140 ns), and on run H's placement the tree stage's estimate was 0.419 ns (runs/beam_quad_clock_tree.rst).
- Weaker replies under a stronger one (review finding R1) are not found, in the model or the RTL. The noise floor follows the stronger reply, the level averages the weaker reply's free pulse with three of the stronger one's, and the scheduler learns that a reply is under only from its finish event. Model trials with a floor and a level that leave the stronger reply out found the long pair of run `under` but lost more replies than they gained (70 of 111 against 71, 68 workload skips against 18), and none was built (runs/r1_under_floor.rst). `make model` decodes 123 of 168 required replies over the 19 cases at commit ea34e2b, after the second review's changes and their new cases. Before them it decoded 71 of 111 over 16 cases (the earlier figure of 66 of 106 left out case `stop_in_pass`), and 73 of 115 with case `format` before the S4 rule (runs/model_cases.rst defines a required reply).
- Finding S2, B's pulses leaking into A's estimate, is open with the specified method. In bench run `collide` pair 2's B arrives with 4 wrong bits (3 high-confidence) in the model and the RTL. A joint estimate in a copy of the model decodes it with none, but needs at least 3,060 reads a pass against the 3,000-cycle limit. In every case with a register write before its first vector, the bench accepts vector 0 about 19 cycles later after reset than the model assumes, so the RTL's passes of `collide` start 1 cycle earlier and 12 cycles later than the model's. The pass counts and messages still agree, and no bench check sees the difference (runs/biya_adsb_s2_leak.rst).
- Finding S3, carrier offsets, is open with the specified method, which covers offsets up to 50 kHz (9 dB of A removed). Bench run `offsets` measures 4 dB at 100 kHz and 1 dB at 250 kHz. Removing A's offset with one rotation a chip would give 13 dB at 250 kHz, for about 14,000 more cells (runs/biya_adsb_s3_offset.rst).
- Sign-off of the top's shift variant. The eighteenth run (runs/biya_adsb_route18.rst) builds the top from synthesis with the scheduler's timing change and takes it through detailed route (0 violations) and the flow's two routed ECO rounds (`ECO_ROUNDS_biya_adsb = 2`, each route run to the router's own end). Sign-off with `--only` (shift variant, every layout, timing and constraint check) passes every check apart from the two pending rows that no longer match a miss, which leave signoff/pending at this commit: func setup +0.123 ns, shift setup +0.416 ns, register hold +0.048 ns at the fast corner, `scan_out[29]`'s output hold +0.000166 ns, no pin over the slew, capacitance or fanout limit. DRC (alone), LVS, power and IR in both variants, gatesim, equivalence and the RTL comparison pass on it with `--only`, and so do the chain rules, the shift simulation, keep-out and the hold-buffer share; the clock-tree goals and flat timing's fast-corner hold are missed (targets table, signoff/pending). Its levels check passes since the partition was signed off again at this RTL (both variants SIGNOFF PASS on run G at commit 8273d55). The full func run ends SIGNOFF PASS with 30 checks passed; the full shift run had not ended at this commit, and no hand-off set has been collected from the database.
- The fifteenth run (runs/biya_adsb_route15.rst), the eleventh run's placement with each test clock's input buffer beside its port, is the last top with DRC (passed alone in 58 minutes), LVS, power (153.7 mW functional, 55.80 mW shift) and IR (0.473% and 0.168% on VSS) from sign-off, all before its ECO. Its two ECO rounds left func setup -0.101 ns on one endpoint of the combiner before its timing change, and a third trial round did not move it. Chain rules, the shift simulation on all 32 chains and keep-out pass on it before the ECO; the clock-tree goals are missed (skew 2.352 ns).
- The sixteenth run (runs/biya_adsb_route16.rst), from synthesis with the combiner's timing change, was taken to global route only; its scheduler clock-gate enables read -0.49 ns there, which the scheduler's timing change addresses. The seventeenth run, with the first half of that change, was stopped in its global route (runs/biya_adsb_route18.rst).
- Earlier routed tops, each with its record: the ninth run (func setup -1.07 ns on 73 endpoints, 155 slew and 96 capacitance pins over, runs/biya_adsb_route9.rst), the tenth (clock nets on Metal4 and above, func setup -1.364 ns, runs/biya_adsb_route10.rst), the hub's fenced placement (runs/biya_adsb_hub_place.rst), the eleventh from synthesis with the second review's RTL (func setup -0.721 ns, DRC and LVS pass, runs/biya_adsb_route11.rst), the routed ECOs of the twelfth and thirteenth runs on it, which were not kept (53 nets routed round the die, then 132 router violations, runs/biya_adsb_route12.rst and runs/biya_adsb_route13.rst), and the fourteenth with scan-input budgets from the partitions' clock pins (func setup -0.720 ns, scan-input hold -0.648 ns, runs/biya_adsb_route14.rst).
- The power tables in signoff/power_func.toml and power_shift.toml name no feed points, so each level's drop is computed over its own supply pins: the partition's TopMetal1 pins and the top's six TopMetal2 taps a rail.

## Exit criteria

The four exit criteria are judged by `make exit-criteria`. On the top's eighteenth run after its ECO rounds and the partition's run G, with the sign-off runs made on those databases (the top's with `--only`), criteria 1, 3 and 4 are met and criterion 2 is missed, because the top's shift drop has not been measured with its chains filled (runs/exit_criteria18.rst, runs/biya_adsb_shift_ir.rst). No layout holds this commit's RTL, so none of the four has been judged on it. The eleventh run's figures, which missed criterion 1, are in runs/exit_criteria.rst. The top is not signed off, so these figures are not yet those of a signed-off database.

| Criterion | Limit | Measured (eighteenth run, run G) | Verdict |
|---|---|---|---|
| 1. Shift hold at the fast corner across every stagger boundary and partition port | no negative slack, hold buffers under 10% of cell area | every boundary and port class met in sign-off and flat timing, worst +0.056 ns (sign-off, scan inputs into partition 3); hold buffers 3.88% (partition), 1.78% (top) | met |
| 2. Static drop at 1.25 times the power of both workloads | 2% per rail | functional 0.706% (VSS, both levels added), each partition at its own run's functional power; maps in runs/drop18_*.png. Shift not measured with the chains filled: the eighteenth run's 0.237% leaves out the top's scan activity, and the placement trial's estimate with `make shift-ir-biya_adsb` is 1.252% on VSS at 1.25 times with the partition's drop added (maps runs/shift_ir_trial_*.png, not of a routed top) | missed (shift not measured) |
| 3. Shift simulation on the final netlists with the five staggered clocks | every bit right | 81,104 bits in 32 chains (top), 10,416 in 8 chains (partition), none wrong | met |
| 4. Chain rules | latch at every phase crossing, no chain over 110% of the mean | 32 chains of 843 to 844 flops (1.001 of the mean), 8 of 433 to 434 | met |

`make handoff` collects the hand-off set of both levels in build/handoff from the routed databases in build/. doc/integration.rst describes it for the chip team.

## Using the repository

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, ngspice, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks at both levels (the two levels side by side), the partition flow through placement with sign-off's early check, the top's early check on its netlist, the four-state reset simulation, the equivalence proofs of the retimed units, and the floorplan check |
| `make pin-places-beam_quad` | Writes `flow/beam_quad/pin_places.tcl` from the partition's io placement; every partition rebuild keeps those pin places, to which the top is routed |
| `make gds-biya_adsb` | Merges the top's GDS again after `make top-views` has taken partition views with the same pins and outline |
| `make cases` | Regenerates the test vectors and truth in tests/cases/ from model/make_cases.py |
| `make expected` | Regenerates the reference model's expected messages (tests/cases/*.mdl) |
| `make model` | Runs the reference model on every case against the truth |
| `make copy-trials`, `make pair-trials` | Model trials of shifted pairs (how many real and copy pairs the copy decision tells apart) and of two collisions that end 1 us apart with the first stronger reply's lobe in the second's partition (128 scenes, how many are served back to back) |
| `make quiet-bound`, `make quiet-bound-bad` | Runs case `quiet_edges` on the model with each quiet chip's test moved by one at its bound, and fails when a move leaves the messages unchanged; the bad target runs case `empty_chips` instead and must fail |
| `make place-beam_quad`, `make abstract-beam_quad` | Partition synthesis to placement, and its placement-stage abstract and timing views |
| `make eco-beam_quad`, `make views-beam_quad` | Partition through detailed route, the routed-database ECO, fill and GDS; then its abstract and slow, typical and fast views from the routed database, one session a corner |
| `make handoff-beam_quad` | The partition's hand-off set in build/handoff/beam_quad: GDS, netlist, abstract, Liberty and SPEF per corner, and the SDC of every mode |
| `make place-biya_adsb` | Top level through placement with the partition's views |
| `make top-views`, `make eco-biya_adsb` | Copies the partition's routed views and GDS into the top's build, then takes the top through detailed route, fill and GDS (with two routed-database ECO rounds, each route run to the router's own end) |
| `make restore-dates` | In a new checkout beside a build folder that survived, dates every tracked file that is the same as at the commit each level's flow last ran from back to 2000-01-01, so that make redoes only the stages whose inputs changed |
| `make signoff` | Every level with both power variants through the sign-off command, then the project's own checks (`make own-checks`) |
| `make probe-bench`, `make probe-scenes`, `make probe-bench-bad` | The top bench built with `RTL_PROBES` and run on the RTL: the scheduler's load-wait check in every run, the time base preset in run `lead` and the split captures of run `resets`, which sign-off's builds cannot have. `make probe-scenes` runs `resets` once for each split capture scene alone (plusarg `+scene=NAME`, which any scene of that run takes). The bad target must fail. About 25 to 50 minutes a build, not in `make ci` |
| `make quad-model`, `make shift-fill-biya_adsb`, `make shift-fill-bad` | The partition's RTL with a shift register for each chain of its chain file, then the top's netlist shifted with it as in run `shift`, which fails unless every scan flop of the top toggles in the window and `scan_out` is known throughout it, and which writes the window's activity to a VCD file. The bad target runs the partition's RTL and must fail. About 2 minutes a run |
| `make shift-ir-biya_adsb`, `make shift-ir-bad` | The top's shift power with the window's activity from `make shift-fill-biya_adsb`, each partition at its shift sign-off figure, and the static drop of each rail at 1.25 times that power from the six taps a rail, with a map of each rail in build/shift_ir. It fails when the top's drop at the workload power is over its 1.1% share or the sum with the partition's drop is over 2% at 1.25 times. `SHIFT_IR_DB` and `SHIFT_IR_SPEF` name the layout (the routed top's by default), and `SHIFT_IR_QUAD_DROP` can state the partition's drop in place of its sign-off run. The bad target must fail. About 5 minutes on a placed top |
| `make reset-sim`, `make clock-tree-LEVEL`, `make keepout`, `make flat-timing` | The project's own checks; each has a `-bad` target that must fail |
| `make mtbf` | Characterizes the synchronizer flop in ngspice at the slow and typical corners and writes each synchronizer's MTBF to analysis/mtbf/results.rst (about 17 minutes on two cores) |
| `make equiv`, `make equiv-bad` | Unbounded proofs (SymbiYosys, abc pdr) that the repair search and the event counter behave as their RTL before the timing changes of commits c669011 and e93e11d, with their clock gates modelled; the bad target must fail. About 2 to 5 minutes for both, with the load of the machine (formal/README.rst) |

Every ECO script in flow/ is a stage that this commit's flow runs (flow/flow.mk, flow/common/eco.tcl, flow/biya_adsb/config.mk), so none is kept for an earlier layout alone. `.ci/run` installs what is missing and calls `make ci`. runs/signoff.csv holds the figures of the last sign-off runs made with `signoff run --record`, which writes it: the partition's func and shift variants on run G, and the top's func variant on the eighteenth run (SIGNOFF PASS). The top's shift rows are still those of the ninth run (`--only lock,design,power,ir`).

## Documents

- doc/specification.rst: the function, clocks, modes, resets, floorplan, power and scan plan, with the derived sizes and margins.
- doc/interface.rst: ports, registers, formats and the outcome of every conflict.
- doc/design_review.rst: the review's findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
