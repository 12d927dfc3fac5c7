# PORT TRACE
# The working tree's RTL against the RTL and bench bounds of release 2.3, cycle for cycle at the ports on every bench run,
# with the enables seen by each clock gate; the faults must each be caught.
.PHONY: trace trace-faults
trace:
	bash tests/trace/run.sh

trace-faults:
	bash tests/trace/faults.sh

# The RTL equivalence and the trace on copies of the RTL: the decision register moved behind a new
# gate must pass both, and two damaged copies must fail the proof. Outside CI, since it takes about
# 17 minutes.
.PHONY: trace-gated
trace-gated:
	bash tests/trace/gated_copies.sh
