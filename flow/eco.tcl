# Routed-design changes

# Record the master and place of every instance
proc eco_snapshot {} {
    global eco_inst eco_inst_nets
    array unset eco_inst
    array unset eco_inst_nets
    foreach inst [[ord::get_db_block] getInsts] {
        set eco_inst([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set eco_inst_nets([$inst getName]) [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            [$iterm getNet] getName
        }]
    }
}

# Signal nets of the instances that are new, resized or moved since the snapshot, and of those removed
proc eco_changed_nets {} {
    global eco_inst eco_inst_nets
    set block [ord::get_db_block]
    set nets {}
    foreach inst [eco_changed_insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [array names eco_inst] {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net $eco_inst_nets($name) {
            dict set nets $net 1
        }
    }
    set found {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend found $net
        }
    }
    return $found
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
