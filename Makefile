include tools/tools.mk

BUILD ?= build/flow
RTL := rtl/iht_pkg.sv $(filter-out rtl/iht_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc constraints/grade.tcl
STAGE_SETUP := flow/setup.tcl tools/tools.mk

# STAGE INPUTS
KEY_synth := $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
KEY_floorplan := $(BUILD)/synth/iht.v $(CONSTRAINTS) $(STAGE_SETUP) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl
KEY_place := $(BUILD)/floorplan.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/place.tcl flow/report_area.tcl

.PHONY: all synth floorplan place picture clean FORCE
all: place

synth: $(BUILD)/synth/iht.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
picture: $(BUILD)/place.png

# STAGE KEYS
# A stage runs again only when the content of its inputs or the tools' versions change, not their
# dates: its key holds a hash of both and is rewritten only when that hash differs.
$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(KEY_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan.key: $(BUILD)/synth/iht.v
$(BUILD)/place.key: $(BUILD)/floorplan.odb

# STAGES
$(BUILD)/synth/iht.v: $(BUILD)/synth.key
	$(SYNTH) $(BUILD)/synth $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(BUILD)/synth/results.rpt; cat $(BUILD)/synth/vt.rpt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	FLOW_RESULTS=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/iht.v $(PNR) flow/floorplan.tcl \
	    > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@grep -h "^area:\|^outline:\|^scan swap:" $(BUILD)/floorplan.log | cut -c1-160

$(BUILD)/place.odb: $(BUILD)/place.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/place_slack.rpt $(BUILD)/place_area.rpt

# PICTURE
$(BUILD)/place.png: $(BUILD)/place.odb scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl \
	    > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)
