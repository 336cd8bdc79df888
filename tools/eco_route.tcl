# ------------------------------------------------------------------------------
# eco_route.tcl    Router hook: layers of the nets an ECO reroutes
# ------------------------------------------------------------------------------

# The router's own command keeps each net to the range as far as it can;
# ways into pins may leave it.
proc bound_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets [lmap net $nets { $net getName }]]
}
