# sign-off power of each level by class, unit, register group and SRAM, read from the folders
# that a whole sign-off run leaves. POWER_SOURCE is the tree that the run was built from, whose
# bench is simulated again for the registers' load shares.
SIGNOFF_DIR ?= build/signoff
POWER_LEVELS ?= acq_group acq_top
POWER_DIR ?= build/power
POWER_SOURCE ?= $(CURDIR)

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --out $(POWER_DIR) --root $(POWER_SOURCE) \
	  $(addprefix $(SIGNOFF_DIR)/,$(POWER_LEVELS))

# current in every supply grid segment of each level's last sign-off run against the technology
# LEF's average limits, each segment held to its layer's minimum width or one cut
GRID_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: grid-current grid-current-test
grid-current:
	python3 scripts/grid_current.py --lef $(GRID_LEF) $(addprefix $(SIGNOFF_DIR)/,$(POWER_LEVELS))

# the check on small segment lists, each fault seen failing
grid-current-test:
	bash tests/grid_current/run.sh $(POWER_DIR)/grid_current_test $(GRID_LEF)
