# Block abstract and mode constraints

source $::env(FLOW_DIR)/load.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1

# Routed block with this mode's constraints alone
# Each mode has a session of its own, because constraints that name no clock would stay on from an earlier
# mode. The constraints are read after the parasitics, so that the port budgets follow the extracted tree.
read_def $::env(VIEW_DEF)
source $::env(LAYER_RC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}
read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc

# Abstract of the routed block, once from the functional session
if {$mode eq "func"} {
    write_abstract_lef $views/tarazona_usba.lef
    puts "abstract: wrote $views/tarazona_usba.lef"
}

# Clock arrival at a register clock pin, early or late, at one corner
proc clock_arrival {pin clock corner side} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "abstract: no $clock arrival at $pin at the $corner corner"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    expr {[set $side] - $edge}
}

# Port delays against the clock port
# The source constraints count each port delay from a register clock pin near the mean arrival of its clock.
# The hand-off files count it from the clock port, in one file per mode and corner, since the tree's latency
# at the fast corner is under half that at the slow one. Inputs gain the arrival at the reference pin and
# outputs lose it, late for input -max and output -min and early for the other two, as the timer takes it.
# Outputs so lose the timer's reconvergence credit between their launching register and the reference pin.
proc boundary_delay {command corner} {
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $command -> name direction delay before pin after]} {
        error "abstract: can't read the port delay: $command"
    }
    if {[string match *-clock_fall* $command] || ![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $before -> clock]} {
        error "abstract: port delay on no rising clock edge: $command"
    }
    if {[regexp {(^| )-max( |$)} $before]} {
        set side [expr {$direction eq "input" ? "late" : "early"}]
    } elseif {[regexp {(^| )-min( |$)} $before]} {
        set side [expr {$direction eq "input" ? "early" : "late"}]
    } else {
        error "abstract: port delay with neither -min nor -max: $command"
    }
    set arrival [clock_arrival $pin $clock $corner $side]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    format "%s %.4f %s %s" $name [expr {$delay + $sign * $arrival}] $before $after
}

# Constraints of this mode at each corner
# Exceptions on pins, cells or nets inside the block are left out: they are timed inside the block and
# name nothing that the chip sees.
set corners {slow fast}
set written [file join $views tarazona_usba_$mode.written.sdc]
write_sdc $written

# Join the written commands across their continuation lines
set in [open $written]
set commands {}
set command {}
foreach line [split [read $in] \n] {
    lappend command $line
    if {[string index $line end] ne "\\"} {
        lappend commands $command
        set command {}
    }
}
close $in
file delete $written

foreach corner $corners {
    set path [file join $views tarazona_usba_${mode}_$corner.sdc]
    set out [open $path w]
    puts $out "# tarazona_usba constraints, mode $mode, $corner corner"
    puts $out "# Port delays count from the clock edge at the block's clock port."
    set started 0
    set moved 0
    set omitted 0
    foreach lines $commands {
        set text [join $lines \n]
        if {!$started} {
            if {![string match current_design* $text]} continue
            set started 1
        }
        if {[string match {*-reference_pin*} $text]} {
            puts $out [boundary_delay $text $corner]
            incr moved
        } elseif {[regexp {\[get_(pins|cells|nets)\M} $text]} {
            set name [lindex [split [string trimleft $text] " \\"] 0]
            puts $out "# $name on objects inside the block left out, since it is timed there"
            incr omitted
        } else {
            # Drop the library of the driving cell, which is the slow one in every file
            regsub { -library \S+} $text {} text
            puts $out $text
        }
    }
    close $out
    if {!$started} {
        error "abstract: no current_design in the written constraints of $mode"
    }
    puts "abstract: wrote $path ($moved port delays moved to the clock ports, $omitted inner exceptions left out)"
}
exit
