# Timing repair on the routed design

source $::env(FLOW_DIR)/load.tcl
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

# Keep the SRAM clock branches and the SRAM input buffers as they are, and the trees' wiring
# The trees' buffers may be sized up, since a leaf whose sinks spread wide can miss the slew limit once routed.
set_dont_touch [get_cells {sram_input_* sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_* channel_delay_*}]
set_dont_touch [get_nets tree_*]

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
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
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

# Drivers of the pins over a slew or load limit at either corner, with the static ports switching
proc drivers_over_limits {} {
    set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
    set drivers [dict create]
    foreach corner {slow fast} {
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $corner }
        foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] == 0} continue
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    restore_case_analysis $held
    return [dict keys $drivers]
}

# Give each driver the next drive strength of its cell family
# Returns the drivers that could not be sized.
proc size_up {names} {
    set block [ord::get_db_block]
    set unsized {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            puts "repair: $name is kept as it is"
            lappend unsized $name
            continue
        }
        set master [[$inst getMaster] getName]
        set larger ""
        if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
            foreach step {2 4 8 16} {
                if {$step > $strength && [[ord::get_db] findMaster $family$step] ne "NULL"} {
                    set larger $family$step
                    break
                }
            }
        }
        if {$larger eq ""} {
            puts "repair: $name ($master) has no larger size"
            lappend unsized $name
            continue
        }
        replace_cell [get_cells $name] $larger
    }
    return $unsized
}

# Keep the output nets of drivers that could not be sized on the upper layers, and drop their wires
# Such a net is long already, and a detour round the SRAMs on the lower layers is what puts it over
# (run bf: 1.73 ns at a bank's A_MEN after a 3 mm detour from a 0.9 mm straight line).
proc route_high {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[$net getSigType] in {POWER GROUND}} continue
                lappend nets $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    route_hops_on $::env(HOP_LAYERS) $nets
    return [llength $nets]
}

# Last rounds: size only
# A round's new buffers are timed on their global routes, and a routed hop can come out longer than its
# estimate (load_slew572 of run ba read 1.83 ns against 1.5 ns). The last rounds therefore change no
# topology. They size up the drivers of the nets still over a limit and route only those nets.
foreach round {first second} {
    set drivers [drivers_over_limits]
    if {[llength $drivers] == 0} {
        puts "repair: no pin over a limit before the $round sizing round"
        break
    }
    eco_snapshot
    global_route -start_incremental
    set unsized [size_up $drivers]
    set sized [expr {[llength $drivers] - [llength $unsized]}]
    puts "repair: $round sizing round, $sized of [llength $drivers] drivers of nets over a limit sized up"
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
