LEVEL ?= acq_group
RESULTS_DIR = build/$(LEVEL)
include flow/$(LEVEL)/config.mk
include tools/tools.mk

# kit, with the flow platform's LEF views, which sign-off reads too
PDK_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
macro_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(PDK_REF)/sg13g2_sram/lef/$(1).lef)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(call macro_lef,$(macro))) $(BLOCK_LEFS)
macro_gds = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1).gds) $(PDK_REF)/sg13g2_sram/gds/$(1).gds)
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(call macro_gds,$(macro))) $(BLOCK_GDS)
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
PYTHON_EXE ?= python3

# every stage runs at the graded slow corner, which the grade script writes.
GRADE_DIR = build/grade
SLOW_CORNER = slow_1p08V_125C_aged
GRADED_LIBS = $(GRADE_DIR)/sg13g2_stdcell_$(SLOW_CORNER).lib $(foreach macro,$(SRAM_MACROS),$(GRADE_DIR)/$(macro)_$(SLOW_CORNER).lib)
export LIB_FILES ?= $(GRADED_LIBS) $(BLOCK_LIBS)

# views of the other corners, as sign-off takes them
KIT_SRAM_LIB = $(PDK_REF)/sg13g2_sram/lib/$(1)_$(2).lib
export CORNER_LIBS_slow_1p08V_125C_aged = $(GRADED_LIBS)
export CORNER_LIBS_fast_1p32V_m40C_aged = $(GRADE_DIR)/sg13g2_stdcell_fast_1p32V_m40C_aged.lib $(foreach macro,$(SRAM_MACROS),$(GRADE_DIR)/$(macro)_fast_1p32V_m40C_aged.lib)
export CORNER_LIBS_fast_1p32V_m40C = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(SRAM_MACROS),$(call KIT_SRAM_LIB,$(macro),fast_1p32V_m55C))
export CORNER_LIBS_typ_1p20V_25C = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(SRAM_MACROS),$(call KIT_SRAM_LIB,$(macro),typ_1p20V_25C))
VIEW_CORNERS = slow_1p08V_125C_aged fast_1p32V_m40C fast_1p32V_m40C_aged typ_1p20V_25C
REPAIR_CORNERS = slow_1p08V_125C_aged fast_1p32V_m40C fast_1p32V_m40C_aged

DESIGN_JSON = designs/$(LEVEL).json
# a design description that a stage writes may not exist yet when make starts
export RTL_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE ?= constraints/$(LEVEL)/flow.sdc
export RESULTS_DIR
export SYNTH_THREADS

