# faults planted in copies of the working tree, each of which the sign-off, unit or scan benches must catch.
# JOBS copies run at a time (two unless set), each run with four threads. needs the graded libraries (make grade).
.PHONY: fault-probe
fault-probe:
	bash tests/faults/run.sh

# the patches again from tests/faults/faults.py, after a change to the RTL that they edit
.PHONY: fault-patches
fault-patches:
	python3 tests/faults/make_patches.py
