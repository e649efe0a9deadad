# port budgets of the pin groups in func, in ns after the mean clock arrival at the registers:
# an input is stable that long after the edge, and an output is captured that long before the
# next. the minimum of each is 0 ns. on the top's final layout each leaves at least 0.5 ns
# beyond what the top takes (make boundary-budgets), and the partition's own paths meet the rest.
set budget_clock core_clk
set port_budgets {
  sample        input  {sample_*}                                 3.4
  configuration input  {config_valid config_write config_addr*}   3.9
  config_data   input  {config_wdata*}                            4.7
  replay_ready  input  {replay_ready}                             2.9
  readback      output {config_ready config_rdata*}               5.3
  reports       output {report_* replay_valid replay_first replay_last replay_channel* replay_number* replay_lost replay_data*} 5.2
}
