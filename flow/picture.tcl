# Placement picture

set libs $::env(PLATFORM_LIBS)
set build $::env(FLOW_BUILD)
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)] {
    read_lef $libs/sg13g2_sram/lef/$master.lef
}
read_def $build/4_place.def

# Draw the cell density in 60 um bins over the SRAMs, straps and pins, since single cells at this
# scale only make noise and a large file
gui::set_heatmap Placement GridX 60
gui::set_heatmap Placement GridY 60
set options {}
foreach group {Combinational Sequential "Level shifter" "Buffers/Inverters/Timing opt." "Buffers/Inverters/Netlist"
               "Clock tree/Buffer/Inverter" "Clock tree/Clock gate"} {
    lappend options -display_option [list "Instances/StdCells/$group" false]
}
foreach layer {Metal1 Metal5} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
save_image -width $::env(PICTURE_SIZE) {*}$options -display_option {"Heat Maps/Placement Density" true} \
    $build/place.png
puts "picture: wrote $build/place.png"
exit
