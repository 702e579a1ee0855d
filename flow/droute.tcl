# Detailed routing stage

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set ::clock_tree_built 1
load_design $build/6_groute.def
read_guides $build/6_groute.guide
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

# Route
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/droute_antennas.rpt

# Keep the layout for the repair stage
write_def $build/7_1_droute.def
puts "droute: wrote $build/7_1_droute.def"
exit
