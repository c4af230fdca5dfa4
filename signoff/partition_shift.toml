# Partition views, shift variant
# The views and the power are taken as in the functional variant. The netlist
# simulations take the partition from make quad-model, which adds the
# partition's chains to its RTL, so that the top's own scan flops shift the
# random fill in the shift workload. The partition's RTL drives scan_out low.
[[macro]]
name = "beam_quad"
lef = "build/flow/biya_adsb/views/beam_quad.lef"
gds = "build/flow/biya_adsb/views/beam_quad.gds"
lib = { slow = "build/flow/biya_adsb/views/beam_quad_slow.lib", fast = "build/flow/biya_adsb/views/beam_quad_fast.lib", typical = "build/flow/biya_adsb/views/beam_quad_typ.lib" }
report = "build/signoff/beam_quad-shift/report.json"
model = ["build/quad_model/beam_quad_model.v"]
