# read after flow/level.mk. a copy of PROBE_DEF with one fault, as PROBE_OUT.def and PROBE_OUT.v
.PHONY: spares-fault
spares-fault:
	mkdir -p $(RESULTS_DIR)/logs
	$(call run,PROBE_DEF=$(PROBE_DEF) PROBE_FAULT=$(PROBE_FAULT) PROBE_OUT=$(PROBE_OUT) SPARE_PREFIX=$(SPARE_PREFIX) $(ROUTER) tests/spares/mutate.tcl,fault_$(PROBE_FAULT))
