# read after flow/level.mk. the project's own checks on the final layout, in one session for each mode and corner
SIGNOFF_MODES = func shift
CHECK_RUNS = $(foreach mode,$(SIGNOFF_MODES),$(addprefix $(mode).,$(VIEW_CORNERS)))
run_mode = $(word 1,$(subst ., ,$(1)))
run_corner = $(word 2,$(subst ., ,$(1)))

# the specification's limit on clock-path slew, read at every pin of the clock networks with the
# sign-off command's parasitics of each corner, which the hand-off views keep
CLOCK_SLEW_LIMIT = 0.4
SLEW_LAYOUT ?= $(RESULTS_DIR)/final.odb
SLEW_SPEF ?=
slew_spef = $(or $(SLEW_SPEF),build/views/$(LEVEL)/spef/$(DESIGN_NAME)_$(call run_corner,$(1)).spef)
.PHONY: clock-slew
clock-slew: $(addprefix clock-slew.,$(CHECK_RUNS))
$(addprefix clock-slew.,$(CHECK_RUNS)): clock-slew.%: $(SLEW_LAYOUT) scripts/clock_slew.tcl
	mkdir -p $(RESULTS_DIR)/logs $(RESULTS_DIR)/reports
	$(call run,SLEW_LAYOUT=$(SLEW_LAYOUT) SLEW_SPEF=$(call slew_spef,$*) SLEW_MODE=$(call run_mode,$*) SLEW_SDC=constraints/$(LEVEL)/$(call run_mode,$*).sdc \
	  SIGNOFF_CORNER=$(call run_corner,$*) LIB_FILES="$(CORNER_LIBS_$(call run_corner,$*)) $(if $(BLOCK_NAME),$(BLOCK_DIR)/$(BLOCK_NAME)_$(call run_corner,$*).lib)" \
	  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) SLEW_REPORT=$(RESULTS_DIR)/reports/clock_slew_$*.rpt $(ROUTER) scripts/clock_slew.tcl,clock_slew_$*)
	grep '^clock slew' $(RESULTS_DIR)/logs/clock_slew_$*.log

# flat timing of a top, with the partition's netlist and parasitics from its hand-off views in
# each of its instances, and the sign-off command's parasitics of each corner at both levels
BLOCK_SRAM_MACROS = $(if $(BLOCK_NAME),$(shell sed -n 's/^export SRAM_MACROS = //p' flow/$(BLOCK_NAME)/config.mk))
FLAT_NETLIST ?= $(RESULTS_DIR)/final.v
flat_spef = build/views/$(LEVEL)/spef/$(DESIGN_NAME)_$(call run_corner,$(1)).spef
FLAT_BLOCK_NETLIST ?= $(if $(BLOCK_DIR),$(BLOCK_DIR)/$(BLOCK_NAME).v)
flat_block_spef = $(if $(BLOCK_DIR),$(BLOCK_DIR)/spef/$(BLOCK_NAME)_$(call run_corner,$(1)).spef)
.PHONY: flat-timing
flat-timing: $(addprefix flat-timing.,$(CHECK_RUNS))
$(addprefix flat-timing.,$(CHECK_RUNS)): SRAM_MACROS := $(sort $(SRAM_MACROS) $(BLOCK_SRAM_MACROS))
$(addprefix flat-timing.,$(CHECK_RUNS)): flat-timing.%: $(FLAT_NETLIST) $(FLAT_BLOCK_NETLIST) scripts/flat_timing.tcl
	mkdir -p $(RESULTS_DIR)/logs $(RESULTS_DIR)/reports
	$(call run,FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(call flat_spef,$*) FLAT_BLOCK_NETLIST="$(FLAT_BLOCK_NETLIST)" FLAT_BLOCK_SPEF="$(call flat_block_spef,$*)" \
	  FLAT_MODE=$(call run_mode,$*) FLAT_SDC=constraints/$(LEVEL)/$(call run_mode,$*).sdc SIGNOFF_CORNER=$(call run_corner,$*) \
	  LIB_FILES="$(CORNER_LIBS_$(call run_corner,$*))" FLAT_REPORT=$(RESULTS_DIR)/reports/flat_timing_$*.rpt $(ROUTER) scripts/flat_timing.tcl,flat_timing_$*)
	grep -E '^(flat timing|unit worst end)' $(RESULTS_DIR)/logs/flat_timing_$*.log

# utilization of a partition, aspect ratio and partition channels of a top, on the final layout
OUTLINE_LAYOUT ?= $(RESULTS_DIR)/final.def
.PHONY: check-outline
check-outline: $(OUTLINE_LAYOUT) scripts/check_outline.tcl
	mkdir -p $(RESULTS_DIR)/logs
	$(call run,OUTLINE_LAYOUT=$(OUTLINE_LAYOUT) $(ROUTER) scripts/check_outline.tcl,check_outline)
	grep -E '^(utilization|aspect|channel|check_outline)' $(RESULTS_DIR)/logs/check_outline.log

# the time that the top takes outside each partition pin group, against the partition's budgets
BOUNDARY_CORNER = slow_1p08V_125C_aged
BOUNDARY_MARGIN = 0.50
BOUNDARY_BUDGETS ?= constraints/$(BLOCK_NAME)/budgets.tcl
.PHONY: boundary-budgets
boundary-budgets: SRAM_MACROS := $(sort $(SRAM_MACROS) $(BLOCK_SRAM_MACROS))
boundary-budgets: $(FLAT_NETLIST) $(FLAT_BLOCK_NETLIST) scripts/boundary_budgets.tcl $(BOUNDARY_BUDGETS)
	mkdir -p $(RESULTS_DIR)/logs
	$(call run,BOUNDARY_NETLIST=$(FLAT_NETLIST) BOUNDARY_SPEF=$(call flat_spef,func.$(BOUNDARY_CORNER)) \
	  BOUNDARY_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) BOUNDARY_BLOCK_SPEF=$(call flat_block_spef,func.$(BOUNDARY_CORNER)) \
	  BOUNDARY_SDC=constraints/$(LEVEL)/func.sdc BOUNDARY_BUDGETS=$(BOUNDARY_BUDGETS) BOUNDARY_MARGIN=$(BOUNDARY_MARGIN) \
	  LIB_FILES="$(CORNER_LIBS_$(BOUNDARY_CORNER))" $(ROUTER) scripts/boundary_budgets.tcl,boundary_budgets)
	sed -n '/^group /,$$p' $(RESULTS_DIR)/logs/boundary_budgets.log
