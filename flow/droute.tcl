# Detailed routing stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set ::clock_tree_built 1
load_design $build/6_groute.def
read_guides $build/6_groute.guide
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "droute: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "droute: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Fill the rows before routing
# Decap cells break Metal1 spacing (M1.b) beside some cells, so the rows get plain fillers only.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

# Route
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Check the routed layout afresh
drt::check_drc -output_file $reports/droute_check_drc.rpt
set in [open $reports/droute_check_drc.rpt]
set markers [regexp -all -line {^violation type} [read $in]]
close $in
puts "droute: $markers DRC markers"
check_antennas -report_file $reports/droute_antennas.rpt

# The router's patches are lost on extraction, so the layout is written first
write_def $build/7_droute.def
write_db $build/7_droute.odb
write_verilog -remove_cells $::env(FILL_CELLS) $build/7_droute.v
puts "droute: wrote $build/7_droute.def, $build/7_droute.odb and $build/7_droute.v"

# Timing on extracted wires
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/7_droute.spef
read_spef $build/7_droute.spef
report_slack "extracted"

# Reports
report_clock_tree "droute" $reports/droute_clock.rpt
report_clock_skew > $reports/droute_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/droute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_limits.rpt
report_design_area > $reports/droute_area.rpt
report_cell_usage > $reports/droute_cells.rpt

# Fail the stage on any marker of the fresh check. The database, netlist, parasitics and reports stay
# for a look.
if {$markers > 0} {
    error "droute: $markers DRC markers, see $reports/droute_check_drc.rpt"
}
exit
