# EQUIVALENCE
# The routed netlist in functional mode (equivalence/final_func.v, from the netlist stage) against
# a word-level reference of the RTL. The checker refuses inputs in its working folder and paths
# through a symbolic link, so it runs in the real build folder with its inputs one folder below.
KEY_equivalence := $(BUILD)/equivalence/final_func.v $(RTL) tools/eqcheck.yaml tools/tools.mk \
    tools/equivalence.mk
$(BUILD)/equivalence.key: $(BUILD)/equivalence/final_func.v

$(BUILD)/equivalence/result.rpt: $(BUILD)/equivalence.key
	$(REFERENCE) -o $(BUILD)/equivalence/ref.v --findings $(BUILD)/equivalence/findings.txt $(RTL) \
	    > $(BUILD)/equivalence/reference.log 2>&1 || { tail -20 $(BUILD)/equivalence/reference.log; exit 1; }
	sed 's|@LIBERTY@|$(EQ_LIBERTY)|' tools/eqcheck.yaml > $(BUILD)/equivalence/job.yaml
	cd $(realpath $(BUILD)) && $(EQCHECK) equivalence/job.yaml > equivalence/run.log 2>&1; status=$$?; \
	    tail -3 equivalence/run.log | tee equivalence/result.rpt; exit $$status
