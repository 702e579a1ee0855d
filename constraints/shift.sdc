# Scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Propagate the clocks when this file is sourced again after the tree, because create_clock resets them to ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan on
# Hold shift enabled and the reset synchronizers bypassed, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets held released
# Hold every reset released, as the tester does while it shifts. With the synchronizers bypassed a reset would otherwise reach data pins from a port with no clock.
set_case_analysis 1 [get_ports {core_rst_n fe_rst_n reg_rst_n}]

source [file join [file dirname [info script]] boundary.sdc]

# Every port gets 40% of its clock's period in shift.
set budget [expr {0.4 * 40.0}]

# Scan chains 0 to 15 run on core_clk, chain 16 on fe_clk and chain 17 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget [get_ports {cap_ready pt_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {cap_ready pt_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $budget [get_ports {cap_data[*] cap_valid pt_out[*] trig_out}]
set_output_delay {*}$outside -min 0.0 [get_ports {cap_data[*] cap_valid pt_out[*] trig_out}]
set_output_delay {*}$outside -max $budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]

# fe_clk ports
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max $budget [get_ports {fe_ch* scan_in[16]}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_ch* scan_in[16]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[16]}]

# reg_clk ports
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max $budget [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[17]}]
set_input_delay {*}$outside -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[17]}]
set_output_delay {*}$outside -max $budget [get_ports {csr_ack csr_err csr_rdata[*] scan_out[17]}]
set_output_delay {*}$outside -min 0.0 [get_ports {csr_ack csr_err csr_rdata[*] scan_out[17]}]

source [file join [file dirname [info script]] crossings.sdc]
