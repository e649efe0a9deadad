# sign-off power of each level by class, unit, register group and SRAM, read from the folders
# that a whole sign-off run leaves. POWER_SOURCE is the tree that the run was built from, whose
# bench is simulated again for the registers' load shares.
SIGNOFF_DIR ?= build/signoff
POWER_LEVELS ?= acq_group acq_top
POWER_DIR ?= build/power
POWER_SOURCE ?= $(CURDIR)

# the specification's goal for the top's own logic in release 1.3, in mW: the top's sign-off
# figure less four partitions at the partition's own sign-off figure
POWER_TOP_OWN_MW ?= 82.5

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --out $(POWER_DIR) --root $(POWER_SOURCE) \
	  --top-own-limit $(POWER_TOP_OWN_MW) $(addprefix $(SIGNOFF_DIR)/,$(POWER_LEVELS))
