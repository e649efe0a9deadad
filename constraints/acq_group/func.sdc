set core_period 7.2727

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test controls
# scan_en is 0 in functional operation, so the scan muxes select data and the clock gates obey their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional operation, so core_rst_n is released through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# each pin group has a budget of its own, set from the time that the top's final layout takes
# outside the partition (see budgets.tcl). the configuration bus, the readback and the reports
# cross the top between its strips and the partition column, and take most of the period there.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] budgets.tcl]
set outside [at_mean_arrival $budget_clock]
foreach {group way ports budget} $port_budgets {
  set_${way}_delay {*}$outside -max $budget [get_ports $ports]
  set_${way}_delay {*}$outside -min 0.0 [get_ports $ports]
}

# scan ports are held by case analysis in func, and the shift mode times them
set_input_delay {*}$outside -max 2.9 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 2.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# asynchronous reset
# core_rst_n is asserted at once and released through u_rst, so its delay is only bounded to one period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# removal from the raw reset is not timed because u_rst releases it in the core_clk domain
set_false_path -hold -from [get_ports core_rst_n]

# variation and design rules
source [file join [file dirname [info script]] .. common derate.tcl]
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]
