LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: grade-test synth-group floorplan-group place-group cts-group route-group finish-group trunk-group \
        picture-group check-final-group check-final-top synth-top floorplan-top place-top cts-top route-top finish-top \
        trunk-top picture-top gds-cells-group gds-cells-top \
        grade model test ci-flow ci-equiv equiv-group check-floorplan partition-views \
        check-floorplan-top early-group early-top check-spares-group check-spares-top check-spares-final-group \
        check-spares-final-top

# partition
synth-group:
	$(LEVEL_MAKE) LEVEL=acq_group synth

floorplan-group:
	$(LEVEL_MAKE) LEVEL=acq_group floorplan

place-group:
	$(LEVEL_MAKE) LEVEL=acq_group place

cts-group:
	$(LEVEL_MAKE) LEVEL=acq_group cts

route-group:
	$(LEVEL_MAKE) LEVEL=acq_group route

# final layout and GDS
finish-group:
	$(LEVEL_MAKE) LEVEL=acq_group finish

trunk-group:
	$(LEVEL_MAKE) LEVEL=acq_group trunk

picture-group:
	$(LEVEL_MAKE) LEVEL=acq_group picture

check-final-group:
	$(LEVEL_MAKE) LEVEL=acq_group check-final

check-final-top:
	$(LEVEL_MAKE) LEVEL=acq_top check-final

equiv-group:
	$(LEVEL_MAKE) LEVEL=acq_group equiv

# spare cells of each level, on the placed and on the final layout
check-spares-group:
	$(LEVEL_MAKE) LEVEL=acq_group check-spares

check-spares-final-group:
	$(LEVEL_MAKE) LEVEL=acq_group check-spares-final

check-spares-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top check-spares

check-spares-final-top:
	$(LEVEL_MAKE) LEVEL=acq_top check-spares-final

check-floorplan:
	$(LEVEL_MAKE) LEVEL=acq_group check-floorplan

# the partition's views that the top is built, timed and signed off with: the hand-off views of
# its final layout. the landing checks synthesize the top against views of the placed partition
# instead (EARLY_VIEWS=1).
ifeq ($(EARLY_VIEWS),1)
export BLOCK_DIR = build/acq_group
partition-views:
	$(LEVEL_MAKE) LEVEL=acq_group ABSTRACT_SOURCE=place abstract
else
partition-views:
	$(MAKE) --no-print-directory -f flow/level.mk -f flow/views.mk LEVEL=acq_group block-views
endif

early-group: place-group
	signoff run signoff/acq_group.toml --early build/acq_group/placed.def

# top
synth-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top synth

floorplan-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top floorplan

place-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top place

cts-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top cts

route-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top route

# final layout, netlist and parasitics, and the GDS with the partition's layout merged in
finish-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top build/acq_top/final.gds

trunk-top:
	$(LEVEL_MAKE) LEVEL=acq_top trunk

gds-cells-group:
	$(LEVEL_MAKE) LEVEL=acq_group gds-cells

gds-cells-top:
	$(LEVEL_MAKE) LEVEL=acq_top gds-cells

picture-top:
	$(LEVEL_MAKE) LEVEL=acq_top picture

check-floorplan-top: partition-views
	$(LEVEL_MAKE) LEVEL=acq_top check-floorplan

early-top: synth-top
	signoff run signoff/acq_top.toml --early build/acq_top/synth.v

# grade, model and benches
grade:
	python3 grade/make_grade.py --out build/grade

model:
	python3 model/gen_cases.py

test:
	signoff run signoff/acq_group.toml --only lock,design,bench,coverage,mutants --out build/test/acq_group
	signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants --out build/test/acq_top
	$(MAKE) --no-print-directory units
	$(MAKE) --no-print-directory gating-proof-test

# unit testbenches of the channelizer, the partition's lanes and memories, and the top's FIFO,
# AHB slave, register file and merger
.PHONY: units
units:
	bash tests/unit/chan_run.sh build/units/chan
	BUILD=build/units/group_lane sh tests/unit/group_lane_run.sh
	BUILD=build/units/group_memory sh tests/unit/group_memory_run.sh
	bash tests/unit/top_run.sh build/units/top

grade-test: grade
	python3 grade/test_grade.py

# the landing checks take the partition through placement, whose stages stop on an untimed
# endpoint, a constraint that matches nothing, a misplaced macro or an open supply pin.
ci-flow: place-group check-floorplan check-spares-group

ci-equiv: equiv-group

# the decap cells' capacitance at each corner from the kit's models, which the flow's settings take
.PHONY: decap-capacitance
decap-capacitance:
	bash scripts/decap_capacitance.sh build/decap_capacitance

