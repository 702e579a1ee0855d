# Timing of a routed ECO round

source $::env(FLOW_DIR)/load.tcl
set stem $::env(ECO_TIME_STEM)
set tag $::env(ECO_TIME_TAG)
set reports $::env(ECO_BUILD)/reports
set ::clock_tree_built 1

# Read the round's layout and its extracted wires of each corner
read_def $stem.def
read_constraints
read_corner_spefs $stem
puts "eco-time: $stem.def with ${stem}_slow.spef and ${stem}_fast.spef"

# Report slack at both corners
report_tns
report_wns
foreach corner {slow fast} {
    puts "eco-time: setup and hold at the $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}

# Write the pins over the slew and load limits at each corner
# The static ports switch here, as sign-off checks the nets behind them.
set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
foreach corner {slow fast} {
    set file $reports/eco_slew_${tag}_$corner.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $corner > $file
    set in [open $file]
    set over [regexp -all -line {VIOLATED} [read $in]]
    close $in
    puts "eco-time: $over slew and capacitance violations at the $corner corner ($file)"
    report_check_types -max_slew -scenes $corner
}

# Reports of the finished revision
if {$tag eq "eco"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
    restore_case_analysis $held
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/eco_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.rpt
}
exit
