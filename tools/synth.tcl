# Synthesis of tarazona_usba

set top tarazona_usba
set out [dict get $argv out]
file mkdir $out/reports

# Slow-corner libraries, macros last
puts "synth: reading the slow-corner libraries"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the LEF, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left out
# Clock gates come only from clock_gate instances, and scan flops only from the scan swap after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf*}

set_thread_count [dict get $argv threads]

# Registers as written
# Constant and equal registers stay and keep their polarity, so the netlist pairs one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fe_rst_n reg_rst_n}

# Read the design
puts "synth: reading $top with COMPARATORS=[dict get $argv comparators]"
read_rtl -top $top -parameter COMPARATORS=[dict get $argv comparators] [dict get $argv files]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]

# Keep every clock gate
# A gate whose enable is constant would otherwise be removed along with its clock branch.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

puts "synth: mapping on [dict get $argv threads] threads"
synthesize -stages $out/stages

# Reports
puts "synth: writing reports to $out/reports"
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/limits.txt
report_estimate > $out/reports/estimate.txt
report_self_check > $out/reports/self_check.txt

write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
