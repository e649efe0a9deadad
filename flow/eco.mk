# release 1.2.1, a change in the metal and via layers of the routed top of release 1.2. the
# Makefile includes this file, and the change's own make reads it again after flow/level.mk and
# flow/checks.mk.
ifndef RESULTS_DIR

ECO_DIR ?= build/eco
ECO_MAKE = $(MAKE) --no-print-directory -f flow/level.mk -f flow/checks.mk -f flow/eco.mk LEVEL=acq_top \
  RESULTS_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DIR)/acq_top_eco.json FINISH_SOURCE=eco_route

.PHONY: eco eco-tree eco-synth eco-route eco-finish eco-checks eco-parasitics eco-flat-timing \
        eco-boundary-budgets eco-clock-slew eco-trunk eco-check-outline eco-check-final eco-gds-cells \
        eco-scan-sim eco-xcheck eco-xcheck-netlist eco-check-spares eco-layers eco-units

# the patched copy of the tree and its design description come first, because the stages below
# read their file list from it
eco-tree:
	$(ECO_MAKE) eco-design

# the patched RTL synthesized, which sign-off's equivalence check compares the changed layout with
eco-synth: eco-tree
	$(ECO_MAKE) synth

eco-route: eco-tree
	$(ECO_MAKE) $(ECO_DIR)/eco_route.odb

eco-finish: eco-route
	$(ECO_MAKE) $(ECO_DIR)/final.gds

eco: eco-synth eco-finish

# the project's checks on the changed layout, as on the top's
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
	$(ECO_MAKE) eco-check-final-table

eco-check-spares: eco-finish
	$(ECO_MAKE) eco-check-spares-table

eco-gds-cells: eco-finish
	$(ECO_MAKE) gds-cells

eco-scan-sim: eco-finish
	$(ECO_MAKE) eco-sims-scan

eco-xcheck: eco-tree
	$(ECO_MAKE) eco-sims-xcheck

eco-xcheck-netlist: eco-finish
	$(ECO_MAKE) eco-sims-xcheck-netlist

# slew, fanout, setup and hold of every changed net, before and after
.PHONY: eco-nets
eco-nets: eco-finish
	$(ECO_MAKE) eco-net-report

# picture of the change around the register file: used spares in cyan, the other spares in
# magenta, the changed nets' wires by layer
.PHONY: eco-picture
eco-picture: eco-finish
	$(ECO_MAKE) eco-picture-file

# the GDS of release 1.2's top against the change's, layer by layer: the revision's mask set
eco-layers: eco-finish
	$(ECO_MAKE) eco-layer-list

# the register file's unit testbench of the patched copy, with the cycle rule of COUNT_OFF
eco-units: eco-tree
	bash $(ECO_DIR)/tree/tests/unit/top_run.sh $(CURDIR)/$(ECO_DIR)/unit

# the changed top's abstract against release 1.0.1's, which chip integration holds
.PHONY: eco-abstract-compare
eco-abstract-compare: eco-views
	mkdir -p $(ECO_DIR)/views/logs
	python3 scripts/compare_abstracts.py flow/abstracts/release_1_0_1/acq_top.lef $(ECO_DIR)/views/acq_top.lef \
	  > $(ECO_DIR)/views/logs/abstract_compare.log 2>&1; status=$$?; tail -n 1 $(ECO_DIR)/views/logs/abstract_compare.log; exit $$status

# hand-off views of release 1.2.1's top, in $(ECO_DIR)/views, as release 1.2's are made
.PHONY: eco-views
eco-views: eco-finish
	$(MAKE) --no-print-directory -f flow/level.mk -f flow/views.mk LEVEL=acq_top RESULTS_DIR=$(ECO_DIR) \
	  DESIGN_JSON=$(ECO_DIR)/acq_top_eco.json FINISH_SOURCE=eco_route VIEWS_DIR=$(ECO_DIR)/views \
	  VIEW_SIGNOFF=signoff/acq_top_eco.toml VIEW_SIGNOFF_FLAGS="-D eco=$(ECO_DIR)" level-views

