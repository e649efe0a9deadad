include = "signoff/acq_top.limits.toml"
name = "acq_top_eco"
design = "$eco/acq_top_eco.json"

# the ECO's build folder, which holds the patched tree, its synthesis and the final layout
[vars]
eco = "build/eco"
partition_views = "build/views/acq_group"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[frozen]
start = "build/acq_top/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 adds CONTROL.REPLAY_OFF as a functional ECO on the routed top of release 1.0.1; the cells under except are start gates and repair buffers of the changed cones (round robin, RF channel, replay_ready drive, report FIFO bit 92, CONTROL read-back), which drive nothing once their loads take the new logic and are removed"
except = [
  "_29293_", "_29295_", "_29296_", "_29297_", "_29298_", "_29299_", "_29300_", "_29301_", "_29302_", "_29303_",
  "_29304_", "_29305_", "_29306_", "_29307_", "_29308_", "_29309_", "_29310_", "_29843_", "_29844_", "_29849_",
  "_29854_", "_29855_", "_29856_", "_29949_", "_29950_", "_29960_", "_29961_", "_30963_", "_30964_", "_30978_",
  "_30979_", "_30980_", "_30981_", "_30982_", "_30983_", "_30984_", "_30985_", "_30986_", "_31027_", "_31028_",
  "_31029_", "_31057_", "_31058_", "_31059_", "_31060_", "_31061_", "_31063_", "_31064_", "_31065_", "_31066_",
  "_31067_", "_31068_", "_31069_", "_31070_", "_31071_", "_31072_", "_31073_", "_31074_", "_31080_", "_31081_",
  "_31082_", "_31083_", "_33175_", "_33176_", "_33179_", "_33180_", "_33181_", "_49707_", "_52142_", "_52143_",
  "_52145_", "_52146_", "_52148_", "_52149_", "_52150_", "_52151_", "_52152_", "_52153_", "_52154_", "_52155_",
  "_52156_", "_52157_", "_52158_", "_52159_", "_52160_", "_52161_", "_52162_", "_52163_", "_52164_", "_52165_",
  "_52166_", "_52167_", "_52168_", "_52169_", "_52170_", "_52171_", "_52172_", "_52173_", "_52174_", "_52175_",
  "_52176_", "_52177_", "_52178_", "_52179_", "_52180_", "_52181_", "_52182_", "_52183_", "_52184_", "_52185_",
  "_52186_", "_52187_", "_52188_", "_52189_", "_52190_", "_52191_", "_52192_", "_52193_", "_52194_", "_52195_",
  "_52196_", "_52197_", "_52198_", "_52199_", "_52200_", "_52201_", "_52202_", "_52203_", "_52205_", "_52206_",
  "_52207_", "_52208_", "_52209_", "_52210_", "_52665_", "_52667_", "_52668_", "_52894_", "_52895_", "_53118_",
  "_53119_", "_53349_", "_53350_", "_53589_", "_53831_", "_53832_", "_54051_", "_54052_", "_54267_", "_54268_",
  "_54514_", "_54515_", "_54728_", "_54940_", "_54941_", "_55150_", "_55358_", "_55359_", "_55571_", "_55572_",
  "_55782_", "_55783_", "_55988_", "_55989_", "_57166_", "_57167_", "_57168_", "_57777_", "_57781_", "_57818_",
  "_57819_", "_57820_", "_57821_", "_57822_", "_57823_", "fanout22531", "fanout22532", "fanout22650", "fanout27171",
  "fanout27272", "fanout27313", "fanout27320", "load_slew20851", "load_slew22573", "load_slew22574", "load_slew22575",
  "load_slew22576", "load_slew22577", "load_slew22636", "load_slew22637", "load_slew22654", "load_slew22655",
  "load_slew22660", "load_slew22661", "load_slew22662", "load_slew22665", "load_slew22666", "rebuffer24905",
  "rebuffer24906", "rebuffer24968", "rebuffer24983", "rebuffer24995", "rebuffer24996", "rebuffer24997", "rebuffer26167",
  "rebuffer26168", "rebuffer26169", "rebuffer26170", "rebuffer26714", "rebuffer26715", "rebuffer26754", "rebuffer26755",
  "rebuffer26840", "rebuffer26841", "rebuffer26853", "rebuffer26854", "rebuffer26855", "rebuffer26856", "rebuffer26857",
  "rebuffer26858", "remap25199", "remap25207", "remap25208", "remap25220",
]

[[mode]]
name = "func"
sdc = ["constraints/acq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C_aged"
lib = "build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib"

[[corner]]
name = "fast_1p32V_m40C_aged"
lib = "build/grade/sg13g2_stdcell_fast_1p32V_m40C_aged.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/grade/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib" }

[[macro]]
name = "acq_group"
lef = "$partition_views/acq_group.lef"
gds = "$partition_views/acq_group.gds"
lib = { slow_1p08V_125C_aged = "$partition_views/acq_group_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$partition_views/acq_group_fast_1p32V_m40C.lib", fast_1p32V_m40C_aged = "$partition_views/acq_group_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$partition_views/acq_group_typ_1p20V_25C.lib" }

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "each is asserted asynchronously and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 each reset bypasses its synchronizer, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc.write_gray", "u_adc.dropped_gray", "u_adc.overflow_toggle"]
reason = "Gray write pointer, Gray drop count and overflow toggle of the converter side, each through sync_2ff into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc.read_gray"]
reason = "Gray read pointer of the core side through sync_2ff into adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "request level of the AHB handshake through sync_2ff into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_state"]
reason = "two-bit Gray-coded state of the handshake's core side, which changes one bit a step, through sync_2ff into ahb_clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2", "u_rst_adc.stage2"]
reason = "a synchronized reset carried into another domain through sync_2ff and applied there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_adc.store"]
reason = "FIFO words, written a cycle before the write pointer that covers them moves and read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr", "u_ahb.hold_write", "u_ahb.hold_wdata"]
reason = "request fields, held from the rise of the request until the acknowledge and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer"]
reason = "read data, held while the acknowledge is up and taken when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, "u_group*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement; each partition's chain inputs are then fed from the top's own chain segments"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, so only bit 1 of HTRANS is read"

# the ECO's own targets, from its plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 2500
