# Timing repair on the routed design

source $::env(FLOW_DIR)/load.tcl
set ::log_prefix repair
source $::env(FLOW_DIR)/eco.tcl
source $::env(HOP_LAYER_HOOK)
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

# Keep the SRAM clock branches, the SRAM input buffers and tie cells as they are, and the trees' wiring
# The trees' buffers may be sized up, since a leaf whose sinks spread wide can miss the slew limit once routed.
set_dont_touch [get_cells {sram_input_* sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_* channel_delay_* tie_*}]
set_dont_touch [get_nets {tree_* tie_*}]

# Extract the routed wires and time them
proc time_extracted {stem stage} {
    write_def $stem.def
    extract_corners $stem.def $stem
    report_slack $stage
}

# Repair slew, setup and hold on the extracted wires
# Nets that repair changes are estimated from their global routes, so the global router is started first.
proc repair_routed {stage} {
    eco_snapshot
    global_route -start_incremental

    # Repair slew and load with the static ports switching
    # The timer takes a port under case analysis as a constant and checks no slew behind it, while sign-off
    # does, so the case analysis is lifted for this repair alone.
    set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    restore_case_analysis $held
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

    # Give the slack beyond the margin back to area once, then mend setup again
    if {$stage eq "first repair" && $::env(ROUTE_RECOVER) > 0} {
        repair_timing -recover_power $::env(ROUTE_RECOVER) -setup_margin $::env(ROUTE_SETUP_MARGIN)
        report_design_area
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    }
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only
    report_slack $stage
    eco_legalize
    connect_supplies
}

time_extracted $build/7_1_extracted "detailed route, extracted"