ECO_CHECKS = eco-flat-timing eco-boundary-budgets eco-clock-slew eco-trunk eco-check-outline eco-check-final \
  eco-check-spares eco-gds-cells eco-scan-sim eco-xcheck eco-xcheck-netlist eco-layers eco-units eco-nets \
  eco-abstract-compare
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
ECO_PATCHES = eco/rtl.patch $(wildcard eco/spec.patch) $(wildcard eco/bench.patch)
ECO_START = build/acq_top
ECO_TABLE = eco/count_off.tsv
# layers that the change must leave alone, as the frozen table of its sign-off holds them
ECO_HELD_LAYERS = TopVia1.drawing TopMetal1.drawing TopVia2.drawing TopMetal2.drawing
# the change routes below Metal5 (plan, A metal-only change)
export ECO_TOP_LAYER ?= Metal4
# other nets whose wires pass this close to a changed pin are routed again with the change
export ECO_PIN_CLEARANCE ?= 0.5
# a net that only gains pins keeps its wires, and the router joins the new pins to them
export ECO_KEEP_WIRES ?= 1

.PHONY: eco-design eco-spef eco-sims-scan eco-sims-xcheck eco-sims-xcheck-netlist eco-check-final-table \
        eco-check-spares-table eco-layer-list eco-net-report
eco-design: $(RESULTS_DIR)/acq_top_eco.json

# the tree as committed, with the RTL, specification and bench patches applied
$(ECO_TREE)/.patched: $(ECO_PATCHES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

$(RESULTS_DIR)/acq_top_eco.json: $(ECO_TREE)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE)/designs/acq_top.json $(ECO_TREE) $@

# the change on a copy of release 1.2's routed top: pins move between nets, and only those nets
# are routed again
$(RESULTS_DIR)/eco_scratch.def: $(ECO_START)/final.odb $(ECO_TABLE) eco/count_off.tcl $(LEVEL_SETUP)
	mkdir -p $(RESULTS_DIR)/logs $(RESULTS_DIR)/reports
	$(call run,ECO_START=$(ECO_START)/final.odb ECO_TABLE=$(ECO_TABLE) $(ROUTER) eco/count_off.tcl,eco_route)
	grep '^eco:' $(RESULTS_DIR)/logs/eco_route.log

# release 1.2's DEF with the changed nets' routes spliced in, read back as the change's database
$(RESULTS_DIR)/eco_route.odb: $(RESULTS_DIR)/eco_scratch.def $(ECO_START)/final.def scripts/eco_splice.py eco/load_layout.tcl
	python3 scripts/eco_splice.py $(ECO_START)/final.def $< $(RESULTS_DIR)/reports/eco_nets.txt $(RESULTS_DIR)/eco_route.def
	$(call run,$(ROUTER) eco/load_layout.tcl,eco_load)

# parasitics of every corner as sign-off extracts them, for flat timing and the budgets
ECO_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/spef/$(DESIGN_NAME)_$(corner).spef)
flat_spef = $(RESULTS_DIR)/spef/$(DESIGN_NAME)_$(call run_corner,$(1)).spef
eco-spef: $(ECO_SPEFS)
$(ECO_SPEFS) &: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/acq_top_eco.json signoff/acq_top_eco.toml
	$(call run,signoff run signoff/acq_top_eco.toml -D eco=$(RESULTS_DIR) --only parasitics -j $(PNR_THREADS) --out $(RESULTS_DIR)/signoff,parasitics)
	mkdir -p $(RESULTS_DIR)/spef
	for corner in $(VIEW_CORNERS); do cp $(RESULTS_DIR)/signoff/parasitics/$$corner.spef $(RESULTS_DIR)/spef/$(DESIGN_NAME)_$$corner.spef || exit 1; done

