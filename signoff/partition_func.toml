# Partition views, functional variant
# The views are the copies that the top was built with, which make top-views
# takes from the partition's routed views and GDS. Each partition counts with
# the power of its own sign-off run of the same variant, which the top's levels
# check also reads. The simulations take the partition's RTL.
[[macro]]
name = "beam_quad"
lef = "build/flow/biya_adsb/views/beam_quad.lef"
gds = "build/flow/biya_adsb/views/beam_quad.gds"
lib = { slow = "build/flow/biya_adsb/views/beam_quad_slow.lib", fast = "build/flow/biya_adsb/views/beam_quad_fast.lib", typical = "build/flow/biya_adsb/views/beam_quad_typ.lib" }
report = "build/signoff/beam_quad-func/report.json"
