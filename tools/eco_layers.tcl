# Layers of the ECO's planned hops

# Keep the nets on the given layer range in global and detailed routing
proc route_hops_on {layers nets} {
    if {[llength $nets] == 0} return
    set_net_routing -layers $layers [lmap net $nets { sta::find_net [$net getName] }]
    puts "eco-layers: [llength $nets] nets kept on $layers"
}
