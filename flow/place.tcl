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

# Timing-driven placement from the stitched first placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_slack "global placement"
set block [ord::get_db_block]

# Reset and scan enable trees on the placed flops
# The trees of the scan stage were planned on its first placement, and timing-driven placement has moved
# the flops since. Plan them again here, so that repair and the clock tree stage time the final trees.
unset_dont_touch [get_cells tree_*]
unset_dont_touch [get_nets tree_*]
foreach inst [$block getInsts] {
    if {[string match tree_* [$inst getName]]} { $inst rename "scan_[$inst getName]" }
}
foreach net [$block getNets] {
    if {[string match tree_* [$net getName]]} { $net rename "scan_[$net getName]" }
}
source $::env(FLOW_DIR)/buffer_trees.tcl
set_dont_touch [get_cells tree_*]
set_dont_touch [get_nets tree_*]
estimate_parasitics -placement
report_slack "reset and scan enable trees"

# Release the channel regions, which only guide global placement. Legalization keeps every other cell out
# of a region, and the repair buffers and pass-through repeaters need the tracker strips.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Slew, load and fanout
repair_design
detailed_placement
estimate_parasitics -placement
report_slack "repair_design"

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

# Share the tie cells of the SRAMs' constant inputs
# Synthesis gives each tied BIST and delay pin of every SRAM a tie cell of its own, over 3,000 in all. Up to
# the fanout limit of neighbouring pins on one macro now share the tie of their middle pin.
set shared 0
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(TIE_CELLS)} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    dict lappend groups "[[$load getInst] getName] $master" [list [[$load getBBox] xMin] [[$load getBBox] yMin] $inst $load]
}
dict for {key members} $groups {
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $::env(TIE_FANOUT)} {
        set chunk [lrange $members $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
        set keeper [lindex $chunk [expr {[llength $chunk] / 2}]]
        set kept_net [[lindex $keeper 3] getNet]
        foreach member $chunk {
            if {$member eq $keeper} continue
            lassign $member x y tie load
            set old_net [$load getNet]
            $load disconnect
            $load connect $kept_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr shared
        }
    }
}
puts "place: $shared tie cells of SRAM pins merged into their neighbours'"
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