# the partition's replay rules at each of the top's four partitions, in every run of the top
# testbench on the RTL, and each rule seen failing on a faulted copy of the replay engine
.PHONY: replay-rules
replay-rules:
	bash tests/replay_rules/run.sh build/replay_rules

# scan shift through the chains of each level's netlist, and four-state runs of the RTL and netlists
.PHONY: scan-sim xcheck xcheck-netlist
scan-sim:
	$(MAKE) --no-print-directory -f tests/sims.mk scan-sim

xcheck:
	$(MAKE) --no-print-directory -f tests/sims.mk xcheck

xcheck-netlist:
	$(MAKE) --no-print-directory -f tests/sims.mk xcheck-netlist

# own checks on the final layouts: clock slew at every pin of the tree, flat timing of the top, the
# partition budgets that the top keeps, outline
CHECK_MAKE = $(LEVEL_MAKE) -f flow/checks.mk
.PHONY: clock-slew-group clock-slew-top flat-timing boundary-budgets check-outline-group check-outline-top
clock-slew-group:
	$(CHECK_MAKE) LEVEL=acq_group clock-slew

clock-slew-top:
	$(CHECK_MAKE) LEVEL=acq_top clock-slew

flat-timing:
	$(CHECK_MAKE) LEVEL=acq_top flat-timing

boundary-budgets:
	$(CHECK_MAKE) LEVEL=acq_top boundary-budgets

check-outline-group:
	$(CHECK_MAKE) LEVEL=acq_group check-outline

check-outline-top:
	$(CHECK_MAKE) LEVEL=acq_top check-outline

# whole sign-off runs, one at a time. only SIGNOFF PASS passes, because OPEN still has misses.
# SIGNOFF_FLAGS=--record renews the record in runs/signoff.csv after a change that moves its figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff-group signoff-top
signoff-group signoff-top: signoff-%:
	mkdir -p build/acq_$*/logs
	signoff run signoff/acq_$*.toml $(SIGNOFF_FLAGS) > build/acq_$*/logs/signoff.log 2>&1; status=$$?; tail -n 1 build/acq_$*/logs/signoff.log; \
	  test $$status -eq 0 && tail -n 1 build/acq_$*/logs/signoff.log | grep -q '^SIGNOFF PASS'

# both levels to GDS, the sign-off command on each, then the project's own checks on the final
# netlists and layouts.
# every step runs even after a failure, and the summary names the failed and missing ones.
SIGNOFF_BUILD = finish-group synth-top floorplan-top place-top cts-top route-top finish-top views
SIGNOFF_CHECKS = signoff-group signoff-top xcheck xcheck-netlist scan-sim trunk-group trunk-top gds-cells-group gds-cells-top \
  clock-slew-group clock-slew-top clock-slew-test flat-timing boundary-budgets check-outline-group check-outline-top check-final-group check-final-top \
  check-spares-final-group check-spares-final-top spares-window-test abstracts-compare replay-rules units \
  gating-proof power-breakdown
FINAL_NETLISTS = NETLIST_acq_group=build/acq_group/final.v NETLIST_acq_top=build/acq_top/final.v
.PHONY: signoff
signoff:
	@targets=$$($(MAKE) -pRrq -f $(firstword $(MAKEFILE_LIST)) : 2>/dev/null | sed -n 's/^\([a-z][a-z-]*\):.*/\1/p'); \
	failed=""; missing=""; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS); do \
	  if ! printf '%s\n' $$targets | grep -qx $$step; then \
	    echo "make signoff: $$step: no such target, the stage or check is not written yet"; missing="$$missing $$step"; continue; \
	  fi; \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step $(FINAL_NETLISTS) || failed="$$failed $$step"; \
	done; \
	test -z "$$missing" || echo "make signoff: missing$$missing"; \
	test -z "$$failed" || echo "make signoff: failed$$failed"; \
	if [ -n "$$missing$$failed" ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

.PHONY: clock-slew-test
# the clock slew check on each level's final layout with heavier clock nets, which it must fail
clock-slew-test:
	LEVEL=acq_group bash tests/clock_slew/run.sh
	LEVEL=acq_top bash tests/clock_slew/run.sh

.PHONY: spares-window-test
# the final spare check on each level's layout as built, and on a copy with one spare output's
# Metal2 window crossed by another net, which it must fail on that output alone
spares-window-test:
	LEVEL=acq_group bash tests/spares/run.sh build/acq_group/final.def
	LEVEL=acq_top bash tests/spares/run.sh build/acq_top/final.def

# hand-off views of both levels
include flow/views.mk

# each level's sign-off power by class, unit, register group and SRAM
include flow/power.mk

# sequential equivalence of each clock-gated unit against its baseline version
include flow/proofs.mk

# hand-made faults of the register groups that power measures may gate, through the benches
include flow/faults.mk
