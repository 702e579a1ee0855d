# Clock crossings and asynchronous resets

set core_period [get_property [get_clocks core_clk] period]
set fe_period [get_property [get_clocks fe_clk] period]
set reg_period [get_property [get_clocks reg_clk] period]

# Every crossing between two clocks is bounded by the shorter of their periods. A Gray pointer can step in
# every cycle of its own clock, so the skew between its bits must stay under that clock's period even when
# the capturing clock is slower.
set fe_core_bound [expr {min($fe_period, $core_period)}]
set reg_core_bound [expr {min($reg_period, $core_period)}]

# FIFO crossings
# Bound the Gray write pointers and the held FIFO words without a hold check. The pointers pass through sync_2ff and a word is read only after its pointer has.
set_max_delay -ignore_clock_latency $fe_core_bound -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# Bound the Gray read pointers without a hold check, because they pass through sync_2ff on the write side.
set_max_delay -ignore_clock_latency $fe_core_bound -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Register bridge crossings
# Bound the request level and the held address and write data without a hold check. The level passes through sync_2ff and the held words stay still until the acknowledge returns.
set_max_delay -ignore_clock_latency $reg_core_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Bound the acknowledge level and the held read data without a hold check. The level passes through sync_2ff and the read data is taken only after it.
set_max_delay -ignore_clock_latency $reg_core_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# core_rst_n
# Bound the reset to one period of each clock that sees it, without a hold check. It is released through reset_sync in the core and FIFO write domains, and the register side samples it through sync_2ff.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $fe_period -from [get_ports core_rst_n] -to [get_clocks fe_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports core_rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports core_rst_n]

# fe_rst_n
# Bound the reset to one period of each FIFO side without a hold check, because both sides sample it through sync_2ff.
set_max_delay -ignore_clock_latency $fe_period -from [get_ports fe_rst_n] -to [get_clocks fe_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_ports fe_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fe_rst_n]

# reg_rst_n
# Bound the reset to one period of each bridge side without a hold check, because the register side releases it through reset_sync and the core side samples it through sync_2ff.
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_ports reg_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports reg_rst_n]
