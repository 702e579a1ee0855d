# Global routing stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set ::clock_tree_built 1
load_design $build/5_cts.def
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "groute: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "groute: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Keep the reset, scan enable and SRAM clock branches and the SRAM input buffers as built
set_dont_touch [get_cells {tree_* sram_input_* sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_* channel_delay_*}]
set_dont_touch [get_nets tree_*]

# Capacity
# Metal2 takes most of the pin access, so it keeps the largest share free for the detailed router.
set_routing_reserves

# Route and judge congestion before any repair
# The route stops the stage if overflow is left, with the congestion report written for a look.
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes, then route the changed nets again
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repair"

# Antennas
# Diodes go on the long nets whose metal would charge a gate beyond the LEF's ratios.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
estimate_parasitics -global_routing
report_slack "antenna repair"

# Reports
report_clock_tree "groute" $reports/groute_clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/groute_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
report_design_area > $reports/groute_area.rpt

write_guides $build/6_groute.guide
write_def $build/6_groute.def
puts "groute: wrote $build/6_groute.def and $build/6_groute.guide"
exit
