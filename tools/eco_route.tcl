# ROUTER COMMANDS OF THE METAL-ONLY ECO STAGE
# The router's own commands that flow/eco_metal.tcl uses when it holds layers.

# Nets routed again keep to this range of layers in the global and detailed route
proc eco_route_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints by metal alone; returns their count
proc eco_wiring_faults {} {
    check_wiring -verbose
}
