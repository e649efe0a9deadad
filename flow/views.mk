# hand-off views of both levels, each in build/views/LEVEL from the level's final database as it
# stands. the Makefile includes this file, and each level reads it again after flow/level.mk.
ifndef RESULTS_DIR

VIEWS_MAKE = --no-print-directory -f flow/level.mk -f flow/views.mk

.PHONY: views views-group views-top
views: views-group views-top

views-group:
	$(MAKE) $(VIEWS_MAKE) LEVEL=acq_group level-views

# the top's timing views take the partition's
views-top: views-group
	$(MAKE) $(VIEWS_MAKE) LEVEL=acq_top level-views

# the figures of the integration notes, as rows of their tables
.PHONY: integration-figures
integration-figures: views
	$(MAKE) $(VIEWS_MAKE) LEVEL=acq_group level-figures
	$(MAKE) $(VIEWS_MAKE) LEVEL=acq_top level-figures

# both abstracts against release 1.0.1's, which chip integration holds. the top is compared even
# when the partition fails.
.PHONY: abstracts-compare
abstracts-compare: views
	status=0; for level in acq_group acq_top; do $(MAKE) $(VIEWS_MAKE) LEVEL=$$level abstract-compare || status=1; done; exit $$status

else

VIEWS_DIR = build/views/$(LEVEL)
# the sign-off configuration whose extraction gives the views' parasitics
VIEW_SIGNOFF = signoff/$(LEVEL).toml
VIEW_SIGNOFF_FLAGS =
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_MODES = func shift

# the final database is named by its full path, so that make only compares its date with the
# views and never reruns the stages behind it. finish-group and finish-top build it.
FINAL = $(abspath $(RESULTS_DIR))

view_run = mkdir -p $(VIEWS_DIR)/logs && $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
block_view_lib = $(if $(BLOCK_NAME),build/views/$(BLOCK_NAME)/$(BLOCK_NAME)_$(1).lib)
corner_libs = $(CORNER_LIBS_$(1)) $(call block_view_lib,$(1))

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
CLOCK_PARTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/logs/clocks_$(corner).txt)
BLOCK_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(call block_view_lib,$(corner)))
VIEW_CONSTRAINTS = $(wildcard constraints/$(LEVEL)/*) constraints/common/derate.tcl

.PHONY: level-views
level-views: $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_logic.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
  $(VIEW)_trunk.rpt $(VIEW)_clocks.rpt
	@echo "views of $(DESIGN_NAME) in $(VIEWS_DIR)"

# the views that the top reads, and the clock insertion that its repair counts budgets from
.PHONY: block-views
block-views: $(VIEW).gds $(VIEW).lef $(VIEW_LIBS) $(VIEW)_clocks.rpt

# layout, which at the top already holds the partition's
$(VIEW).gds: $(FINAL)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# netlist as routed
$(VIEW).v: $(FINAL)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract, and the netlist without fill, decap, tap and antenna cells
$(VIEW).lef $(VIEW)_logic.v &: $(FINAL)/final.odb scripts/views.tcl
	$(call view_run,VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$< $(ROUTER) scripts/views.tcl,abstract)

# parasitics of every corner, as sign-off extracts them into its own output folder
$(VIEW_SPEFS) &: $(FINAL)/final.def $(VIEW_SIGNOFF)
	$(call view_run,signoff run $(VIEW_SIGNOFF) $(VIEW_SIGNOFF_FLAGS) --only parasitics -j $(PNR_THREADS) --out $(VIEWS_DIR)/signoff,parasitics)
	mkdir -p $(VIEWS_DIR)/spef
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_DIR)/signoff/parasitics/$$corner.spef $(VIEWS_DIR)/spef/$(DESIGN_NAME)_$$corner.spef || exit 1; done

# timing views, each corner in a session of its own, because with several corners loaded every
# view takes the slow corner's clock to output
$(VIEW)_%.lib: $(FINAL)/final.odb $(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef $(call block_view_lib,%) scripts/views.tcl $(VIEW_CONSTRAINTS)
	$(call view_run,VIEW=liberty VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$< VIEW_SPEF=$(word 2,$^) SIGNOFF_CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*)" $(ROUTER) scripts/views.tcl,liberty_$*)

# constraints of each mode, flat, at each corner, whose early derate and port reference register
# differ
$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc: $(FINAL)/final.odb $(VIEW_SPEFS) $(BLOCK_VIEW_LIBS) scripts/views.tcl $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/sdc
	$(call view_run,VIEW=constraints VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$< SIGNOFF_MODE=$(call view_mode,$*) \
	  SIGNOFF_CORNER=$(call view_corner,$*) VIEW_SPEF=$(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(call view_corner,$*).spef \
	  LIB_FILES="$(call corner_libs,$(call view_corner,$*))" $(ROUTER) scripts/views.tcl,sdc_$*)

# clock trunk wire by layer and width. a trunk that fails the check is reported as it stands,
# and the trunk check of make signoff fails on it.
$(VIEW)_trunk.rpt: $(FINAL)/final.def scripts/trunk_report.tcl
	mkdir -p $(VIEWS_DIR)/logs
	TRUNK_DEF=$< TRUNK_LAYERS="$(TRUNK_LAYERS)" TRUNK_WIDTH=$(TRUNK_WIDTH) $(ROUTER) scripts/trunk_report.tcl > $(VIEWS_DIR)/logs/trunk.log 2>&1; \
	  grep '^trunk_report: ' $(VIEWS_DIR)/logs/trunk.log || { tail -n 40 $(VIEWS_DIR)/logs/trunk.log; exit 1; }
	sed -n '/^clock trunk/,$$p' $(VIEWS_DIR)/logs/trunk.log > $@

# clock insertion at every corner
$(VIEWS_DIR)/logs/clocks_%.txt: $(FINAL)/final.odb $(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef $(call block_view_lib,%) scripts/clock_insertion.tcl $(VIEW_CONSTRAINTS)
	$(call view_run,VIEW_LAYOUT=$< VIEW_SPEF=$(word 2,$^) SIGNOFF_CORNER=$* CLOCK_REPORT=$@ \
	  LIB_FILES="$(call corner_libs,$*)" $(ROUTER) scripts/clock_insertion.tcl,clocks_$*)

$(VIEW)_clocks.rpt: $(CLOCK_PARTS)
	{ head -n 1 $<; for part in $^; do tail -n +2 $$part; done; } > $@

# layout figures from the final database, the clock insertion above, and the static IR drop of
# the last whole sign-off run
.PHONY: level-figures
level-figures:
	FIGURES_LAYOUT=$(FINAL)/final.odb $(ROUTER) scripts/integration_figures.tcl | grep -v '^read \|^generated-by'
	cat $(VIEW)_clocks.rpt
	python3 -c 'import json, sys; [print("static IR drop", item["name"], item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' build/signoff/$(LEVEL)/report.json

# the abstract as it stands against release 1.0.1's. die, pins, supply pins and obstructions must
# match, and the antenna figures are listed only.
ABSTRACT_REFERENCE = flow/abstracts/release_1_0_1/$(DESIGN_NAME).lef
.PHONY: abstract-compare
abstract-compare:
	mkdir -p $(VIEWS_DIR)/logs
	python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(VIEW).lef > $(VIEWS_DIR)/logs/abstract_compare.log 2>&1; \
	  status=$$?; tail -n 1 $(VIEWS_DIR)/logs/abstract_compare.log; exit $$status

endif
