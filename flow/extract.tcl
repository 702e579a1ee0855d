# Extraction

set libs $::env(PLATFORM_LIBS)
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)] {
    read_lef $libs/sg13g2_sram/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and the LEF's via resistances, one nominal corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
exit
