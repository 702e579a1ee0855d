# Reset and scan enable trees

# Repair buffers a net of thousands of reset pins as a chain of repeaters that winds over the die and
# misses recovery by a nanosecond, and timing repair leaves recovery paths alone. Every large reset
# network and the scan enable therefore get a balanced tree here, which placement keeps untouched.

# Net that feeds a pin, above any buffers
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Plan and build a balanced tree for every reset network and static port
proc build_buffer_trees {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree_master(branch) [[ord::get_db] findMaster $::env(TREE_BUFFER)]
    set tree_master(repeater) $tree_master(branch)
    set tree_master(leaf) [[ord::get_db] findMaster $::env(TREE_LEAF_BUFFER)]
    set static_master(branch) [[ord::get_db] findMaster $::env(STATIC_TREE_BUFFER)]
    set static_master(repeater) $static_master(branch)
    set static_master(leaf) [[ord::get_db] findMaster $::env(STATIC_TREE_LEAF_BUFFER)]
    set build $::env(FLOW_BUILD)

    # Roots of the reset pins and of the scan enables; tie cells are left to repair, which copies them
    foreach inst [$block getInsts] {
        foreach pin {RESET_B SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set pin_net([[$iterm getNet] getName]) [$iterm getNet]
            }
        }
    }
    # Ports that hold one value in each mode
    # The flow's timer takes such a port as a constant and repairs none of its wires, while sign-off times
    # their slews, so each gets a tree, however few its loads. Nothing on them is timed at the core clock,
    # so their trees are built from smaller buffers.
    foreach port $::env(TREE_STATIC_PORTS) {
        set net [[$block findBTerm $port] getNet]
        set root_of([$net getName]) $net
        set static([$net getName]) 1
    }

    foreach name [array names pin_net] {
        set root [tree_root $pin_net($name)]
        set tied 0
        foreach driver [$root getITerms] {
            if {[$driver isOutputSignal] && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            set root_of([$root getName]) $root
        }
    }

    set index 0
    foreach name [lsort [array names root_of]] {
        set root $root_of($name)

        # Gather the sinks below the root and drop the buffers between
        set sinks {}
        set buffers {}
        set nets [list $root]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {[llength $sinks] < $::env(TREE_MIN_SINKS) && ![info exists static($name)]} continue

        # Give a reset's logic inputs a tree of their own
        # A logic input at a leaf of the reset pins' tree sees its whole latency, over 4 ns across the die,
        # and the bank gates' enable takes the core reset that way into a gate clocked 1.1 ns early. These
        # few pins get a shallow tree from the same root. The static ports' trees are not timed and stay whole.
        set groups [list $sinks]
        if {![info exists static($name)]} {
            set reset_pins {}
            set logic_pins {}
            foreach iterm $sinks {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend reset_pins $iterm
                } else {
                    lappend logic_pins $iterm
                }
            }
            if {[llength $logic_pins] > 0} {
                set groups [list $reset_pins $logic_pins]
            }
        }
        set driver_xy {}
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                set driver_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            }
        }
        foreach bterm [$root getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set driver_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }

        foreach group $groups {
            # Plan the tree from the sinks' places
            set sinks_file $build/reports/tree_${index}_sinks.tsv
            set plan_file $build/reports/tree_${index}_plan.tsv
            set out [open $sinks_file w]
            set number 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                puts $out [join [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $number] "\t"]
                incr number
            }
            close $out
            puts -nonewline "scan: [$root getName]: "
            exec $::env(PYTHON) $::env(FLOW_DIR)/buffer_tree.py --sinks $sinks_file --out $plan_file --prefix tree_$index \
                --root {*}$driver_xy --fanout $::env(TREE_FANOUT) --reach $::env(TREE_REACH) >@ stdout 2>@ stderr

            # Build it: buffers from the top down, then the sinks onto their leaf buffers
            set in [open $plan_file]
            while {[gets $in line] >= 0} {
                set fields [split $line "\t"]
                if {[lindex $fields 0] eq "buffer"} {
                    lassign $fields record buffer parent kind x y
                    set master [expr {[info exists static($name)] ? $static_master($kind) : $tree_master($kind)}]
                    set inst [odb::dbInst_create $block $master $buffer]
                    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                    $inst setPlacementStatus PLACED
                    set net_of($buffer) [odb::dbNet_create $block "${buffer}_net"]
                    [$inst findITerm X] connect $net_of($buffer)
                    [$inst findITerm A] connect [expr {$parent eq "-" ? $root : $net_of($parent)}]
                } else {
                    lassign $fields record number buffer
                    [lindex $group $number] connect $net_of($buffer)
                }
            }
            close $in
            incr index
        }

        # Drop the buffers that the tree replaces, with their nets
        foreach inst $buffers {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
        }
    }
    puts "scan: built [array size net_of] tree buffers for $index trees"
}

# Plan the trees again on the cells' new places
# The old trees' buffers and nets are renamed under the prefix, since the new trees take the same names,
# and build_buffer_trees removes them as the buffers it replaces.
proc replan_buffer_trees {prefix} {
    set block [ord::get_db_block]
    unset_dont_touch [get_cells tree_*]
    unset_dont_touch [get_nets tree_*]
    foreach inst [$block getInsts] {
        if {[string match tree_* [$inst getName]]} { $inst rename "${prefix}_[$inst getName]" }
    }
    foreach net [$block getNets] {
        if {[string match tree_* [$net getName]]} { $net rename "${prefix}_[$net getName]" }
    }
    build_buffer_trees
    set_dont_touch [get_cells tree_*]
    set_dont_touch [get_nets tree_*]
}