# Compare the global routes' estimate with the extracted wires, endpoint by endpoint
proc slack_of {text} {
    if {![regexp -line {\s([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $text -> slack]} {
        return ""
    }
    return $slack
}
set in [open $reports/groute_ends.rpt]
set estimate [read $in]
close $in
set out [open $reports/estimate_tracking.rpt w]
puts $out [format "%-70s %9s %9s %9s" endpoint "groute" "extracted" "change"]
set compared 0
foreach line [split $estimate \n] {
    if {![regexp {^(\S+)\s.*\s([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin before]} continue
    if {[llength [get_pins -quiet $pin]] == 0} continue
    with_output_to_variable text { report_checks -path_delay max -scenes slow -to [get_pins $pin] -format end }
    set after [slack_of $text]
    if {$after eq ""} continue
    puts $out [format "%-70s %9.3f %9.3f %+9.3f" $pin $before $after [expr {$after - $before}]]
    incr compared
}
close $out
if {$compared == 0} {
    error "repair: no endpoint of the global routes' report could be compared"
}
puts "repair: $compared endpoints of the global routes compared with extraction"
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

# First round: repair, then route the block again from scratch
# The first repair changes some thousands of cells, and routing only their nets stalled at the mouths of
# the shelf channels (Routing runs, run l), so the block is routed globally afresh and every net again.
remove_fillers
repair_routed "first repair"
global_route -end_incremental
drop_wires
global_route -congestion_report_file $reports/repair_congestion_first.rpt
route_eco $reports/repair_drc_first.rpt 2
time_extracted $build/7_2_extracted "first repair, routed, extracted"

# Later rounds: repair on the extracted routes and route only the nets that changed
# The fresh routes of the first round detour some nets that its repair never saw. These rounds keep every
# other wire, so the routes that they time are the routes that remain.
proc route_changed {} {
    set nets [eco_changed_nets]
    set dropped 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "repair: [llength $nets] nets of changed and removed cells, wires of $dropped dropped"
    global_route -end_incremental
    return [llength $nets]
}

# Drop the wires of the nets that a routing report names, so that the next call routes them afresh
proc drop_violating {report} {
    set in [open $report]
    set text [read $in]
    close $in
    set block [ord::get_db_block]
    set dropped 0
    foreach {match name} [regexp -all -inline -- {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
    puts "repair: wires of $dropped nets in violations dropped"
}

# A changed net that the router can't fit among the kept wires has its neighbours in the violations
# dropped too, twice at most, and only then is the block routed again from scratch. In run x the second
# round's 814 nets left 362 TopVia1 shorts over channel 0's east bank after three calls.
foreach round {second third} {
    repair_routed "$round repair"
    if {[route_changed] == 0} {
        global_route -start_incremental
        global_route -end_incremental
        puts "repair: $round round changed nothing"
        break
    }
    set violations [route_eco $reports/repair_drc_$round.rpt 2]
    for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
        drop_violating $reports/repair_drc_$round.rpt
        set violations [route_eco $reports/repair_drc_$round.rpt 2]
    }
    if {$violations > 0} {
        puts "repair: the $round round's nets did not fit among the kept wires, so the block is routed again"
        drop_wires
        global_route -congestion_report_file $reports/repair_congestion_$round.rpt
        if {[route_eco $reports/repair_drc_$round.rpt 2] > 0} {
            error "repair: routing the block again in the $round round left violations"
        }
    }
    time_extracted $build/7_2_extracted "$round repair, routed, extracted"
}

# Nets with a pin over a slew or load limit at either corner, written for the change planner
# The static ports switch, as sign-off checks them. Returns the number of pins over a limit.
proc write_nets_over {round} {
    set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
    set corner_reports {}
    foreach corner {slow fast} {
        set file $::reports/repair_limits_${round}_$corner.rpt
        report_check_types -max_slew -max_capacitance -violators -scenes $corner > $file
        lappend corner_reports $corner $file
    }
    restore_case_analysis $held
    set over [eco_pins_over $corner_reports]
    if {[dict size $over] > 0} {
        eco_write_nets $over $::build/repair_nets_$round.tsv
    }
    return [dict size $over]
}

# Size up the drivers of those nets by the planner's change list
# Returns the drivers that the list leaves as they are.
proc size_by_plan {round} {
    set changes $::build/repair_changes_$round.tsv
    set unsized $::build/repair_unsized_$round.txt
    exec $::env(PYTHON) -B $::env(FLOW_DIR)/changes.py --nets $::build/repair_nets_$round.tsv \
        --geometry $::build/geometry.json \
        --liberty $::env(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --margin $::env(ROUTE_SLEW_MARGIN) --sizing-only --out $changes --unsized $unsized >@ stdout 2>@ stderr
    eco_apply_changes $changes
    set in [open $unsized]
    set names [split [string trimright [read $in] \n] \n]
    close $in
    return $names
}

# Half perimeter of the box round a net's pins, in microns
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span / double([[ord::get_db_block] getDefUnits])}]
}

# Route the detouring output nets of drivers that could not be sized on the upper layers
# A detour round the SRAMs on the lower layers is what puts such a net over (run bf: 1.73 ns at a bank's
# A_MEN after a 3 mm detour from a 0.9 mm straight line). A net under a spacing rule, or behind a kept
# driver such as a tree buffer, keeps its route, since the per-net layers would override the rule.
proc route_high {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
                    || [$net getNonDefaultRule] ne "NULL"} continue
            if {[$net getWire] eq "NULL"} continue
            set length [expr {double([[$net getWire] getLength]) / [$block getDefUnits]}]
            set span [pin_span $net]
            if {$length <= $::env(HOP_DETOUR) * $span} {
                puts [format "repair: %s keeps its route, %.0f um over a span of %.0f um" [$net getName] $length $span]
                continue
            }
            puts [format "repair: %s detours, %.0f um over a span of %.0f um" [$net getName] $length $span]
            lappend nets $net
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_hops_on $::env(HOP_LAYERS) $nets
    return [llength $nets]
}

# Last rounds: size only
# A round's new buffers are timed on their global routes, and a routed hop can come out longer than its
# estimate (load_slew572 of run ba read 1.83 ns against 1.5 ns). The last rounds therefore change no
# topology. They size up the drivers of the nets still over a limit and route only those nets.
lassign [clock_network] ::tree_cells ::tree_nets ::tree_sinks
eco_find_srams
foreach round {first second} {
    set over [write_nets_over $round]
    if {$over == 0} {
        puts "repair: no pin over a limit before the $round sizing round"
        break
    }
    eco_snapshot
    global_route -start_incremental
    set unsized [size_by_plan $round]
    puts "repair: $round sizing round, $over pins over a limit, [llength $unsized] drivers left as they are"
    set rerouted [route_high $unsized]
    puts "repair: $round sizing round, $rerouted nets of drivers that could not be sized routed again on $::env(HOP_LAYERS)"
    eco_legalize
    connect_supplies
    if {[route_changed] == 0 && $rerouted == 0} {
        break
    }
    set violations [route_eco $reports/repair_drc_sizing_$round.rpt 2]
    for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
        drop_violating $reports/repair_drc_sizing_$round.rpt
        set violations [route_eco $reports/repair_drc_sizing_$round.rpt 2]
    }
    if {$violations > 0} {
        error "repair: the $round sizing round left $violations routing violations"
    }
    time_extracted $build/7_2_extracted "$round sizing round, routed, extracted"
}

# Reports
# The limits are reported with the static ports switching, as sign-off checks them.
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/repair_hold.rpt
set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits.rpt
restore_case_analysis $held
report_design_area > $reports/repair_area.rpt

write_def $build/7_2_repair.def
puts "repair: wrote $build/7_2_repair.def"
exit
