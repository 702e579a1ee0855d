# Clock tree report

# Register clock pins of a clock, SRAM clock pins, and the SRAM input pins
proc clock_sinks {clock} {
    set pins {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match RM_IHPSG13_* $master]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            lappend pins $pin
        }
    }
    return $pins
}

proc sram_clock_pins {} {
    set pins {}
    foreach pattern $::env(SRAM_CLOCK_PINS) {
        foreach pin [get_pins -quiet */$pattern] {
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc sram_input_pins {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            lappend pins $pin
        }
    }
    return $pins
}

# Clock arrivals at pins in one scene, with the derate taken out so that the figures are nominal.
# The slow corner is read late and the fast corner early, as setup and hold see them.
proc nominal_arrivals {scene pins} {
    sta::set_cmd_scene [sta::find_scene $scene]
    if {$scene eq "slow"} {
        set property arrival_max_rise
        set derate 1.05
    } else {
        set property arrival_min_rise
        set derate 0.95
    }
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [expr {[get_property $pin $property] / $derate}]
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Write the clock figures of a stage, corner by corner
proc report_clock_tree {stage file} {
    set out [open $file w]
    puts $out "stage $stage"
    set register_pins [clock_sinks core_clk]
    set sram_pins [sram_clock_pins]
    set input_pins [sram_input_pins]
    foreach scene {slow fast} {
        puts $out "corner $scene"

        # Insertion delay and spread at the registers of every clock
        foreach clock {core_clk fe_clk reg_clk} {
            set arrivals [nominal_arrivals $scene [clock_sinks $clock]]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $out [format "  %-8s registers %6d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
                $clock [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
        }

        # SRAM clock pins against the core_clk registers
        set reference [mean [nominal_arrivals $scene $register_pins]]
        set advances {}
        foreach pin $sram_pins arrival [nominal_arrivals $scene $sram_pins] {
            set advance [expr {$reference - $arrival}]
            lappend advances $advance
            puts $out [format "  sram clock %-60s arrival %.3f ns  advance %.3f ns" [get_full_name $pin] $arrival $advance]
        }
        puts $out [format "  sram advance min %.3f mean %.3f max %.3f ns" \
            [tcl::mathfunc::min {*}$advances] [mean $advances] [tcl::mathfunc::max {*}$advances]]

        # Worst hold and setup slack at the SRAM inputs, derates and uncertainty included
        set slack {}
        foreach check {min max} {
            set path [lindex [find_timing_paths -path_delay $check -to $input_pins -scenes $scene] 0]
            lappend slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        }
        puts $out "  sram inputs [llength $input_pins]  worst hold slack [lindex $slack 0] ns  worst setup slack [lindex $slack 1] ns"
    }

    # Hold buffers against the standard-cell area
    set block [ord::get_db_block]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    puts $out [format "hold buffers %d  area %.0f um2  share %.2f%% of %.0f um2 of cells" \
        $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
    close $out
    puts "clock: wrote $file"
}
