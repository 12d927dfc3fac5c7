# PORT TRACE
# The working tree's RTL against release 2.0's, cycle for cycle at the ports on every bench run,
# with the enables seen by each clock gate; the faults must each be caught.
.PHONY: trace trace-faults
trace:
	bash tests/trace/run.sh

trace-faults:
	bash tests/trace/faults.sh
