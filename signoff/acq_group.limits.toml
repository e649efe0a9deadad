kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_max_report_latency"
max = 150

[[goal]]
figure = "report_latency_spread"
value = "bench_max_report_latency - bench_min_report_latency"
max = 0

[[goal]]
figure = "die_area_um2"
max = 1560000

# power on the sustained converter stream of the workload run, which the bench marks with
# the figures stream_start_ns and stream_end_ns
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
