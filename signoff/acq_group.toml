include = "signoff/acq_group.limits.toml"
design = "designs/acq_group.json"

[files]
synth = "build/acq_group/synth.v"
def = "build/acq_group/final.def"
gds = "build/acq_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_group/shift.sdc"]

# aged corners read the graded Liberty that grade/make_grade.py writes
[[corner]]
name = "slow_1p08V_125C_aged"
lib = "build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib"

[[corner]]
name = "fast_1p32V_m40C_aged"
lib = "build/grade/sg13g2_stdcell_fast_1p32V_m40C_aged.lib"

# the kit has no -40 C view of its SRAMs, so the -55 C view serves both fast corners
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib" }

# port budgets of the pin groups, as the partition's constraints give them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["config_valid", "config_write", "config_addr*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["config_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["config_ready", "config_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["report_*", "replay_valid", "replay_first", "replay_last", "replay_channel*", "replay_number*", "replay_lost", "replay_data*"]
modes = ["func"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer u_rst"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset bypasses u_rst, and the tester holds it inactive while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# release 1.3 power goal on the workload window (design plan, Release 1.3, Power goals)
[[goal]]
figure = "power_mw"
max = 21.5
