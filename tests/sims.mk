include tools/tools.mk

SIM_DIR = build/sims
SIM_SEED ?= 1
XCHECK_SEEDS ?= 1 2 3

PDK_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS = $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_SRAM_MODELS = $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(KIT_SRAMS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v)
KIT_LIBERTY = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(KIT_SRAMS),$(PDK_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MODEL_DEFINES = FUNCTIONAL

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
write_list = printf '%s\n' $(2) > $(1)

# final netlists, the partition's linked into each u_groupN of the top
NETLIST_acq_group ?= build/acq_group/placed.v
NETLIST_acq_top ?= build/acq_top/placed.v
LINKED_acq_group = $(NETLIST_acq_group)
LINKED_acq_top = $(NETLIST_acq_group) $(NETLIST_acq_top)
BLOCKS_acq_top = acq_group=$(NETLIST_acq_group)

need_netlists = @for netlist in $(LINKED_$(1)); do \
	  test -f $$netlist || { echo "$(1): no netlist $$netlist"; exit 1; }; \
	done

.PHONY: scan-sim xcheck xcheck-netlist

# scan shift through every chain
SCAN_LEVELS = $(or $(LEVEL),acq_group acq_top)
SCAN_CHAINS_acq_group = 0:core_clk 1:core_clk 2:core_clk 3:core_clk 4:core_clk 5:core_clk 6:core_clk 7:core_clk
SCAN_CHAINS_acq_top = $(SCAN_CHAINS_acq_group) 8:adc_clk 9:ahb_clk

# spare flops, off the chains, by their module's instance prefix in the level's config.mk
spare_prefix = $(shell sed -n -E 's/^(export +)?SPARE_PREFIX *[:?]?= *//p' flow/$(1)/config.mk)
spare_options = $(foreach module,$(1) $(foreach block,$(BLOCKS_$(1)),$(firstword $(subst =, ,$(block)))),$(if $(call spare_prefix,$(module)),-spare $(module)=$(call spare_prefix,$(module))))

scan-sim: $(addprefix scan-sim-,$(SCAN_LEVELS))

scan-sim-%:
	$(call need_netlists,$*)
	mkdir -p $(SIM_DIR)/$*/scan
	yosys -q -p "read_liberty -lib $(KIT_LIBERTY); read_slang $(call design_files,$*) --top $* --keep-hierarchy; tee -q -o $(SIM_DIR)/$*/scan/hierarchy.txt ls" \
	  > $(SIM_DIR)/$*/scan/hierarchy.log 2>&1 || { tail -n 20 $(SIM_DIR)/$*/scan/hierarchy.log; exit 1; }
	tclsh tests/scan/trace_chains.tcl -netlist $(NETLIST_$*) $(foreach block,$(BLOCKS_$*),-block $(block)) $(call spare_options,$*) \
	  $(if $(SPARES_USED),-used $(SPARES_USED)) \
	  -hierarchy $(SIM_DIR)/$*/scan/hierarchy.txt -chains "$(SCAN_CHAINS_$*)" -out $(SIM_DIR)/$*/scan \
	  > $(SIM_DIR)/$*/scan/trace.log 2>&1; status=$$?; cat $(SIM_DIR)/$*/scan/trace.log; exit $$status
	$(call write_list,$(SIM_DIR)/$*/scan/files.f,$(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(LINKED_$*) \
	  tests/scan/scan_shift_check.sv tests/scan/$*_scan_tb.sv)
	$(call simulate_netlist,$(SIM_DIR)/$*/scan/files.f,$*_scan_tb,$(SIM_SEED),$(MODEL_DEFINES),$$(cat $(SIM_DIR)/$*/scan/scan.args)) \
	  > $(SIM_DIR)/$*/scan/sim.log 2>&1; status=$$?; \
	  if grep -q '^chain  flops' $(SIM_DIR)/$*/scan/sim.log; then sed -n '/^chain  flops/,$$p' $(SIM_DIR)/$*/scan/sim.log; \
	  else tail -n 20 $(SIM_DIR)/$*/scan/sim.log; fi; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SIM_DIR)/$*/scan/sim.log || { echo "scan-sim $*: FAIL ($(SIM_DIR)/$*/scan/sim.log)"; exit 1; }

# four-state runs with no control output unknown after reset, on the RTL and on the netlists
XCHECK_LEVELS = acq_group acq_top
# a file of the design can be swapped for a copy (RTL_OVERRIDE = rtl/x.v=build/sims/x.v)
xcheck_files = $(foreach file,$(call design_files,$(1)),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(RTL_OVERRIDE))),$(file)))

# $(call run_xcheck,LEVEL,FOLDER,SIMULATE)
define run_xcheck
	@failed=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(SIM_DIR)/$(1)/$(2)/seed$$seed.log; \
	  $(call $(3),$(SIM_DIR)/$(1)/$(2)/files.f,$(1)_xcheck,$$seed,$(MODEL_DEFINES)) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then \
	    echo "$(2) $(1) seed $$seed: $$(grep 'cycles checked' $$log)"; \
	  else \
	    grep -E '^ERROR|XCHECK' $$log | head -n 10; echo "$(2) $(1) seed $$seed: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

xcheck: $(addprefix xcheck-,$(XCHECK_LEVELS))

xcheck-%:
	mkdir -p $(SIM_DIR)/$*/xcheck
	$(call write_list,$(SIM_DIR)/$*/xcheck/files.f,$(KIT_SRAM_MODELS) tests/sim/sg13g2_slgcp_1.v \
	  $(call xcheck_files,$*) tests/xcheck/$*_xcheck.sv)
	$(call run_xcheck,$*,xcheck,simulate)

xcheck-netlist: $(addprefix xcheck-netlist-,$(XCHECK_LEVELS))

xcheck-netlist-%:
	$(call need_netlists,$*)
	mkdir -p $(SIM_DIR)/$*/xcheck_netlist
	$(call write_list,$(SIM_DIR)/$*/xcheck_netlist/files.f,$(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(LINKED_$*) \
	  tests/xcheck/$*_xcheck.sv)
	$(call run_xcheck,$*,xcheck_netlist,simulate_netlist)
