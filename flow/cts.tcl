# Clock tree stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
load_design $build/4_place.def
set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "cts: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "cts: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Take the SRAM clock pins and the bank gates off the tree
# A capture buffer is clocked straight from the port, a channel's banks through a clock gate of their own,
# which has the channel gate's enable. The bank gates hang on the early branch, while the channel gates
# stay sinks of the register tree, so that their registers and the free registers share the tree down to
# the band. With one gate for banks and registers on the early branch, the gated registers and the free
# ones parted at the port and drifted 1 ns apart at the fast corner, which cost thousands of hold buffers
# (Routing runs, run t).
set capture_sinks {}
set banks_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::env(SRAM_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        $iterm disconnect
        if {$driver eq "NULL"} {
            lappend capture_sinks $iterm
        } elseif {[[[$driver getInst] getMaster] getName] eq $::env(SRAM_CLOCK_GATE)} {
            dict lappend banks_of [$driver getInst] $iterm
        } else {
            error "cts: [$inst getName]/$pin is driven by [[$driver getInst] getName], which is no clock gate"
        }
    }
}
set channel_gates {}
dict for {gate banks} $banks_of {
    set bank_net [[$gate findITerm GCLK] getNet]
    if {$bank_net ne "NULL" && [llength [$bank_net getITerms]] > 1} {
        error "cts: [$gate getName] drives more than its banks"
    }
    set name [string map {u_bank_gate u_channel_gate} [$gate getName]]
    set channel_gate [$block findInst $name]
    if {$channel_gate eq "NULL"} {
        error "cts: no channel gate $name beside bank gate [$gate getName]"
    }
    dict set channel_gates $gate $channel_gate
    [$gate findITerm CLK] disconnect
}
puts "cts: [llength $capture_sinks] capture buffer clock pins and [llength [concat {*}[dict values $banks_of]]]\
    bank clock pins behind [dict size $banks_of] bank gates taken off the tree"

# Keep the reset and scan enable trees, the SRAM input buffers and the placed tie cells as built
set_dont_touch [get_cells {tree_* sram_input_* tie_*}]
set_dont_touch [get_nets {tree_* tie_*}]

# Register tree
# The tree builder takes every register and clock gate of the three clocks. IHP's fanout limit of
# 8 holds for clock nets too, so no cluster is larger.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_ARGS)

# A clock of a few registers can be left without a buffer, which leaves it with no tree
foreach clock {core_clk fe_clk reg_clk} {
    set net [[$block findBTerm $clock] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets $clock] \
            -buffer_name ${clock}_root -net_name ${clock}_root_net
        puts "cts: $clock had no tree, root buffer added"
    }
}

# Reset and scan enable trees on the clock gates' new places
# The tree builder moves each clock gate to its registers, up to 1.7 mm from where placement left it
# under ideal clocks, so the trees planned at placement would feed those gates over long wires.
source $::env(FLOW_DIR)/buffer_trees.tcl
replan_buffer_trees place

# Plan a balanced buffer tree from a net's driver to a list of sinks and build it from the top down
proc build_branch {sinks root_net root_x root_y prefix} {
    global block dbu reports
    set sinks_file $reports/${prefix}_sinks.tsv
    set plan_file $reports/${prefix}_plan.tsv
    set out [open $sinks_file w]
    set number 0
    foreach iterm $sinks {
        set box [$iterm getBBox]
        puts $out [join [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $number] "\t"]
        incr number
    }
    close $out
    puts -nonewline "cts: $prefix: "
    exec $::env(PYTHON) $::env(FLOW_DIR)/buffer_tree.py --sinks $sinks_file --out $plan_file --prefix $prefix \
        --root $root_x $root_y --fanout $::env(SRAM_CLOCK_FANOUT) --reach $::env(SRAM_CLOCK_REACH) >@ stdout 2>@ stderr

    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set in [open $plan_file]
    while {[gets $in line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "buffer"} {
            lassign $fields record buffer parent kind x y
            set inst [odb::dbInst_create $block $master $buffer]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set net_of($buffer) [odb::dbNet_create $block "${buffer}_net"]
            $net_of($buffer) setSigType CLOCK
            [$inst findITerm X] connect $net_of($buffer)
            [$inst findITerm A] connect [expr {$parent eq "-" ? $root_net : $net_of($parent)}]
        } else {
            lassign $fields record number buffer
            [lindex $sinks $number] connect $net_of($buffer)
        }
    }
    close $in
    return [$block findInst ${prefix}_0]
}

