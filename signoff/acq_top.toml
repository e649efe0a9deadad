include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

# the partition's hand-off views. the landing checks' early run takes those of the placed
# partition (-D partition_views=build/acq_group).
[vars]
partition_views = "build/views/acq_group"

[files]
synth = "build/acq_top/synth.v"
def = "build/acq_top/final.def"
gds = "build/acq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top/shift.sdc"]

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

# the hardened partition, with a timing view written for each corner in a session of its own
[[macro]]
name = "acq_group"
lef = "$partition_views/acq_group.lef"
gds = "$partition_views/acq_group.gds"
lib = { slow_1p08V_125C_aged = "$partition_views/acq_group_slow_1p08V_125C_aged.lib", fast_1p32V_m40C = "$partition_views/acq_group_fast_1p32V_m40C.lib", fast_1p32V_m40C_aged = "$partition_views/acq_group_fast_1p32V_m40C_aged.lib", typ_1p20V_25C = "$partition_views/acq_group_typ_1p20V_25C.lib" }

# scan ports in functional operation, a quarter of the period of each chain's clock as in shift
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
reason = "state of the handshake's core side through sync_2ff into ahb_clk. It steps IDLE (00), BUSY (01), DONE (11), RELEASE (10) one bit at a time, but a core reset takes it from DONE to IDLE at once. A value torn in that step reads as BUSY or RELEASE, and the slave acts only on IDLE and DONE. The set_max_delay of one core_clk period from core_clk to ahb_clk bounds the skew between the two bits."

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2", "u_rst_adc.stage2"]
reason = "a synchronized reset carried into another domain through sync_2ff and applied there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_adc.store"]
reason = "FIFO words. An entry loads at the same adc_clk edge as the Gray write pointer that covers it, and core_clk reads it only below that pointer after the pointer has passed two synchronizer flops. The set_max_delay of one core_clk period from adc_clk to core_clk bounds the word's path, so it has settled before the read."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr", "u_ahb.hold_write", "u_ahb.hold_wdata"]
reason = "request fields. Address and direction load at the ahb_clk edge that takes the address phase, and the write data at every edge in WAIT_FREE, the last of them the edge at which request rises. All are held until the acknowledge, and core_clk takes them when request has passed two synchronizer flops. The set_max_delay of one core_clk period from ahb_clk to core_clk bounds their path."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer"]
reason = "read data. It loads at the core_clk edge at which core_state steps from BUSY to DONE and is held until the next access, and ahb_clk takes it when DONE has passed two synchronizer flops. The set_max_delay of one core_clk period from core_clk to ahb_clk bounds its path."

[[inserted]]
hold = { scan_en = 0, "u_group*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement; each partition's chain inputs are then fed from the top's own chain segments"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, so only bit 1 of HTRANS is read"

# release 1.3 power goal on the workload window, the four partitions included (design plan,
# Release 1.3, Power goals); the top's own logic is held to 82.5 mW by the power breakdown
[[goal]]
figure = "power_mw"
max = 168.5
