# Power grid stage

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)
load_design $build/1_floorplan.def

# Supply nets of cells and SRAMs
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails joined straight to pairs of top straps, which carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(STRAP_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_connect -grid core -layers [list Metal1 $::env(STRAP_LAYER)]

# Put a strap pair at each end of every row piece beside an SRAM, since a rail that runs on past its last
# strap drops four times as much as one fed from both ends. A channel between two SRAMs that is narrower
# than the pitch gets one pair at its centre instead, whose rails drop as much as those fed from both ends.
# The gaps between pairs leave the TopMetal1 tracks over the shelves free for the pass-through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set width $::env(STRAP_WIDTH)
set gap $::env(STRAP_SPACING)
set pair [expr {2 * $width + $gap}]
set inset 2.0
set halo $::env(MACRO_HALO)
set pitch $::env(STRAP_PITCH)
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set anchors [list [expr {$x0 + $inset}] [expr {$x1 - $inset - $pair}]]
foreach box $macros {
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]

    # Find the nearest SRAM on each side that shares rows with this one
    set west_neighbour ""
    set east_neighbour ""
    foreach other $macros {
        if {[$other yMin] >= [$box yMax] || [$box yMin] >= [$other yMax]} continue
        set other_west [expr {[$other xMin] / double($dbu)}]
        set other_east [expr {[$other xMax] / double($dbu)}]
        if {$other_east <= $west && ($west_neighbour eq "" || $other_east > $west_neighbour)} {
            set west_neighbour $other_east
        }
        if {$other_west >= $east && ($east_neighbour eq "" || $other_west < $east_neighbour)} {
            set east_neighbour $other_west
        }
    }

    # Row piece west of the SRAM, when it reaches the core edge
    if {$west_neighbour eq "" && $west - $halo - $x0 > $pair + 2 * $inset} {
        lappend anchors [expr {$west - $halo - $inset - $pair}]
    }

    # Row piece east of the SRAM, up to the core edge or the next SRAM
    if {$east_neighbour eq ""} {
        if {$x1 - $east - $halo > $pair + 2 * $inset} {
            lappend anchors [expr {$east + $halo + $inset}]
        }
    } elseif {$east_neighbour - $east > 2 * $halo + $pair + 2 * $inset} {
        if {$east_neighbour - $east < $pitch} {
            lappend anchors [expr {($east + $east_neighbour - $pair) / 2.0}]
        } else {
            lappend anchors [expr {$east + $halo + $inset}] [expr {$east_neighbour - $halo - $inset - $pair}]
        }
    }
}
set anchors [lsort -real -unique [lmap x $anchors { expr {round($x * 100) / 100.0} }]]
set pairs [list [lindex $anchors 0]]
foreach next [lrange $anchors 1 end] {
    set last [lindex $pairs end]
    if {$next - $last < $pair + 4 * $inset} continue
    set count [expr {int(ceil(($next - $last) / $pitch))}]
    for {set step 1} {$step <= $count} {incr step} {
        lappend pairs [expr {$last + ($next - $last) * $step / $count}]
    }
}
foreach left $pairs {
    set offset [expr {round(($left + $width / 2.0 - $x0) * 100) / 100.0}]
    add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $width -spacing $gap \
        -pitch $pitch -offset $offset -number_of_straps 1
}
puts "pdn: [llength $pairs] strap pairs from [llength $anchors] row ends and channel centres"
puts "pdn: strap pairs at x = [join [lmap x $pairs { format %.2f $x }] {, }] um"

# SRAM grid: straps across the macros' upright supply pins, tied to the top straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer $::env(SRAM_STRAP_LAYER) -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers [list Metal4 $::env(SRAM_STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(SRAM_STRAP_LAYER) $::env(STRAP_LAYER)]

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt

# Every supply net must reach every cell and SRAM
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

write_def $build/2_pdn.def
puts "pdn: wrote $build/2_pdn.def"
exit