# Clock pins below a clock net, through the tree's buffers and the clock gates
proc clock_leaves {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq $::env(SRAM_CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    return $pins
}

proc input_pins_of {iterms} {
    lmap iterm $iterms { get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
}

# Early branch
# The bank gates hang on a balanced branch of their own from the port, and each drives its four banks over
# a short branch.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMax] / double($dbu)}]
set early_sinks [lmap gate [dict keys $banks_of] { $gate findITerm CLK }]
set early_root [build_branch $early_sinks $port_net $root_x $root_y sram_clock]
set channels 0
dict for {gate banks} $banks_of {
    set registers($channels) [clock_leaves [[[dict get $channel_gates $gate] findITerm GCLK] getNet]]
    lassign [$gate getLocation] x y
    set bank_net [[$gate findITerm GCLK] getNet]
    if {$bank_net eq "NULL"} {
        set bank_net [odb::dbNet_create $block bank_clock_root_$channels]
        [$gate findITerm GCLK] connect $bank_net
    }
    $bank_net setSigType CLOCK
    build_branch $banks $bank_net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] bank_clock_$channels
    set bank_pins($channels) [input_pins_of $banks]
    incr channels
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Advance
# Delay the whole register tree at its root, one buffer at a time, until every channel's banks lead its
# registers by the set advance at the slow corner. Nothing is added on the early branch.
set gated_names {}
for {set channel 0} {$channel < $channels} {incr channel} {
    foreach pin $registers($channel) { dict set gated_names [get_full_name $pin] 1 }
}
set free_pins [lmap pin [clock_sinks core_clk] {
    if {[dict exists $gated_names [get_full_name $pin]]} continue
    set pin
}]
set delay_master $::env(REGISTER_DELAY_BUFFER)
set half [expr {$::env(SRAM_ADVANCE_STEP) / 2.0}]
set target [expr {$::env(SRAM_ADVANCE) - $half}]
set stages 0
while {1} {
    set leads {}
    for {set channel 0} {$channel < $channels} {incr channel} {
        set gated($channel) [mean [nominal_arrivals slow $registers($channel)]]
        lappend leads [expr {$gated($channel) - [mean [nominal_arrivals slow $bank_pins($channel)]]}]
    }
    set lead [tcl::mathfunc::min {*}$leads]
    if {$lead >= $target || $stages >= $::env(REGISTER_DELAY_MAX)} break
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $early_root} {
            lappend loads {*}[input_pins_of [list $iterm]]
        }
    }
    insert_buffer -buffer_cell $delay_master -load_pins $loads -location [list $root_x [expr {$root_y + 20}]] \
        -buffer_name register_delay_$stages -net_name register_delay_${stages}_net
    incr stages
    estimate_parasitics -placement
}
for {set channel 0} {$channel < $channels} {incr channel} {
    puts [format "cts: channel %d: %d gated registers at %.3f ns, banks lead by %.3f ns" \
        $channel [llength $registers($channel)] $gated($channel) [lindex $leads $channel]]
}
set free [mean [nominal_arrivals slow $free_pins]]
puts [format "cts: root: %d delay buffers, %d free registers at %.3f ns" $stages [llength $free_pins] $free]

# Capture buffer clocks
# Each capture buffer hangs on the register tree, on the first net up from a nearby free branch that the
# clock reaches early enough for the set advance. A tap buffer beside that net's driver feeds a short
# branch to the capture buffer, so that the tree's own net carries no long wire.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tap_for {net latest} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::env(SRAM_CLOCK_GATE)} { return NULL }
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        set arrival [lindex [nominal_arrivals slow [input_pins_of [list $driver]]] 0]
        if {$arrival <= $latest && $loads < $::env(CTS_CLUSTER_SIZE)} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# Place a tap buffer beside the driver of a net, or beside the port
proc place_tap {buffer net} {
    global port_box
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        $buffer setLocation [$port_box xMin] [$port_box yMax]
    } else {
        $buffer setLocation {*}[[$driver getInst] getLocation]
    }
    $buffer setPlacementStatus PLACED
}

set free [mean [nominal_arrivals slow $free_pins]]
set latest [expr {$free - $::env(SRAM_ADVANCE) - $::env(SRAM_TAP_DELAY)}]
set tree_buffers [lmap inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set inst
}]
set tap_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set captures {}
foreach iterm $capture_sinks {
    dict lappend captures [$iterm getInst] $iterm
}
set taps 0
dict for {macro pins} $captures {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lsort -integer -index 1 [lmap inst $tree_buffers {
        lassign [$inst getLocation] bx by
        list $inst [expr {abs($bx - $x) + abs($by - $y)}]
    }]]
    foreach candidate $nearest {
        set tap [tap_for [[[lindex $candidate 0] findITerm X] getNet] $latest]
        if {$tap ne "NULL"} break
    }
    set buffer [odb::dbInst_create $block $tap_master capture_tap_$taps]
    set tapped [odb::dbNet_create $block capture_tap_${taps}_net]
    $tapped setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $tapped
    place_tap $buffer $tap
    lassign [$buffer getLocation] bx by
    build_branch $pins $tapped [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] capture_clock_$taps

    # Move the tap up the tree while the capture buffer is still short of the advance
    estimate_parasitics -placement
    set pin [input_pins_of [lrange $pins 0 0]]
    while {[set lead [expr {$free - [lindex [nominal_arrivals slow $pin] 0]}]] < $target} {
        set driver [driver_of $tap]
        if {$driver eq "NULL"} break
        set tap [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        place_tap $buffer $tap
        estimate_parasitics -placement
    }
    puts [format "cts: %s hangs on %s and leads by %.3f ns" [$macro getName] [$tap getName] $lead]
    incr taps
}
connect_supplies
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells {sram_clock_* bank_clock_* capture_tap_* capture_clock_* register_delay_*}]

# Constraints again with the tree built, so that the port budgets follow the register arrivals
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree "clock tree" $reports/cts_clock_before_repair.rpt
report_slack "clock tree"

# Setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$::env(CTS_RECOVER) > 0} {
    repair_timing -recover_power $::env(CTS_RECOVER) -setup_margin $::env(SETUP_MARGIN)
    report_design_area
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_slack "repair"

# Reports
report_clock_tree "cts" $reports/cts_clock.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt

write_def $build/5_cts.def
write_verilog $build/5_cts.v
puts "cts: wrote $build/5_cts.def and $build/5_cts.v"
exit
