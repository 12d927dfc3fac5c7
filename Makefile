include tools/tools.mk

BUILD ?= build/flow
RTL := rtl/iht_pkg.sv $(filter-out rtl/iht_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc constraints/grade.tcl
STAGE_SETUP := flow/setup.tcl flow/report_stage.tcl flow/report_area.tcl tools/tools.mk
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)

# STAGE INPUTS
KEY_synth := $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
KEY_floorplan := $(BUILD)/synth/iht.v $(CONSTRAINTS) $(STAGE_SETUP) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl
KEY_place := $(BUILD)/floorplan.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/place.tcl flow/scan_stitch.tcl
KEY_cts := $(BUILD)/place.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/cts.tcl
KEY_route := $(BUILD)/cts.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/route.tcl
KEY_eco := $(BUILD)/route.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/eco.tcl
KEY_checks := $(BUILD)/final.odb $(STAGE_SETUP) flow/check_final.tcl
KEY_electrical := $(BUILD)/final.odb $(CONSTRAINTS) $(STAGE_SETUP) flow/check_electrical.tcl
KEY_netlist := $(BUILD)/final.odb flow/netlist.tcl tools/tools.mk
KEY_gds := $(BUILD)/final.def flow/merge_gds.py

.PHONY: all synth floorplan place cts route eco checks electrical netlist gds picture clock flow-ci equivalence growth \
    doc-picture signoff clean FORCE
all: gds

synth: $(BUILD)/synth/iht.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/final.odb
checks: $(BUILD)/final_checks.rpt
electrical: $(BUILD)/final_electrical_func.rpt $(BUILD)/final_electrical_shift.rpt
netlist: $(BUILD)/final.v
gds: $(BUILD)/final.gds
picture: $(BUILD)/final.png
doc-picture: doc/layout.png
clock: $(BUILD)/cts_clock_check.rpt $(BUILD)/final_clock.rpt
equivalence: $(BUILD)/equivalence/result.rpt

# STAGE KEYS
# A stage runs again only when the content of its inputs or the tools' versions change, not their
# dates: its key holds a hash of both and is rewritten only when that hash differs. The hash goes
# to a file named for the process first, so that make runs side by side on a built folder, as CI
# runs them, do not write the same file.
$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(TOOL_VERSIONS)'; sha256sum $(KEY_$(subst /,_,$*)); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan.key: $(BUILD)/synth/iht.v
$(BUILD)/place.key: $(BUILD)/floorplan.odb
$(BUILD)/cts.key: $(BUILD)/place.odb
$(BUILD)/route.key: $(BUILD)/cts.odb
$(BUILD)/eco.key: $(BUILD)/route.odb
$(BUILD)/checks.key $(BUILD)/electrical.key $(BUILD)/netlist.key: $(BUILD)/final.odb
$(BUILD)/gds.key: $(BUILD)/final.def

# STAGES
# Each layout stage prints its timing (setup at SS, hold at SS and FF, in ps) and area.
$(BUILD)/synth/iht.v: $(BUILD)/synth.key
	$(SYNTH) $(BUILD)/synth $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(BUILD)/synth/results.rpt; cat $(BUILD)/synth/vt.rpt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	FLOW_RESULTS=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/iht.v $(PNR) flow/floorplan.tcl \
	    > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@grep -h "^area:\|^outline:\|^macros:\|^scan swap:" $(BUILD)/floorplan.log | cut -c1-160

$(BUILD)/place.odb: $(BUILD)/place.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	@grep -h "^scan stitch:\|^scan enable:" $(BUILD)/place.log
	@cat $(BUILD)/place_slack.rpt $(BUILD)/place_area.rpt

$(BUILD)/cts.odb: $(BUILD)/cts.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	@grep -h "^macro clocks:\|^clock slew:\|CTS-0901" $(BUILD)/cts.log
	@cat $(BUILD)/cts_slack.rpt $(BUILD)/cts_area.rpt

$(BUILD)/route.odb: $(BUILD)/route.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	@grep -h "GRT-9010\|overflow" $(BUILD)/route.log | tail -2
	@cat $(BUILD)/route_slack.rpt $(BUILD)/route_area.rpt

$(BUILD)/final.odb: $(BUILD)/eco.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	@grep -h "^eco:" $(BUILD)/eco.log
	@cat $(BUILD)/final_slack.rpt $(BUILD)/final_area.rpt
$(BUILD)/final.def: $(BUILD)/final.odb
$(BUILD)/final.guide: $(BUILD)/final.odb

# CHECKS OF THE ROUTED DESIGN
$(BUILD)/final_checks.rpt: $(BUILD)/checks.key
	FLOW_RESULTS=$(BUILD) $(PNR) flow/check_final.tcl > $(BUILD)/checks.log 2>&1 || { tail -30 $(BUILD)/checks.log; exit 1; }

