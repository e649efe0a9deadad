set core_period 7.2727
set adc_period 15.625
set ahb_period 10.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# scan_en is 0 in functional operation, so the scan muxes select data and the clock gates obey their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional operation, so every reset is released through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# converter stream
set_input_delay {*}$adc_outside -max 7.0 [get_ports {adc_valid adc_data*}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {adc_valid adc_data*}]

# axi4-stream master
set_output_delay {*}$core_outside -max 2.9 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core_outside -max 2.9 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_outside -max 5.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 5.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan ports
# each chain port is given a quarter of the period of the clock that its chain runs on
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$adc_outside -max [expr {0.25 * $adc_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$adc_outside -max [expr {0.25 * $adc_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ahb_outside -max [expr {0.25 * $ahb_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ahb_outside -max [expr {0.25 * $ahb_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[9]}]

# asynchronous resets
# each reset is asserted at once and released through reset_sync in its own domain, so the raw port is only bounded
# the bound also covers ahb_rst_n's mask of the slave's early address phase at ahb_hreadyout
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n ahb_rst_n}] $core_period
# removal from the raw resets is not timed because each is released by a synchronizer of its own domain
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n ahb_rst_n}]

# clock domain crossings
# each crossing is bounded to one core_clk period, the shorter side of every pair, with clock latency ignored,
# so that the bits of a gray pointer or of a held request reach their synchronizer within one cycle of either clock

# converter fifo write pointer with the words that it qualifies, drop count, overflow toggle and converter reset into core_clk
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] $core_period
# adc_clk and core_clk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# converter fifo read pointer and the core reset into adc_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] $core_period
# core_clk and adc_clk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# ahb request level with the address and write data that it holds into core_clk
set_max_delay -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk] $core_period
# ahb_clk and core_clk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# acknowledge level with the read data that it holds, and the core reset state, into ahb_clk
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk] $core_period
# core_clk and ahb_clk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# variation and design rules
source [file join [file dirname [info script]] .. common derate.tcl]
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]