# the floorplan and scan rules, and the spare check, with the table's spares counted as logic
eco-check-final-table: $(RESULTS_DIR)/final.def
	$(call run,CHECK_DEF=$(RESULTS_DIR)/final.def CHECK_STAGE=final READ_FLOP_REACH=$(READ_FLOP_REACH) SPARE_PREFIX=$(SPARE_PREFIX) SPARES_USED=$(ECO_TABLE) $(ROUTER) scripts/check_floorplan.tcl,check_final)
	grep -E "^(utilization|scan chains|check_floorplan)" $(RESULTS_DIR)/logs/check_final.log

eco-check-spares-table: $(RESULTS_DIR)/final.def
	$(call run,CHECK_DEF=$(RESULTS_DIR)/final.def CHECK_STAGE=final SPARE_PREFIX=$(SPARE_PREFIX) SPARE_DISTANCE=$(SPARE_DISTANCE) SPARES_USED=$(ECO_TABLE) $(ROUTER) scripts/check_spares.tcl,check_spares_final)
	grep -E '^(spares|check_spares)' $(RESULTS_DIR)/logs/check_spares_final.log

# the changed nets before and after, each layout with its own extraction
ECO_NET_REPORT = REPAIR_CORNERS="$(REPAIR_CORNERS)" REPORT_NETS=$(RESULTS_DIR)/reports/eco_nets.txt $(ROUTER) eco/net_report.tcl
eco-net-report: $(RESULTS_DIR)/final.odb
	$(call run,REPORT_LAYOUT=$(ECO_START)/final REPORT_OUT=$(RESULTS_DIR)/reports/eco_nets_before.tsv $(ECO_NET_REPORT),net_report_before)
	$(call run,REPORT_LAYOUT=$(RESULTS_DIR)/final REPORT_OUT=$(RESULTS_DIR)/reports/eco_nets_after.tsv $(ECO_NET_REPORT),net_report_after)
	python3 scripts/eco_net_table.py $(RESULTS_DIR)/reports/eco_nets_before.tsv $(RESULTS_DIR)/reports/eco_nets_after.tsv > $(RESULTS_DIR)/reports/eco_nets.tsv
	cat $(RESULTS_DIR)/reports/eco_nets.tsv

ECO_PICTURE = doc/images/acq_top_eco.png
ECO_PICTURE_WINDOW = 540 1760 960 2340
.PHONY: eco-picture-file
eco-picture-file: $(RESULTS_DIR)/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(RESULTS_DIR)/final.def $(ECO_TABLE) $(RESULTS_DIR)/reports/eco_nets.txt $(ECO_PICTURE) \
	  $(ECO_PICTURE_WINDOW) 600 $(SC_LEF) $(ADDITIONAL_LEFS)
	ls -l $(ECO_PICTURE)

eco-layer-list: $(RESULTS_DIR)/final.gds
	$(call run,$(PYTHON_EXE) scripts/gds_layers.py $(ECO_START)/final.gds $(RESULTS_DIR)/final.gds --out $(RESULTS_DIR)/reports/mask_layers.tsv \
	  --held $(ECO_HELD_LAYERS),layers)
	cat $(RESULTS_DIR)/reports/mask_layers.tsv
	grep '^gds_layers' $(RESULTS_DIR)/logs/layers.log

# the simulations read the patched RTL and the final netlists of both levels
ECO_SIMS = $(MAKE) --no-print-directory -f tests/sims.mk SIM_DIR=$(RESULTS_DIR)/sims LEVEL=acq_top \
  NETLIST_acq_group=build/acq_group/final.v NETLIST_acq_top=$(RESULTS_DIR)/final.v design_files="$(RTL_FILES)" \
  SPARES_USED=$(ECO_TABLE)

eco-sims-scan: $(RESULTS_DIR)/final.v
	$(ECO_SIMS) scan-sim-acq_top

eco-sims-xcheck:
	$(ECO_SIMS) xcheck-acq_top

eco-sims-xcheck-netlist: $(RESULTS_DIR)/final.v
	$(ECO_SIMS) xcheck-netlist-acq_top

endif
