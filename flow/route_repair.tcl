# Timing repair on the routed design

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set ::clock_tree_built 1
load_design $build/7_1_droute.def
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_routing_reserves

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "repair: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "repair: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Keep the built trees and the SRAM clock branches as they are
set_dont_touch [get_cells {tree_* sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_* channel_delay_*}]
set_dont_touch [get_nets tree_*]

# Extract the routed wires and time them
proc time_extracted {spef stage} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    report_slack $stage
}

# Repair slew, setup and hold on the extracted wires
# Nets that repair changes are estimated from their global routes, so the global router is started first.
proc repair_routed {stage} {
    eco_snapshot
    global_route -start_incremental
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    report_slack $stage
    eco_legalize
    connect_supplies
}

time_extracted $build/7_1_droute.spef "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits_before.rpt

# Drop every signal wire, so that the router routes the whole block again
proc drop_wires {} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
    puts "repair: wires of $dropped nets dropped"
}

# Repair and route the block again, twice
# Routing only the nets that repair changes stalled at the mouths of the shelf channels, and so did a
# full route along the global routes of an incremental session. The block is therefore routed globally
# afresh, and the router routes every net again, which closes in a few minutes. The new global routes
# detour some nets that the first round never saw, so a second round mends them.
remove_fillers
foreach round {first second} {
    repair_routed "$round repair"
    global_route -end_incremental
    drop_wires
    global_route -congestion_report_file $reports/repair_congestion_$round.rpt
    route_eco $reports/repair_drc_$round.rpt 2
    time_extracted $build/7_2_repair.spef "$round repair, routed, extracted"
}

# Reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits.rpt
report_design_area > $reports/repair_area.rpt

write_def $build/7_2_repair.def
puts "repair: wrote $build/7_2_repair.def"
exit
