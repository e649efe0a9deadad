# the antenna rules read strictly on each level's hand-off GDS: a diffusion protects a layer only
# when it joins the net at that layer. the sign-off command's antenna check and the kit's deck
# both count a diode that only a higher metal joins. the top's GDS holds its four partitions.
ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 8
ANTENNA_LEVELS ?= acq_group acq_top

.PHONY: antenna-strict antenna-test
antenna-strict: views
	status=0; for level in $(ANTENNA_LEVELS); do \
	  python3 scripts/antenna_strict.py --gds build/views/$$level/$$level.gds --top $$level \
	    --out $(ANTENNA_DIR)/$$level --threads $(ANTENNA_THREADS) || status=1; \
	done; exit $$status

# the check on two small layouts: a plate whose diode joins only through Metal3 must fail, one
# whose diode joins at Metal1 must pass
antenna-test:
	PYTHON_EXE=$(or $(PYTHON_EXE),python3) bash tests/antenna/run.sh $(ANTENNA_DIR)/test
