# Slack of a routed layout under two sets of cell timing views
# The flow times cells with the kit's own Liberty files, and the sign-off command with those of the open
# flow's platform folder, an older revision. This report times one layout and its extracted wires under each
# set in turn, with the same constraints and timer, so that the difference between the flow's slack and
# sign-off's can be put down to the views or to the wires. Environment: TIMING_DEF, TIMING_SPEF (stem of the
# _slow and _fast files), TIMING_SDC, TIMING_REPORT, TIMING_VIEWS (kit or platform), PLATFORM_LIBS, PLATFORM_DIR.

set_thread_count $::env(THREADS)
set kit $::env(PLATFORM_LIBS)
set platform $::env(PLATFORM_DIR)/lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)] {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# The platform folder has no view of the two-port SRAM, so both sets take the kit's, as sign-off does
define_corners slow fast
set views $::env(TIMING_VIEWS)
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    if {$views eq "kit"} {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/$::env(BANK_MASTER)_$sram.lib
    } elseif {$views eq "platform"} {
        read_liberty -corner $corner $platform/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $platform/$::env(BANK_MASTER)_$sram.lib
    } else {
        error "liberty timing: TIMING_VIEWS is $views, not kit or platform"
    }
    read_liberty -corner $corner $kit/sg13g2_sram/lib/$::env(CAPTURE_MASTER)_$sram.lib
}

read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
}

# Worst setup at the slow corner and worst hold at the fast one, over all path groups, with their endpoints
proc worst {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $paths] == 0} {
        error "liberty timing: no $side path at the $corner corner"
    }
    set path [lindex $paths 0]
    return [list [format %.4f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}

set out [open $::env(TIMING_REPORT) w]
lassign [worst max slow] setup setup_end
lassign [worst min fast] hold hold_end
puts $out "views $views"
puts $out "setup_slow_ns $setup $setup_end"
puts $out "hold_fast_ns $hold $hold_end"
close $out

# The worst hold path into an output port in full, since sign-off's worst hold is one (Routing runs)
report_checks -path_delay min -scenes fast -to [all_outputs] -format full_clock_expanded -digits 4 \
    > [file rootname $::env(TIMING_REPORT)]_ports.rpt
puts "liberty timing: $views views, setup $setup ns at $setup_end, hold $hold ns at $hold_end"
exit
