# release 1.1 as an ECO on the routed top of release 1.0.1. the Makefile includes this file, and
# the ECO's own make reads it again after flow/level.mk and flow/checks.mk.
ifndef RESULTS_DIR

ECO_DIR ?= build/eco
ECO_MAKE = $(MAKE) --no-print-directory -f flow/level.mk -f flow/checks.mk -f flow/eco.mk LEVEL=acq_top \
  RESULTS_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DIR)/acq_top_eco.json FINISH_SOURCE=eco_route

.PHONY: eco eco-tree eco-synth eco-cones eco-edit eco-route eco-finish eco-checks \
        eco-parasitics eco-flat-timing eco-boundary-budgets eco-clock-slew eco-trunk eco-check-outline eco-check-final \
        eco-gds-cells eco-scan-sim eco-xcheck eco-xcheck-netlist

# the patched copy of the tree and its design description come first, because the stages below
# read their file list from it
eco-tree:
	$(ECO_MAKE) eco-design

eco-synth: eco-tree
	$(ECO_MAKE) synth

eco-cones: eco-synth
	$(ECO_MAKE) $(ECO_DIR)/eco_patch.tcl

eco-edit: eco-cones
	$(ECO_MAKE) $(ECO_DIR)/eco_edit.odb

eco-route: eco-edit
	$(ECO_MAKE) $(ECO_DIR)/eco_route.odb

eco-finish: eco-route
	$(ECO_MAKE) $(ECO_DIR)/final.gds

eco: eco-finish

# the project's checks on the ECO's layout, as on the top's
eco-parasitics: eco-finish
	$(ECO_MAKE) eco-spef

eco-flat-timing: eco-parasitics
	$(ECO_MAKE) flat-timing

eco-boundary-budgets: eco-parasitics
	$(ECO_MAKE) boundary-budgets

eco-clock-slew: eco-finish
	$(ECO_MAKE) clock-slew

eco-trunk: eco-finish
	$(ECO_MAKE) trunk

eco-check-outline: eco-finish
	$(ECO_MAKE) check-outline

eco-check-final: eco-finish
	$(ECO_MAKE) check-final

eco-gds-cells: eco-finish
	$(ECO_MAKE) gds-cells

eco-scan-sim: eco-finish
	$(ECO_MAKE) eco-sims-scan

eco-xcheck: eco-tree
	$(ECO_MAKE) eco-sims-xcheck

eco-xcheck-netlist: eco-finish
	$(ECO_MAKE) eco-sims-xcheck-netlist

# hand-off views of release 1.1's top, in $(ECO_DIR)/views, as release 1.0.1's are made
.PHONY: eco-views
eco-views: eco-finish
	$(MAKE) --no-print-directory -f flow/level.mk -f flow/views.mk LEVEL=acq_top RESULTS_DIR=$(ECO_DIR) \
	  DESIGN_JSON=$(ECO_DIR)/acq_top_eco.json FINISH_SOURCE=eco_route VIEWS_DIR=$(ECO_DIR)/views \
	  VIEW_SIGNOFF=signoff/acq_top_eco.toml VIEW_SIGNOFF_FLAGS="-D eco=$(ECO_DIR)" level-views

ECO_CHECKS = eco-flat-timing eco-boundary-budgets eco-clock-slew eco-trunk eco-check-outline eco-check-final eco-gds-cells \
  eco-scan-sim eco-xcheck eco-xcheck-netlist
eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "eco-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"

else

