export DESIGN_NAME = acq_group
export SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# synthesis
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2

# floorplan
export PLACE_SITE = CoreSite
export CORE_WIDTH = 1735.20
export CORE_HEIGHT = 873.18
export CORE_MARGIN_X = 9.60
export CORE_MARGIN_Y = 7.56
export MACRO_PLACE_HALO = 10
export HISTORY_EAST_GAP = 150
export MACRO_PLACEMENT = u_list:north:R0:south u_hist_lo:south:MX:north u_hist_hi:south:MX:north
export IO_WEST_PINS = core_clk core_rst_n sample_* scan_en test_mode scan_in*
export IO_NORTH_PINS = config_*
export IO_EAST_PINS = report_* replay_* scan_out*
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# the abstract whose pins the floorplan keeps
export PIN_ABSTRACT = flow/abstracts/release_1_0_1/acq_group.lef
LEVEL_SOURCES = $(PIN_ABSTRACT)
export CLOCK_PORT = core_clk
export CLOCK_PORTS = core_clk
export CLOCK_PIN_LAYER = Metal5
export CLOCK_PIN_EDGE = west
export CLOCK_PIN_OFFSET = middle
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1
export SUPPLY_STRAP_PITCH = 37.80
export CORE_STRAP_WIDTH = 1.20
export CORE_STRAP_PITCH = 75.60
export FINAL_UTILIZATION = 48
export UTILIZATION_TOLERANCE = 2
export PLACE_GROWTH = 0.04

# scan
export SCAN_CHAINS = 8
export SCAN_STRIP = 30
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SYNC_FIRST_STAGE = (^|\.)(u_rst[a-z_]*|u_[a-z_]*_sync)\.stage1(\\?\[|\$$)

# placement
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
export PLACE_DENSITY = 0.55

# spare cells
export SPARE_PREFIX = spare_group_
# greatest distance in um from a cell to a logic cluster, from the reach of a nand2_1 between a
# flop and its load, and the part of it that the insertion leaves for cells added later
export SPARE_DISTANCE = 400
export SPARE_MARGIN = 100
export SPARE_WIRE_FANOUT = 8
# diamonds closer than the distance needs, which keeps the spares above 1% of the cells
export SPARE_PITCH = 225
export SPARE_TILE_CELLS = 10
export SPARE_REGIONS = logic ^u_(demod|lane[0-9]+|report|replay|history)\.
export SPARE_LOGIC_MIX = flop:sg13g2_sdfrbpq_1:2 nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 mux:sg13g2_mux2_1:1 xor:sg13g2_xor2_1:1 inv:sg13g2_inv_1:2 buf:sg13g2_buf_8:1 tie_lo:sg13g2_tielo:4 tie_hi:sg13g2_tiehi:1
export SPARE_TIE_FANOUT = 8

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CLOCK_TREE_PINS = sg13g2_buf_*:A sg13g2_inv_*:A sg13g2_slgcp_1:CLK sg13g2_antennanp:A
export CLOCK_TRUNK_LOADS = sg13g2_buf_*:A sg13g2_inv_*:A sg13g2_antennanp:A
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.10

# routing
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# decap
# each cell's capacitance in fF between the rails at 1.08 V and 125 C (make decap-capacitance)
export DECAP_CELLS = sg13g2_decap_8 33.8 sg13g2_decap_4 17.1
export DECAP_SHARE = 0.5
export DECAP_CLEARANCE = 4

# eco on the routed design
export PORT_BUFFER = sg13g2_buf_4
export BUFFER_CELLS = sg13g2_buf_*
export INVERTER_CELLS = sg13g2_inv_*
export TIE_HIGH = sg13g2_tiehi
export TIE_LOW = sg13g2_tielo
export CLOCK_SLEW_TARGET = 0.36
export ECO_SLEW_MARGIN = 10

# finish and views
export FINISH_SOURCE = eco
export CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export VIEWS_SDC = constraints/acq_group/views.sdc
export IR_CORNER = slow_1p08V_125C_aged
export IR_SUPPLY_VOLTS = 1.08
export TRUNK_LAYERS = Metal4 Metal5
export TRUNK_WIDTH = 0.40

# equivalence
export EQUIV_CLOCKS = core_clk
export EQUIV_RESET = core_rst_n: 0
export EQUIV_BUDGET = 1200

# views of the placed partition, for the landing checks' synthesis of the top
export ABSTRACT_SOURCE = place