# Slew, load and fanout of every pin in each mode, on the extracted wires, the clock-path limit on
# the clock network included.
$(BUILD)/final_electrical_%.rpt: $(BUILD)/electrical.key
	FLOW_RESULTS=$(BUILD) CHECK_MODE=$* $(PNR) flow/check_electrical.tcl > $(BUILD)/electrical_$*.log 2>&1 \
	    || { tail -30 $(BUILD)/electrical_$*.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	@grep -h "^electrical $*:" $(BUILD)/electrical_$*.log

# Clock layers, insertion and skew at SS, TT and FF: after the tree on estimated wires, and on the
# routed wires with the global route's last guides.
$(BUILD)/cts_clock_check.rpt: $(BUILD)/cts.odb scripts/check_clock.tcl $(CONSTRAINTS)
	DEF_FILE=$(BUILD)/cts.def SDC_FILE=constraints/func.sdc ALLOW_UNROUTED=1 TMPDIR=$(BUILD) openroad \
	    -threads 8 -exit -no_init scripts/check_clock.tcl > $(BUILD)/cts_clock_check.log 2>&1; status=$$?; \
	    sed -n '/^clock-layers/,$$p' $(BUILD)/cts_clock_check.log | tee $@; exit $$status
$(BUILD)/final_clock.rpt: $(BUILD)/final.def $(BUILD)/final.guide scripts/check_clock.tcl $(CONSTRAINTS)
	DEF_FILE=$(BUILD)/final.def SDC_FILE=constraints/func.sdc GUIDE_FILE=$(BUILD)/final.guide TMPDIR=$(BUILD) \
	    openroad -threads 8 -exit \
	    -no_init scripts/check_clock.tcl > $(BUILD)/clock.log 2>&1; status=$$?; \
	    sed -n '/^clock-layers/,$$p' $(BUILD)/clock.log | tee $@; exit $$status

# The flow at full size through routing and the ECO. It fails on an unrouted net, a router DRC
# violation, an illegal macro, an unconnected supply, a pin over its slew, load or fanout limit in
# either mode, or a line it can't read, and prints the slack, which the sign-off pending list judges.
FLOW_CHECKS := $(BUILD)/final_checks.rpt $(BUILD)/final_electrical_func.rpt $(BUILD)/final_electrical_shift.rpt
flow-ci: $(FLOW_CHECKS)
	@cat $(BUILD)/final_slack.rpt $(FLOW_CHECKS)
	@sh scripts/flow_gate.sh $(FLOW_CHECKS)

# NETLISTS
$(BUILD)/final.v: $(BUILD)/netlist.key
	FLOW_RESULTS=$(BUILD) FUNCTIONAL_NETLIST=$(BUILD)/equivalence/final_func.v $(PNR) flow/netlist.tcl \
	    > $(BUILD)/netlist.log 2>&1 || { tail -30 $(BUILD)/netlist.log; exit 1; }
$(BUILD)/equivalence/final_func.v: $(BUILD)/final.v

# GDS
# The kit has no layout of the SRAM macros, so they stay empty cells, as their LEF abstracts.
$(BUILD)/final.gds: $(BUILD)/gds.key
	$(PYTHON) flow/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	        $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef) \
	    --gds $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    --allow-empty '^fake(ram|regfile)' $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(BUILD)/gds.log

# EQUIVALENCE
# The last netlist of the flow, in functional mode, against the RTL: the recipe stands with the
# checker's job in tools/.
include tools/equivalence.mk

# FROZEN NETLIST
# The netlist of the working tree's RTL against that of the frozen RTL, for changes that must not
# reach the logic: the recipe stands with the synthesis commands in tools/.
include tools/freeze_check.mk

# RTL EQUIVALENCE
# The working tree's RTL against release 2.0's, with clock gates read as enables: the recipe stands
# with the checker's job in tools/.
include tools/rtl_equivalence.mk

# CELL GROWTH
# The placed cells against the synthesized ones, by cause, unit and net class.
growth: $(BUILD)/place_growth.rpt
$(BUILD)/place_growth.rpt: $(BUILD)/place.odb $(BUILD)/floorplan.odb scripts/cell_growth.tcl
	FLOW_RESULTS=$(BUILD) $(PNR) scripts/cell_growth.tcl > $(BUILD)/growth.log 2>&1 || { tail -30 $(BUILD)/growth.log; exit 1; }
	@cat $@

# PICTURE
$(BUILD)/%.png: $(BUILD)/%.def scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl \
	    > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# The README's picture is the routed layout's, cut down to 560 pixels and 64 colours.
doc/layout.png: $(BUILD)/final.png
	convert $< -resize 560x -colors 64 $@

include picture.mk
include handoff.mk
include units.mk
include power.mk
include trace.mk
include activity.mk

# SIGN-OFF
# The design rebuilt from the committed files, the sign-off command's whole run and every own check
# of the routed design, each in a folder of its own, with one line a check at the end. Options for
# the sign-off command go in SIGNOFF_ARGS (--record).
signoff:
	bash scripts/sign_off.sh $(BUILD) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)
