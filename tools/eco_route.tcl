# ------------------------------------------------------------------------------
# eco_route.tcl    Router hook for the nets an ECO reroutes
# ------------------------------------------------------------------------------

# The router's own command keeps each net to the range as far as it can;
# ways into pins may leave it.
proc bound_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets [lmap net $nets { $net getName }]]
}

# The detailed router's timing-driven choices moved a neighbour's wire on the
# release 1.1 change; without them it kept every other wire.
proc untimed_detail_options {} {
    return {-no_timing}
}
