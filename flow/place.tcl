# Placement stage

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
load_design $build/3_scan.def
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "place: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "place: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Keep the reset and scan enable trees as built, apart from legalization
set_dont_touch [get_cells tree_*]
set_dont_touch [get_nets tree_*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cell helpers
proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0
}

proc input_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Move the loads onto a new tie cell of the given master, placed at x y
proc add_tie {master name loads x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [output_of $tie] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
}

# Remove a tie cell that has no load left
proc remove_unloaded {inst net} {
    if {[llength [input_pins $net]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Centroid of placed loads, each a list of pin, row, key, x and y
proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 3]
        incr sum_y [lindex $load 4]
    }
    list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Split a tie cell's loads into groups of neighbours, each on a tie cell of its own at its centroid
# Loads are taken along horizontal stripes, west to east and back, and a group ends at TIE_FANOUT loads or
# where the next load lies more than TIE_SPAN from its first. A tie whose loads form one group is kept and
# moved to their centroid.
proc split_tie {inst} {
    global tie_count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripe [expr {round($::env(TIE_STRIPE) * $dbu)}]
    set span [expr {round($::env(TIE_SPAN) * $dbu)}]
    set net [[output_of $inst] getNet]

    # Order the loads along the stripes
    set placed_loads [lmap iterm [input_pins $net] {
        set box [$iterm getBBox]
        set row [expr {[$box yMin] / $stripe}]
        set x [$box xMin]
        list $iterm $row [expr {$row % 2 ? -$x : $x}] $x [$box yMin]
    }]
    set placed_loads [lsort -integer -index 2 $placed_loads]
    set placed_loads [lsort -integer -index 1 $placed_loads]

    # Cut the groups
    set groups {}
    set group {}
    foreach load $placed_loads {
        lassign $load iterm row key x y
        if {[llength $group] > 0} {
            lassign [lindex $group 0] first_iterm first_row first_key first_x first_y
            if {[llength $group] == $::env(TIE_FANOUT) || abs($x - $first_x) + abs($y - $first_y) > $span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    lappend groups $group
    if {[llength $groups] == 1} {
        $inst setLocation {*}[centroid $group]
        return 0
    }

    # One tie cell per group
    foreach group $groups {
        add_tie [$inst getMaster] tie_local_$tie_count [lmap load $group { lindex $load 0 }] {*}[centroid $group]
        incr tie_count
    }
    remove_unloaded $inst $net
    return [llength $groups]
}

# Local tie cells for the wide constant nets
# Synthesis ties the reset pins of every flop without reset, over 11,000, to one tie cell. Repair would
# buffer that net into a tree, which the flow's timer takes as a constant and sign-off does not, so its
# slews go unrepaired. Each group of neighbouring loads gets a tie cell of its own instead.
set tie_count 0
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(TIE_CELLS)} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [input_pins $net]] <= $::env(TIE_FANOUT)} continue
    split_tie $inst
    incr split
}
connect_supplies
puts "place: $split wide constant nets split over $tie_count local tie cells"

# Timing-driven placement from the stitched first placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_slack "global placement"

# Reset and scan enable trees on the placed flops
# The trees of the scan stage were planned on its first placement, and timing-driven placement has moved
# the flops since. Plan them again here, so that repair and the clock tree stage time the final trees.
source $::env(FLOW_DIR)/buffer_trees.tcl
replan_buffer_trees scan
estimate_parasitics -placement
report_slack "reset and scan enable trees"

# Split again the local tie groups whose loads placement has moved apart
# Timing-driven placement moves about 1% of the tied flops by more than 400 um, and repair merges ties that
# it finds serving neighbours, so routed tie nets ran to 3.9 mm, where crosstalk came near the reset pins'
# noise margin. The groups are kept from repair once the SRAM pins are off them.
set regrouped 0
set before $tie_count
foreach inst [$block getInsts] {
    if {![string match tie_local_* [$inst getName]]} continue
    if {[split_tie $inst] > 0} {
        incr regrouped
    }
}
puts "place: $regrouped local tie groups spread by placement split over [expr {$tie_count - $before}] tie cells"

