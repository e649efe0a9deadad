kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C_aged"
role = "slow"
[[corner]]
name = "fast_1p32V_m40C"
[[corner]]
name = "fast_1p32V_m40C_aged"
role = "fast"
[[corner]]
name = "typ_1p20V_25C"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["core_clk", "adc_clk", "ahb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["adc_valid", "adc_data*"]
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["m_axis_t*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ahb_h*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_adc_msps"
min = 128.0

# power on the sustained converter stream of the workload run, which the bench marks with
# the figures stream_start_ns and stream_end_ns
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
