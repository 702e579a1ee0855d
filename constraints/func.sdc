# Functional mode

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name fe_clk -period 16.667 [get_ports fe_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Propagate the clocks when this file is sourced again after the tree, because create_clock resets them to ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan off
# Hold shift and the reset bypass off, so that only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

# core_clk: capture stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.8 [get_ports cap_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cap_ready]
set_output_delay {*}$outside -max 3.8 [get_ports {cap_data[*] cap_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cap_data[*] cap_valid}]

# core_clk: pass-through
set_input_delay {*}$outside -max 4.2 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pt_out[*]}]

# core_clk: trigger
set_output_delay {*}$outside -max 3.1 [get_ports trig_out]
set_output_delay {*}$outside -min 0.0 [get_ports trig_out]

# core_clk: scan chains 0 to 15 and scan control
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_scan [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $core_scan [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $core_scan [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$outside -max $core_scan [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# fe_clk: front-end channels
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max 7.5 [get_ports fe_ch*]
set_input_delay {*}$outside -min 0.0 [get_ports fe_ch*]

# fe_clk: scan chain 16
set fe_scan [expr {0.4 * [get_property [get_clocks fe_clk] period]}]
set_input_delay {*}$outside -max $fe_scan [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max $fe_scan [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[16]}]

# reg_clk: register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {csr_ack csr_err csr_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {csr_ack csr_err csr_rdata[*]}]

# reg_clk: scan chain 17
set reg_scan [expr {0.4 * [get_property [get_clocks reg_clk] period]}]
set_input_delay {*}$outside -max $reg_scan [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max $reg_scan [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[17]}]

source [file join [file dirname [info script]] crossings.sdc]
