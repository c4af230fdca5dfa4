# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep clock nets on the thicker layers where a level asks for it
if {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)] && $::env(CLOCK_MIN_ROUTING_LAYER) ne ""} {
    set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Derate Metal2 and Metal3 most, since cell pins and the SRAM pin rows crowd them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