ECO_TREE = $(RESULTS_DIR)/tree
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_START = build/acq_top
# the patch gives the merger's old replay_ready register the name engine_ready
ECO_RENAMES = u_merge.replay_ready[=u_merge.engine_ready[
# a new flop joins a clock leaf whose sinks centre within this many um, else a new leaf buffer
export ECO_CLOCK_REACH = 60
# a new leaf buffer takes the master of the nearest leaf's buffer, except a weaker one than the
# tree's usual leaf buffer (sg13g2_buf_2, 830 of its 1,255 leaves)
export ECO_CLOCK_LEAF_WEAK = sg13g2_buf_1
export ECO_CLOCK_LEAF_MASTER = sg13g2_buf_2
# the paths from the partitions' replay ports through the new round robin read about 0.4 ns
# worse in flat timing on sign-off's extraction than on the flow's, so their repair keeps margin
export ECO_SETUP_MARGIN = 0.5
# distance in um that a new load counts for each buffer or inverter of a start repair tree
export ECO_STAGE_COST = 250

.PHONY: eco-design eco-spef eco-sims-scan eco-sims-xcheck eco-sims-xcheck-netlist
eco-design: $(RESULTS_DIR)/acq_top_eco.json

# the frozen tree as committed, with the RTL patch and then the bench patch applied
$(ECO_TREE)/.patched: $(ECO_PATCHES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

$(RESULTS_DIR)/acq_top_eco.json: $(ECO_TREE)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE)/designs/acq_top.json $(ECO_TREE) $@

# gates of the changed cones, from the frozen and the patched synthesis against the routed netlist
$(RESULTS_DIR)/eco_patch.tcl: $(RESULTS_DIR)/synth.v $(ECO_START)/synth.v $(ECO_START)/final.v scripts/eco_cones.py
	$(call run,python3 scripts/eco_cones.py --old $(ECO_START)/synth.v --new $(RESULTS_DIR)/synth.v --routed $(ECO_START)/final.v \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(firstword $(GRADED_LIBS)) --rename '$(ECO_RENAMES)' --out $@,cones)
	head -n 3 $(RESULTS_DIR)/logs/cones.log

# repair sees the partitions' outputs at their budgets (BUDGET_UNCERTAINTY is the setup uncertainty
# of the top's func constraints, from which the boundary budget check counts)
ECO_BLOCK_CLOCKS = build/views/$(BLOCK_NAME)/$(BLOCK_NAME)_clocks.rpt
ECO_RUN = REPAIR_CORNERS="$(REPAIR_CORNERS)" ECO_START=$(ECO_START)/final.odb ECO_PATCH=$(RESULTS_DIR)/eco_patch.tcl \
  BOUNDARY_BUDGETS=$(BOUNDARY_BUDGETS) BOUNDARY_MARGIN=$(BOUNDARY_MARGIN) BOUNDARY_CORNER=$(BOUNDARY_CORNER) \
  BLOCK_CLOCKS=$(ECO_BLOCK_CLOCKS) BUDGET_UNCERTAINTY=0.22 $(ROUTER) eco/functional_eco.tcl

$(RESULTS_DIR)/eco_edit.odb: $(ECO_START)/final.odb $(RESULTS_DIR)/eco_patch.tcl $(LEVEL_SETUP) eco/functional_eco.tcl flow/eco.mk
	$(call run,ECO_STAGE=edit $(ECO_RUN),eco_edit)
	grep '^eco:' $(RESULTS_DIR)/logs/eco_edit.log | grep -v ' on chain \| sinks, ' | tail -n 30

$(RESULTS_DIR)/eco_route.odb: $(RESULTS_DIR)/eco_edit.odb $(LEVEL_SETUP) eco/functional_eco.tcl flow/eco.mk $(BOUNDARY_BUDGETS) $(ECO_BLOCK_CLOCKS)
	$(call run,ECO_STAGE=route $(ECO_RUN),eco_route)
	grep '^eco:' $(RESULTS_DIR)/logs/eco_route.log | tail -n 30

# parasitics of every corner as sign-off extracts them, for flat timing and the budgets
ECO_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/spef/$(DESIGN_NAME)_$(corner).spef)
flat_spef = $(RESULTS_DIR)/spef/$(DESIGN_NAME)_$(call run_corner,$(1)).spef
eco-spef: $(ECO_SPEFS)
$(ECO_SPEFS) &: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/acq_top_eco.json signoff/acq_top_eco.toml
	$(call run,signoff run signoff/acq_top_eco.toml -D eco=$(RESULTS_DIR) --only parasitics -j $(PNR_THREADS) --out $(RESULTS_DIR)/signoff,parasitics)
	mkdir -p $(RESULTS_DIR)/spef
	for corner in $(VIEW_CORNERS); do cp $(RESULTS_DIR)/signoff/parasitics/$$corner.spef $(RESULTS_DIR)/spef/$(DESIGN_NAME)_$$corner.spef || exit 1; done

# the simulations read the patched RTL and the final netlists of both levels
ECO_SIMS = $(MAKE) --no-print-directory -f tests/sims.mk SIM_DIR=$(RESULTS_DIR)/sims LEVEL=acq_top \
  NETLIST_acq_group=build/acq_group/final.v NETLIST_acq_top=$(RESULTS_DIR)/final.v design_files="$(RTL_FILES)"

eco-sims-scan: $(RESULTS_DIR)/final.v
	$(ECO_SIMS) scan-sim-acq_top

eco-sims-xcheck:
	$(ECO_SIMS) xcheck-acq_top

eco-sims-xcheck-netlist: $(RESULTS_DIR)/final.v
	$(ECO_SIMS) xcheck-netlist-acq_top

endif
