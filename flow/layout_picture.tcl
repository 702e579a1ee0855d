# Layout picture

set libs $::env(PLATFORM_LIBS)
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)] {
    read_lef $libs/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the routing layers over the SRAMs at a fixed scale over the die, without the cells and their rails,
# so that the congestion overlay can be placed on it
set options {}
foreach group {Combinational Sequential "Level shifter" "Buffers/Inverters/Timing opt." "Buffers/Inverters/Netlist"
               "Clock tree/Buffer/Inverter" "Clock tree/Clock gate"} {
    lappend options -display_option [list "Instances/StdCells/$group" false]
}
lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
    -display_option {Layers/Metal1 false}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
puts "picture: wrote $::env(PICTURE_OUT)"
exit
