# Routed-design changes

# Record the master and place of every instance
proc eco_snapshot {} {
    global eco_inst
    array unset eco_inst
    foreach inst [[ord::get_db_block] getInsts] {
        set eco_inst([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Instances that are new, resized or moved since the snapshot
proc eco_changed_insts {} {
    global eco_inst
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![info exists eco_inst($name)] || $eco_inst($name) ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize only what changed: every other cell is locked in place meanwhile
proc eco_legalize {} {
    set changed [eco_changed_insts]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $changed {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    puts "eco: [llength $changed] new or resized cells legalized"
}

# Route with the router's own threads, and call it again while it leaves violations
# A further call starts from the wires of the last one and often closes what the first left open.
proc route_eco {report calls} {
    lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
    set_thread_count $::env(ROUTE_THREADS)
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set in [open $report]
        set violations [regexp -all -line {^violation type} [read $in]]
        close $in
        puts "eco: routing call $call left $violations violations"
        if {$violations == 0} break
    }
    set_thread_count $::env(THREADS)
    return $violations
}
