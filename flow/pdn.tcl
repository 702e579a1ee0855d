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

# Put a strap pair at each end of every row piece, since a rail that runs on past its last strap drops
# four times as much as one between straps, and fill each gap with pairs no further apart than the pitch.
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
    set west [expr {[$box xMin] / double($dbu) - $halo}]
    set abutted 0
    foreach other $macros {
        set east [expr {[$other xMax] / double($dbu)}]
        if {$east > $west - $halo && $east <= $west + $halo && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
            set abutted 1
        }
    }
    if {!$abutted && $west - $x0 > $pair + 2 * $inset} {
        lappend anchors [expr {$west - $inset - $pair}]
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
puts "pdn: [llength $pairs] strap pairs, [llength $anchors] of them at row ends"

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
