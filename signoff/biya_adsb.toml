# Biya-ADSB top-level sign-off
include = ["signoff/biya_adsb.limits.toml", "signoff/power_$variant.toml"]
name = "biya_adsb-$variant"
design = "designs/biya_adsb.json"
patience = 4

# The five test clocks rise together in capture and at fixed offsets of 8 ns
# in shift, and the mode's constraints time them together.
related_clocks = [["tclk_top", "tclk_q0", "tclk_q1", "tclk_q2", "tclk_q3"]]

[vars]
variant = "func"

[files]
synth = "build/flow/biya_adsb/results/ihp-sg13g2/biya_adsb/base/1_2_yosys.v"
odb = "build/flow/biya_adsb/results/ihp-sg13g2/biya_adsb/base/6_final.odb"
gds = "build/flow/biya_adsb/results/ihp-sg13g2/biya_adsb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/biya_adsb_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/biya_adsb_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biya_adsb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's views are the copies that the top was built with, which
# make top-views takes from the partition's routed views and GDS.
[[macro]]
name = "beam_quad"
lef = "build/flow/biya_adsb/views/beam_quad.lef"
gds = "build/flow/biya_adsb/views/beam_quad.gds"
lib = { slow = "build/flow/biya_adsb/views/beam_quad_slow.lib", fast = "build/flow/biya_adsb/views/beam_quad_fast.lib", typical = "build/flow/biya_adsb/views/beam_quad_typ.lib" }
# Each partition counts with the power of its own sign-off run of the same
# variant, which the top's levels check also reads.
report = "build/signoff/beam_quad-$variant/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes only 32-bit words, so the byte address bits are not decoded, it ignores the burst, protection and lock attributes, and it treats sequential and non-sequential transfers alike"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_quad0.rst_n", "u_quad1.rst_n", "u_quad2.rst_n", "u_quad3.rst_n"]
modes = ["func"]
reason = "each partition releases its reset pin through a two-stage synchronizer of its own, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "static"
from = ["smp*_valid", "smp*_data", "msg_ready", "ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_haddr", "ahb_hwdata", "ahb_hready"]
modes = ["capture"]
reason = "the tester sets the functional inputs before the capture pulse and holds them through it, and the capture constraints bound them only by a maximum delay"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_sync_main.stage1"]
modes = ["func"]
reason = "level of the main reset for the AHB slave's decisions, on hclk, cleared by ahb_hresetn and not by rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released through two-stage synchronizers in the top and in each partition"

[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_hresetn"]
modes = ["capture"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives each flop's reset from its pin and holds it steady through each capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ahb.stage2"]
to = ["u_regs.u_sync_ahb.stage1"]
modes = ["func"]
reason = "level of the hclk-synchronized AHB reset for the register block's handshake, on clk, cleared by rst_n and not by ahb_hresetn"

[[crossing]]
scheme = "reset"
from = ["u_rst_ahb.stage2"]
modes = ["func"]
reason = "hclk-synchronized copy of ahb_hresetn, asserted at once and released through the two-stage synchronizer u_rst_xing on clk, which clears only the response fields"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge levels of the register handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_addr", "u_ahb.xfer_wdata", "u_ahb.xfer_write"]
reason = "request fields, set no later than xfer_req and held until the acknowledge is seen, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata", "u_regs.xfer_error"]
reason = "response fields, set with xfer_ack and held until the request drops, and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds scan_in steady in functional operation"
