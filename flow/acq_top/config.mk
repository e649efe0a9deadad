export DESIGN_NAME = acq_top
export SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist
export BLOCK_NAME = acq_group
# the partition's hand-off views
export BLOCK_DIR ?= build/views/acq_group
export BLOCK_LEFS = $(BLOCK_DIR)/acq_group.lef
export BLOCK_LIBS = $(BLOCK_DIR)/acq_group_slow_1p08V_125C_aged.lib
# procedures that setup.tcl reads for every stage
LEVEL_SOURCES = flow/acq_top/partition_diodes.tcl flow/acq_top/corridor.tcl flow/acq_top/budgets.tcl $(BOUNDARY_BUDGETS) $(BLOCK_CLOCKS) $(PIN_ABSTRACT)

# partition pin budgets in repair, with the room that the boundary budget check keeps and 0.1 ns
# for the difference between the flow's extraction and sign-off's
export BOUNDARY_BUDGETS = constraints/acq_group/budgets.tcl
export BLOCK_CLOCKS = $(BLOCK_DIR)/acq_group_clocks.rpt
export BUDGET_CORNER = slow_1p08V_125C_aged
export BUDGET_MARGIN = 0.60
export BUDGET_UNCERTAINTY = 0.22
export BUDGET_LATE_DERATE = 1.05

# synthesis
export SYNTH_BLACKBOXES = acq_group
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2

# floorplan
export PLACE_SITE = CoreSite
export CORE_MARGIN_X = 9.60
export CORE_MARGIN_Y = 7.56
export WEST_STRIP_WIDTH = 899.52
export EAST_STRIP_MIN_WIDTH = 300.00
export PARTITION_CHANNEL = 29.82
export NORTH_CORRIDOR = 60
export PARTITION_HALO = 4
export MAX_ASPECT = 1.25
export TARGET_ASPECT = 1.24
export MACRO_PLACE_HALO = 20
export SRAM_STACK = u_hist0 u_coef u_hist1
export SRAM_ORIENTATION = R90
export SRAM_READ_BAND = 140
export SRAM_GRID_HALO = 4
export SRAM_STRAP_WIDTH = 3.00
export SRAM_STRAP_PITCH = 20.00
export SRAM_STRAP_OFFSET = 2.00
export IO_NORTH_PINS = core_clk core_rst_n ahb_*
export IO_WEST_PINS = adc_*
export IO_EAST_PINS = m_axis_*
export IO_SOUTH_PINS = scan_en test_mode scan_in* scan_out*
export IO_SOUTH_EAST_PINS = scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# the abstract whose pins the floorplan keeps
export PIN_ABSTRACT = flow/abstracts/release_1_0_1/acq_top.lef
export CLOCK_PORT = core_clk
# every clock whose tree takes the trunk rule
export CLOCK_PORTS = core_clk adc_clk ahb_clk
export CLOCK_PIN_LAYER = Metal4
export CLOCK_PIN_EDGE = north
export CLOCK_PIN_OFFSET = 435.84
export CLOCK_PIN_SIZE = 0.40 1.00
# clock pins on the west and east edges
export CLOCK_PIN_LAYER_ACROSS = Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SUPPLY_PIN_LAYER = TopMetal2
export STRIP_STRAP_PITCH = 37.80
export CORE_STRAP_WIDTH = 1.20
export CORE_STRAP_PITCH = 37.80

# scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_CORE_CHAINS = 8
export SCAN_STRIP = 30
export SCAN_DOMAIN_CHAINS = adc_clk:8 ahb_clk:9
export SYNC_FIRST_STAGE = (^|\.)(u_rst[a-z_]*|u_[a-z_]*_sync)\.stage1(\\?\[|\$$)

# placement
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
export PLACE_DENSITY = 0.50
export REGISTER_FILE_CELLS = ^u_regs\.
export REGISTER_FILE_BOX = 240 480
export EAST_STRIP_CELLS = ^u_merge\.
export WEST_STRIP_CELLS = ^(u_chan|u_adc|u_ahb|u_regs|u_rst[a-z_]*)\.
export IO_EAST_STRIP_PINS = ^(m_axis_.*|scan_out\[[0-7]\])$$
export STRIP_FANOUT_LIMIT = 24
export READ_REGISTER_DEPTH = 37.80
export READ_BAND_PIECES = 6
export READ_BAND_OVERLAP = 30
export CORRIDOR_REPEATER = sg13g2_buf_8
export CORRIDOR_SEGMENT = 450
export CORRIDOR_SKIP = core_clk adc_clk ahb_clk

# spare cells
export SPARE_PREFIX = spare_top_
# greatest distance in um from a cell to a logic cluster, from the reach of a nand2_1 between a
# flop and its load, and the part of it that the insertion leaves for cells added later
export SPARE_DISTANCE = 400
export SPARE_MARGIN = 100
export SPARE_WIRE_FANOUT = 8
# diamonds that reach exactly SPARE_DISTANCE less SPARE_MARGIN
export SPARE_PITCH = 300
export SPARE_TILE_CELLS = 10
export SPARE_REGIONS = west ^(u_chan|u_regs|u_adc|u_ahb)\. east ^u_merge\.
export SPARE_FENCES = register_file
export SPARE_LOGIC_MIX = flop:sg13g2_sdfrbpq_1:2 nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 mux:sg13g2_mux2_1:1 xor:sg13g2_xor2_1:1 inv:sg13g2_inv_1:2 buf:sg13g2_buf_8:1 tie_lo:sg13g2_tielo:4 tie_hi:sg13g2_tiehi:1
# clusters over the channelizer's datapath take fewer cells, since the measures remove cells and
# the share must stay within 2%
export SPARE_DATAPATH_MIX = flop:sg13g2_sdfrbpq_1:2 nand:sg13g2_nand2_1:1 nor:sg13g2_nor2_1:1 a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 mux:sg13g2_mux2_1:1 xor:sg13g2_xor2_1:1 inv:sg13g2_inv_1:1 buf:sg13g2_buf_8:1 tie_lo:sg13g2_tielo:3 tie_hi:sg13g2_tiehi:1
export SPARE_CONTROL_CELLS = ^(u_regs|u_ahb|u_adc|u_merge)\.
export SPARE_CONTROL_REACH = 300
# a cluster 308 um from the register file at insertion stood 251 um from it once legalized
export SPARE_CONTROL_MARGIN = 50
export SPARE_CORRIDOR_MIX = buf:sg13g2_buf_8:2 inv:sg13g2_inv_2:2 nand:sg13g2_nand2_1:1 nor:sg13g2_nor2_1:1 tie_lo:sg13g2_tielo:1
export SPARE_CORRIDOR_LANE = 3
export SPARE_TIE_FANOUT = 8

# clock tree
export CTS_CLUSTER_SIZE = 8
export CLOCK_REPEATER = sg13g2_buf_16
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_REPEATER_SEGMENT = 300
export CLOCK_CORRIDOR_LANE = 7
export CTS_MAX_SKEW = 0.15
export CLOCK_TREE_PINS = sg13g2_buf_*:A sg13g2_inv_*:A sg13g2_slgcp_1:CLK sg13g2_antennanp:A
export CLOCK_TRUNK_LOADS = sg13g2_buf_*:A sg13g2_inv_*:A sg13g2_antennanp:A $(BLOCK_NAME):$(CLOCK_PORT)
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
# core_clk repair after the tree keeps this much setup slack in hand and sizes no cell down: in
# release 1.2 the repair's down-sizing took the stage16 twiddle multiplier from +0.63 to +0.125 ns
export SETUP_SLACK_MARGIN = 0.30
export SETUP_REPAIR_FLAGS = -skip_size_down
# registers whose worst setup end each repair stage reports
export WATCH_UNIT = u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.*
export HOLD_SLACK_MARGIN = 0.10
export PORT_BUFFER = sg13g2_buf_4

# routing
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.25 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
export CHANNEL_LAYER_ADJUSTMENTS = Metal3 0.85 Metal5 0.85
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# decap
# each cell's capacitance in fF between the rails at 1.08 V and 125 C (make decap-capacitance)
export DECAP_CELLS = sg13g2_decap_8 33.8 sg13g2_decap_4 17.1
export DECAP_SHARE = 0.5
export DECAP_CLEARANCE = 4

# eco on the routed design
export BUFFER_CELLS = sg13g2_buf_*
export INVERTER_CELLS = sg13g2_inv_*
export TIE_HIGH = sg13g2_tiehi
export TIE_LOW = sg13g2_tielo
export ECO_SLEW_MARGIN = 10
# drivers of routed wires longer than this keep their cell through the ECO's hold repair
export ECO_HOLD_KEEP_LENGTH = 200

# finish
export FINISH_SOURCE = eco
export CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export IR_CORNER = slow_1p08V_125C_aged
export IR_SUPPLY_VOLTS = 1.08
export TRUNK_LAYERS = Metal4 Metal5
export TRUNK_WIDTH = 0.40
export BLOCK_GDS = $(BLOCK_DIR)/acq_group.gds

# equivalence
export EQUIV_CLOCKS = core_clk, adc_clk, ahb_clk
export EQUIV_RESET = core_rst_n: 0, adc_rst_n: 0, ahb_rst_n: 0
export EQUIV_BUDGET = 1800

# floorplan rules
export MACRO_PLACEMENT = u_chan.u_hist0:west:R90:east u_chan.u_coef:west:R90:east u_chan.u_hist1:west:R90:east
export PARTITION_COLUMN = u_group0 u_group1 u_group2 u_group3
export PARTITION_CHANNEL_MAX = 30.00
