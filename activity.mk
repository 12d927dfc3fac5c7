include tools/power.mk

# WORKLOAD ACTIVITY
# The synthesized netlist runs the bench's workload, and the trace covers the bench's steady window
# (FIGURE steady_start_ns to steady_end_ns). ACTIVITY_NETLIST selects another netlist.
ACTIVITY_NETLIST ?= $(BUILD)/synth/iht.v
ACTIVITY_INPUTS := tb/iht_tb.sv tb/iht_model_pkg.sv tb/iht_stim_pkg.sv $(wildcard models/*.v) \
    scripts/activity.sh scripts/activity_window.sv scripts/saif_window.py tools/verilate.sh

.PHONY: activity place-power cts-power route-power final-power
activity: $(BUILD)/activity.saif
place-power: $(BUILD)/place_power.rpt
cts-power: $(BUILD)/cts_power.rpt
route-power: $(BUILD)/route_power.rpt
final-power: $(BUILD)/final_power.rpt

$(BUILD)/activity.saif: $(ACTIVITY_NETLIST) $(ACTIVITY_INPUTS)
	mkdir -p $(BUILD)/activity
	PYTHON=$(PYTHON) sh scripts/activity.sh $(ACTIVITY_NETLIST) $(BUILD)/activity $@ > $(BUILD)/activity.log 2>&1; \
	    status=$$?; grep '^activity:\|^saif_window:\|^FIGURE steady\|^ERROR\|^BENCH FAIL' $(BUILD)/activity.log; \
	    [ $$status -eq 0 ] && [ -s $@ ] || { rm -f $@; exit 1; }

# STAGE POWER
# TT power of a stage's database on the workload's activity, with the stage's parasitics.
POWER_KEYS := power_mw macro_power_mw standard_cell_power_mw clock_power_mw sequential_power_mw \
    combinational_power_mw internal_power_mw switching_power_mw leakage_power_mw pins_annotated pins_unannotated

$(BUILD)/%_power.rpt: $(BUILD)/%.odb $(BUILD)/activity.saif flow/report_power.tcl $(CONSTRAINTS)
	rm -f $@
	FLOW_RESULTS=$(BUILD) POWER_STAGE=$* POWER_ACTIVITY=$(BUILD)/activity.saif $(PNR_REPORT) flow/report_power.tcl \
	    > $(BUILD)/$*_power.log 2>&1 || { tail -20 $(BUILD)/$*_power.log; rm -f $@; exit 1; }
	@for key in $(POWER_KEYS); do \
	    grep -q "^$$key [0-9]" $@ || { echo "$*-power: no $$key in $@"; mv $@ $@.bad; exit 1; }; \
	done
	@cat $@
