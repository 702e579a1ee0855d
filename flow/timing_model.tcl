# Timing view of one corner

set libs $::env(PLATFORM_LIBS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Cells and SRAMs of this corner alone
# With several corners loaded the fast view takes the slow clock-to-output, so each view has a session of its own.
array set suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $suffix($corner) cell_suffix sram_suffix
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)] {
    read_lef $libs/sg13g2_sram/lef/$master.lef
    read_liberty $libs/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF_$corner)

# Functional constraints without the input driving cell, so that the user's own drivers apply
# The command is stubbed out while the constraints are read, since the files source one another and an
# ECO's files source the base's.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

write_timing_model -library_name tarazona_usba_$corner -cell_name tarazona_usba $views/tarazona_usba_$corner.lib
puts "views: wrote $views/tarazona_usba_$corner.lib"
exit