# Release the channel regions, which only guide global placement. Legalization keeps every other cell out
# of a region, and the repair buffers and pass-through repeaters need the tracker strips.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Shared tie cells for the SRAMs' constant pins
# The repair settings that keep the port buffers also give every pin of a block a tie cell of its own, which
# was 2,921 tie cells on run cx, 0.55% of the free core. Neighbouring constant pins of one SRAM share a tie
# cell instead, kept from repair.
set block_ties 0
set gap [expr {round($::env(SRAM_INPUT_GAP) * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(TIE_CELLS)} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue

    # Collect the SRAM pins by macro, ordered along its edge
    set by_macro [dict create]
    foreach iterm [input_pins $net] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        dict lappend by_macro [[$iterm getInst] getName] \
            [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[dict size $by_macro] == 0} continue

    # Move each run of neighbouring pins to a tie cell of its own, placed just outside the pins' edge
    dict for {macro pins} $by_macro {
        set macro_box [[$block findInst $macro] getBBox]
        set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first $::env(TIE_FANOUT)} {
            set chunk [lrange $pins $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
            set sum_x 0
            set sum_y 0
            foreach pin $chunk {
                incr sum_x [lindex $pin 1]
                incr sum_y [lindex $pin 2]
            }
            set y [expr {$sum_y / [llength $chunk]}]
            if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
                set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}]
            } else {
                set y [expr {[$macro_box yMax] + $gap}]
            }
            add_tie $master tie_block_$block_ties [lmap pin $chunk { lindex $pin 0 }] \
                [expr {$sum_x / [llength $chunk]}] $y
            incr block_ties
        }
    }
    remove_unloaded $inst $net
}
connect_supplies
set_dont_touch [get_cells tie_*]
set_dont_touch [get_nets tie_*]
puts "place: SRAM constant pins served by $block_ties shared tie cells"

# Buffer every switching port
# Sign-off wants a buffer between each port and the logic behind it, and the repair settings keep these.
buffer_ports

# Slew, load and fanout
repair_design
detailed_placement
estimate_parasitics -placement
report_slack "repair_design"

# Drive the capture SRAMs' write ports from beside their pins
# The write side is launched from the channel bands, 400 to 600 um away, and repair leaves the last
# repeater of such a net far up the side of the macro. Sign-off's extraction then puts those pins over
# their 0.38 ns limit at the fast corner while the flow's estimate still meets it. A buffer just outside
# the pin edge keeps every last wire short, and later repairs leave these buffers alone.
set pin_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CAPTURE_MASTER)} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regsub {\[.*} $pin ""] ni $::env(SRAM_INPUT_PINS)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
            set y [expr {[$macro_box yMin] - $gap}]
        } else {
            set y [expr {[$macro_box yMax] + $gap}]
        }
        insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins [get_pins "[$inst getName]/$pin"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_input_$pin_buffers -net_name sram_input_${pin_buffers}_net
        incr pin_buffers
    }
}
puts "place: $pin_buffers capture SRAM write inputs driven from beside their pins"
set_dont_touch [get_cells sram_input_*]
detailed_placement
estimate_parasitics -placement

# Setup at both corners
# Hold is left to the clock tree stage, since ideal clocks give no useful hold figure.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Mend the limits that legalization broke
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack "detailed placement"

# Reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

# Static drop on both supplies, fed over the whole length of the top straps
# The activity is one flat figure for every input until the workload gives one, so the drop is an estimate.
set_power_activity -input -activity $::env(POWER_ACTIVITY)
report_power -scene slow > $reports/place_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $reports/place_ir_$net.csv
}

write_def $build/4_place.def
write_verilog $build/4_place.v
puts "place: wrote $build/4_place.def and $build/4_place.v"
exit
