# faults planted in copies of the working tree, each of which the sign-off and unit benches must catch.
# two copies run at a time, each run with four threads. needs the graded libraries (make grade).
.PHONY: fault-probe
fault-probe:
	bash tests/faults/run.sh
