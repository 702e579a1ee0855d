# Floorplan stage

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design tarazona_usba
read_constraints
source $build/geometry.tcl

# Outline and rows
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $::env(SITE)

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# SRAMs
foreach macro $fp_macros {
    lassign $macro name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
puts "floorplan: placed [llength $fp_macros] SRAMs"

# Keep cells off the SRAMs and their halo
cut_rows -halo_width_x $fp_halo -halo_width_y $fp_halo

# Ports
source $build/pins.tcl

# Check that every port has its place
set total [llength [get_ports *]]
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] > 0} {
        incr placed
    }
}
puts "floorplan: placed $placed of $total ports"
if {$placed != $total} {
    error "floorplan: [expr {$total - $placed}] ports have no place on the edges"
}

# Scan flops
# Swap them before the power grid is built, since scan replacement on this kit fails once the grid exists.
source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pass-through registers beside their ports
# Stage 1 stands at its south pin and stage 2 at its north pin, so the wire between them has the
# whole cycle and the port paths stay short.
proc place_beside_pins {port_base inst_base edge} {
    global block dbu
    set core [$block getCoreArea]
    set rows [lsort -unique -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] [$row getOrient] }]]
    if {$edge eq "bottom"} {
        set stack [lrange $rows 0 [expr {$::env(PASS_THROUGH_ROWS) - 1}]]
    } else {
        set stack [lreverse [lrange $rows end-[expr {$::env(PASS_THROUGH_ROWS) - 1}] end]]
    }
    set site [expr {round(0.48 * $dbu)}]
    set x_origin [$core xMin]
    array set taken {}
    set placed 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set pattern "^[string map [list . {\.}] $inst_base]\\\[(\\d+)\\\]"
        if {![regexp $pattern $name -> bit]} continue
        set bterm [$block findBTerm "$port_base\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "floorplan: no port $port_base\[$bit\] for $name"
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set x [expr {$x_origin + round(($centre - $width / 2 - $x_origin) / double($site)) * $site}]
        set done 0
        foreach row $stack {
            lassign $row y orient
            set clear 1
            foreach key [array names taken "$y,*"] {
                lassign $taken($key) left right
                if {$x < $right && $left < $x + $width} { set clear 0 }
            }
            if {$clear} {
                set taken($y,$bit) [list $x [expr {$x + $width}]]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set done 1
                break
            }
        }
        if {!$done} {
            error "floorplan: no room beside port $port_base\[$bit\] for $name"
        }
        incr placed
    }
    puts "floorplan: placed $placed registers beside the $port_base ports"
    if {$placed != 136} {
        error "floorplan: found $placed $inst_base registers, expected 136"
    }
}
place_beside_pins pt_in u_pass_through.entry_stage bottom
place_beside_pins pt_out u_pass_through.pt_out top

# Soft blockages that keep placed logic out
foreach box $fp_blockages {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setSoft
}
puts "floorplan: [llength $fp_blockages] soft blockages"

# Channel regions, with the cells that the netlist's names and wiring give to each channel
set in [open $build/channels.tsv]
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] name channel
    set channel_of($name) $channel
}
close $in
foreach entry $fp_regions {
    lassign $entry name channel boxes
    set region($channel) [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region($channel) {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    $region($channel) setRegionType INCLUSIVE
    set members($channel) 0
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists channel_of($name)]} {
        set channel $channel_of($name)
        $region($channel) addInst $inst
        incr members($channel)
    }
}
foreach channel [lsort [array names members]] {
    puts "floorplan: region [$region($channel) getName] holds $members($channel) cells"
}

write_def $build/1_floorplan.def
puts "floorplan: wrote $build/1_floorplan.def"
exit
