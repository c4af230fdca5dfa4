# Beam-quad partition sign-off
include = ["signoff/beam_quad.limits.toml", "signoff/power_$variant.toml"]
name = "beam_quad-$variant"
design = "designs/beam_quad.json"

[vars]
variant = "func"

[files]
synth = "build/flow/beam_quad/results/ihp-sg13g2/beam_quad/base/1_2_yosys.v"
odb = "build/flow/beam_quad/results/ihp-sg13g2/beam_quad/base/6_final.odb"
gds = "build/flow/beam_quad/results/ihp-sg13g2/beam_quad/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_quad_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beam_quad_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_quad_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Partition ports are registered on both sides of the boundary, and the top's
# launch and capture registers sit at the hub a few hundred micrometres away,
# so each side takes 40% of the period. The top reads scan_out only while
# scan_en is high, and in test modes its scan pins already take 20 ns outside.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["capture", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "smp_*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "win_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "evt_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which no wire meets. The intended limit is 0.064 pF, the
# top of the pin's own load tables, and the flow keeps every A_DOUT net under it.
[[timing.macro_pin]]
name = ["u_ring_bank*.u_macro/A_DOUT*", "u_mag_line.u_macro/A_DOUT*"]
reason = "the kit's Liberty states the A_DOUT capacitance limit in the wrong unit, 1e-12 of the intended 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain ends on a lockup latch on the partition clock"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the shared configuration bus is 32 bits wide, and every partition register lies in its low half"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released through the partition's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every flop's reset from the pin and holds it steady through each capture"

[[extra_bench]]
top = "beam_quad_tb"
files = ["tb/beam_quad_tb.v"]
plusargs = ["+test=partition", "+test=held"]
