# Port placement

set die_w [lindex $fp_die 2]
set die_h [lindex $fp_die 3]
set vertical $::env(PIN_LAYER_VERTICAL)
set horizontal $::env(PIN_LAYER_HORIZONTAL)

# Ports by name, buses in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set keyed [lmap name [lsort -unique $names] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { list $base $bit $name } else { list $name -1 $name }
    }]
    lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Spread ports evenly along one stretch of an edge
proc spread {ports edge from to} {
    global die_w die_h vertical horizontal
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            bottom { place_pin -pin_name $port -layer $vertical -location [list $along 0] -force_to_die_boundary }
            top { place_pin -pin_name $port -layer $vertical -location [list $along $die_h] -force_to_die_boundary }
            left { place_pin -pin_name $port -layer $horizontal -location [list 0 $along] -force_to_die_boundary }
            right { place_pin -pin_name $port -layer $horizontal -location [list $die_w $along] -force_to_die_boundary }
        }
        incr index
    }
    return $count
}

# West edge: front-end channels, channel 0 southmost, and their clock in the middle
set placed 0
for {set channel 0} {$channel < 4} {incr channel} {
    incr placed [spread [ports_of "fe_ch${channel}_*"] {*}$fp_pins(fe_ch$channel)]
}
incr placed [spread [ports_of {fe_clk fe_rst_n}] {*}$fp_pins(fe_clock)]

# South edge: capture stream under the merger, core clock in the centre, pass-through entry under the shelves
incr placed [spread [ports_of {cap_data[*] cap_valid cap_ready}] {*}$fp_pins(cap)]
incr placed [spread [ports_of {core_clk core_rst_n}] {*}$fp_pins(core)]
incr placed [spread [ports_of {pt_in[*]}] {*}$fp_pins(pt_in)]

# North edge: pass-through exit above its entry, register port and trigger to the west
incr placed [spread [ports_of {pt_out[*]}] {*}$fp_pins(pt_out)]
incr placed [spread [ports_of {csr_* reg_clk reg_rst_n trig_out}] {*}$fp_pins(register)]

# East edge: four core chains in each tracker strip, the front-end and register chains to the north
for {set band 0} {$band < 4} {incr band} {
    set ports {}
    for {set chain [expr {4 * $band}]} {$chain < 4 * $band + 4} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    incr placed [spread $ports {*}$fp_pins(scan_band$band)]
}
incr placed [spread {scan_in[16] scan_out[16] scan_in[17] scan_out[17]} {*}$fp_pins(scan_north)]
incr placed [spread {scan_en test_mode} {*}$fp_pins(scan_control)]

# Every port must have its place
set total [llength [get_ports *]]
puts "floorplan: placed $placed of $total ports"
if {$placed != $total} {
    error "floorplan: [expr {$total - $placed}] ports have no place on the edges"
}