FLOW_LIB = $(wildcard flow/lib/*.tcl)
# the flow's SDC sources the level's other constraint files
LEVEL_CONSTRAINTS = $(SDC_FILE) $(wildcard constraints/$(LEVEL)/*) constraints/common/derate.tcl
LEVEL_SETUP = flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl $(LEVEL_SOURCES) $(FLOW_LIB) $(LEVEL_CONSTRAINTS)

# the repair stages of a level with partitions see their pin budgets
REPAIR_BUDGETS = $(if $(BLOCK_NAME),PARTITION_BUDGETS=1)

run = $(1) > $(RESULTS_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(RESULTS_DIR)/logs/$(2).log; exit 1; }

.PHONY: synth floorplan place cts route finish abstract
synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
place: $(RESULTS_DIR)/place.odb
cts: $(RESULTS_DIR)/cts.odb
route: $(RESULTS_DIR)/route.odb
finish: $(RESULTS_DIR)/final.gds
abstract: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib)

$(GRADED_LIBS) &:
	python3 grade/make_grade.py --out $(GRADE_DIR)

$(RESULTS_DIR)/synth.v: $(RTL_FILES) $(LEVEL_CONSTRAINTS) $(LIB_FILES) $(wildcard $(DESIGN_JSON)) flow/$(LEVEL)/config.mk tools/synth.tcl
	mkdir -p $(RESULTS_DIR)/reports $(RESULTS_DIR)/logs
	rm -rf $(RESULTS_DIR)/synth_stages
	$(call run,$(SYNTHESIS),synth)

$(RESULTS_DIR)/floorplan.odb: $(RESULTS_DIR)/synth.v $(LEVEL_SETUP) flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl
	$(call run,$(ROUTER) flow/$(LEVEL)/floorplan.tcl,floorplan)

$(RESULTS_DIR)/place.odb: $(RESULTS_DIR)/floorplan.odb $(LEVEL_SETUP) flow/$(LEVEL)/place.tcl
	$(call run,$(REPAIR_BUDGETS) $(ROUTER) flow/$(LEVEL)/place.tcl,place)

$(RESULTS_DIR)/cts.odb: $(RESULTS_DIR)/place.odb $(LEVEL_SETUP) flow/$(LEVEL)/clock.tcl
	$(call run,REPAIR_CORNERS="$(REPAIR_CORNERS)" $(REPAIR_BUDGETS) $(ROUTER) flow/$(LEVEL)/clock.tcl,cts)

$(RESULTS_DIR)/route.odb: $(RESULTS_DIR)/cts.odb $(LEVEL_SETUP) flow/$(LEVEL)/route.tcl
	$(call run,REPAIR_CORNERS="$(REPAIR_CORNERS)" $(REPAIR_BUDGETS) $(ROUTER) flow/$(LEVEL)/route.tcl,route)

$(RESULTS_DIR)/eco.odb: $(RESULTS_DIR)/route.odb $(LEVEL_SETUP) flow/$(LEVEL)/eco.tcl
	$(call run,REPAIR_CORNERS="$(REPAIR_CORNERS)" $(REPAIR_BUDGETS) $(ROUTER) flow/$(LEVEL)/eco.tcl,eco)

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.spef &: $(RESULTS_DIR)/$(FINISH_SOURCE).odb $(LEVEL_SETUP) flow/$(LEVEL)/finish.tcl
	$(call run,REPAIR_CORNERS="$(REPAIR_CORNERS)" FINISH_SOURCE=$(FINISH_SOURCE) $(ROUTER) flow/$(LEVEL)/finish.tcl,finish)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def scripts/merge_gds.py
	$(call run,$(PYTHON_EXE) scripts/merge_gds.py $(DESIGN_NAME) $(RESULTS_DIR)/final.def $@ $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/sg13g2.lyt $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) -- $(CELL_GDS),gds)

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(LEVEL_SETUP) flow/$(LEVEL)/abstract.tcl
	$(call run,ABSTRACT_VIEW=lef $(ROUTER) flow/$(LEVEL)/abstract.tcl,abstract)

$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(LEVEL_SETUP) flow/$(LEVEL)/abstract.tcl
	$(call run,ABSTRACT_VIEW=liberty SIGNOFF_CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" SDC_FILE=$(VIEWS_SDC) $(ROUTER) flow/$(LEVEL)/abstract.tcl,abstract_$*)

# every cell of the GDS defined once, with its source's shapes
.PHONY: gds-cells
gds-cells: $(RESULTS_DIR)/final.gds scripts/gds_cells.py
	$(call run,$(PYTHON_EXE) scripts/gds_cells.py $< $(CELL_GDS),gds_cells)
	tail -n 1 $(RESULTS_DIR)/logs/gds_cells.log

.PHONY: equiv check-floorplan trunk picture
equiv: $(RESULTS_DIR)/place.odb
	$(call run,$(EQUIVALENCE) $(RESULTS_DIR)/placed.v,equiv)
	tail -n 3 $(RESULTS_DIR)/logs/equiv.log

# an SRAM output drives at most 64 fF, so its capture flop stands within 300 um of the pin
READ_FLOP_REACH = 300
CHECK_DEF ?= $(RESULTS_DIR)/placed.def
check-floorplan: $(RESULTS_DIR)/place.odb
	$(call run,CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=placed READ_FLOP_REACH=$(READ_FLOP_REACH) SPARE_PREFIX=$(SPARE_PREFIX) $(ROUTER) scripts/check_floorplan.tcl,check_floorplan)
	grep -E "^(utilization|scan chains|check_floorplan)" $(RESULTS_DIR)/logs/check_floorplan.log

.PHONY: check-final
check-final: $(RESULTS_DIR)/final.def
	$(call run,CHECK_DEF=$(RESULTS_DIR)/final.def CHECK_STAGE=final READ_FLOP_REACH=$(READ_FLOP_REACH) SPARE_PREFIX=$(SPARE_PREFIX) $(ROUTER) scripts/check_floorplan.tcl,check_final)
	grep -E "^(utilization|scan chains|check_floorplan)" $(RESULTS_DIR)/logs/check_final.log

# spare cells on the placed and the final layout, or on the DEF that SPARES_DEF names
SPARES_DEF ?= $(RESULTS_DIR)/placed.def
SPARES_FINAL_DEF ?= $(RESULTS_DIR)/final.def
check_spares = $(call run,CHECK_DEF=$(1) CHECK_STAGE=$(2) SPARE_PREFIX=$(SPARE_PREFIX) SPARE_DISTANCE=$(SPARE_DISTANCE) $(ROUTER) scripts/check_spares.tcl,$(3))
.PHONY: check-spares check-spares-final
check-spares: $(RESULTS_DIR)/place.odb
	mkdir -p $(RESULTS_DIR)/logs
	$(call check_spares,$(SPARES_DEF),placed,check_spares)
	grep -E '^(spares|check_spares)' $(RESULTS_DIR)/logs/check_spares.log

check-spares-final: $(RESULTS_DIR)/final.def
	mkdir -p $(RESULTS_DIR)/logs
	$(call check_spares,$(SPARES_FINAL_DEF),final,check_spares_final)
	grep -E '^(spares|check_spares)' $(RESULTS_DIR)/logs/check_spares_final.log

# a copy of a routed layout with a wire across one spare output's window, for the spare check's test
.PHONY: spares-case
spares-case:
	mkdir -p $(RESULTS_DIR)/logs
	CHECK_DEF=$(SPARES_CASE_SOURCE) SPARES_CASE_DEF=$(SPARES_CASE_DEF) $(ROUTER) tests/spares/cross_window.tcl

# clock trunk wire by layer and width, on the final layout unless TRUNK_DEF names another
TRUNK_DEF ?= $(RESULTS_DIR)/final.def
trunk: $(TRUNK_DEF)
	$(call run,TRUNK_DEF=$(TRUNK_DEF) TRUNK_LAYERS="$(TRUNK_LAYERS)" TRUNK_WIDTH=$(TRUNK_WIDTH) $(ROUTER) scripts/trunk_report.tcl,trunk)
	sed -n '/^clock trunk/,$$p' $(RESULTS_DIR)/logs/trunk.log

PICTURE = doc/images/$(DESIGN_NAME).png
PICTURE_WIDTH = 480
picture: $(RESULTS_DIR)/final.def scripts/layout_picture.py
	mkdir -p $(dir $(PICTURE))
	$(call run,$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS_DIR)/final.def $(PICTURE) $(PICTURE_WIDTH) $(SC_LEF) $(ADDITIONAL_LEFS),picture)
	ls -l $(PICTURE)
