# Global routing stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set ::clock_tree_built 1
load_design $build/5_cts.def
set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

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

# Keep the reset, scan enable and SRAM clock branches, the SRAM input buffers and tie cells as built
set_dont_touch [get_cells {tree_* sram_input_* sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_* channel_delay_* tie_*}]
set_dont_touch [get_nets {tree_* tie_*}]

# Capacity
# Metal2 takes most of the pin access, so it keeps the largest share free for the detailed router.
set_routing_reserves

# Space out the trees' branch nets and the reset nets too small for a tree
# A glitch on an asynchronous reset clears live state, and the router's noise estimate named 5 to 24 reset
# branch nets that a switching neighbour could move by about 0.7 of the supply (Routing runs, fourth round).
# Every net from the reset logic through a tree's root to its leaf buffers is routed at a wider spacing.
# The leaf nets stay on the default rule, since each reaches only a few neighbouring flops. A reset net
# that the reset logic drives directly, without a tree or a tie cell, takes the rule too.
create_ndr -name tree_spacing -spacing $::env(TREE_NDR_SPACING)
set spaced {}
foreach inst [$block getInsts] {
    if {[string match tree_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        set branch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match tree_* [[$iterm getInst] getName]]} {
                set branch 0
            }
        }
        if {$branch} {
            dict set spaced [$net getName] 1
        }
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set tree_or_tie 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ([string match tree_* [[$driver getInst] getName]]
                    || [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]])} {
                set tree_or_tie 1
            }
        }
        if {!$tree_or_tie} {
            dict set spaced [$net getName] 1
        }
    }
}

# Space out the nets above each tree's root too, up through the buffers and inverters that repair put on them
foreach name [dict keys $spaced] {
    set net [$block findNet $name]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match tree_* [$driver getName]]
                || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [dict exists $spaced [$net getName]]} break
        dict set spaced [$net getName] 1
    }
}
foreach name [dict keys $spaced] {
    assign_ndr -ndr tree_spacing -net $name
}
puts "groute: [dict size $spaced] reset and static tree nets above the leaves take the rule tree_spacing"

# Route and judge congestion before any repair
# The route stops the stage if overflow is left, with the congestion report written for a look.
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes, then route the changed nets again
# The case analysis of the static ports is lifted for the slew and load repair, so that their trees are timed.
set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
restore_case_analysis $held
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
if {$::env(GROUTE_RECOVER) > 0} {
    repair_timing -recover_power $::env(GROUTE_RECOVER) -setup_margin $::env(GROUTE_SETUP_MARGIN)
    report_design_area
}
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

# Buffer a tree net that a diode took over the fanout limit
set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
restore_case_analysis $held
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
