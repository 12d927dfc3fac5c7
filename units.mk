# UNIT CELL COUNTS
# Each unit synthesized alone at the block's clock and grade, and each lane of the lane count split
# by function, for the size section of the plan.
UNITS := mfilt hub sched ingest survivor_store pull ring re_buffer channel_buffer
UNIT_LANES ?= $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/iht.sv)
UNIT_BUILD := $(BUILD)/units
LOOP_UNITS := hub sched survivor_store

.PHONY: unit-cells
unit-cells: $(UNIT_BUILD)/cells.rpt

$(UNIT_BUILD)/cells.rpt: $(RTL) constraints/unit.sdc constraints/grade.tcl tools/synth.tcl tools/tools.mk \
    scripts/lane_unit.sv scripts/unit_cells.py scripts/lane_functions.txt
	rm -rf $(UNIT_BUILD) && mkdir -p $(UNIT_BUILD)
	for unit in $(UNITS); do \
	    parameters=$$(echo " $(LOOP_UNITS) " | grep -q " $$unit " && echo LANES=$(UNIT_LANES)); \
	    SYNTH_TOP=$$unit SYNTH_SDC=constraints/unit.sdc SYNTH_PARAMETERS="$$parameters" SYNTH_THREADS=4 \
	        $(SYNTH) $(UNIT_BUILD)/$$unit $(RTL) > $(UNIT_BUILD)/$$unit.log 2>&1 || \
	        { tail -20 $(UNIT_BUILD)/$$unit.log; exit 1; }; \
	done
	for lane in $$(seq 0 $$(($(UNIT_LANES) - 1))); do \
	    SYNTH_TOP=lane_unit SYNTH_SDC=constraints/unit.sdc SYNTH_PARAMETERS="LANES=$(UNIT_LANES) LANE=$$lane" \
	        SYNTH_THREADS=4 $(SYNTH) $(UNIT_BUILD)/lane_$$lane $(RTL) scripts/lane_unit.sv \
	        > $(UNIT_BUILD)/lane_$$lane.log 2>&1 || { tail -20 $(UNIT_BUILD)/lane_$$lane.log; exit 1; }; \
	done
	$(PYTHON) scripts/unit_cells.py $(UNIT_BUILD) scripts/lane_functions.txt > $@.new && mv $@.new $@
	cat $@
