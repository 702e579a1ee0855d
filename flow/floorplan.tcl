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
source $::env(FLOW_DIR)/pins.tcl

# Scan flops
# Swap them before the power grid is built, since scan replacement on this kit fails once the grid exists.
source $::env(FLOW_DIR)/scan_swap.tcl

# Channel regions, with the cells that the netlist's names and wiring give to each channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
