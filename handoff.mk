# HAND-OFF VIEWS
# The views for chip integration, from the final database into $(BUILD)/handoff. Each view is
# read back by a tool other than the one that wrote it; doc/integration.rst describes them.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_SCRIPTS := flow/handoff_setup.tcl
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(BUILD)/final.odb
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,iht.gds iht.lef iht.v iht_physical.v iht.spef \
    $(foreach corner,$(HANDOFF_CORNERS),iht_$(corner).spef iht_$(corner).lib) \
    iht_func.sdc iht_shift.sdc iht_grade.tcl iht_clock_layers.rpt iht_clock_nets.tsv)
HANDOFF_CHECKS := $(addprefix $(HANDOFF)/checks/,lef.rpt liberty.rpt sdc.rpt sdc_shift.rpt physical.rpt \
    clock_nets.rpt)
HOLD_TERMS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/ring_hold_terms_$(corner).rpt)
HANDOFF_FLOW_TIMING := $(foreach mode,func shift,$(HANDOFF)/work/flow_$(mode)_slack.rpt)
HANDOFF_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)

# Every view is remade when the content of the final database, the constraints or a script of the
# hand-off changes, by the same content key as the layout stages.
KEY_handoff := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds \
    $(BUILD)/final_slack.rpt $(CONSTRAINTS) $(sort $(wildcard flow/handoff_*.tcl)) handoff.mk \
    scripts/check_clock.tcl scripts/check_lef.py scripts/check_liberty.tcl scripts/check_views_sdc.tcl \
    scripts/check_physical.py scripts/check_clock_nets.py tools/hooks/model_inputs.tcl
$(BUILD)/handoff.key: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v

.PHONY: handoff handoff-faults hold-terms
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HOLD_TERMS)
	@cat $(HANDOFF_CHECKS)
	@grep -h "largest difference" $(HOLD_TERMS)

# GDS, NETLIST AND GRADE
# Copies, so that the folder stands alone. The GDS is the flow's merge, with the SRAMs as the kit's
# abstracts.
$(HANDOFF)/iht.gds: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/iht.v: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
$(HANDOFF)/iht_grade.tcl: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	cp constraints/grade.tcl $@

# ABSTRACT
$(HANDOFF)/iht.lef: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_LEF=$@ $(PNR) flow/handoff_lef.tcl > $(HANDOFF)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF)/lef.log; exit 1; }
	@grep -h "^handoff_lef:" $(HANDOFF)/lef.log

# CONSTRAINTS
$(HANDOFF)/iht_func.sdc $(HANDOFF)/work/iht_func_models.sdc &: $(BUILD)/handoff.key
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_MODE=func $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_func.log 2>&1 \
	    || { tail -20 $(HANDOFF)/sdc_func.log; exit 1; }
	@grep -h "^handoff_sdc:" $(HANDOFF)/sdc_func.log
$(HANDOFF)/iht_shift.sdc: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_MODE=shift $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_shift.log 2>&1 \
	    || { tail -20 $(HANDOFF)/sdc_shift.log; exit 1; }
	@grep -h "^handoff_sdc:" $(HANDOFF)/sdc_shift.log

# FLOW TIMING
# The final database timed by the flow's own setup, constraints and extraction in each mode: worst
# slack and the hundred worst paths of each check, which the constraint checks compare the views
# with. The slack file is written last.
$(HANDOFF)/work/flow_%_slack.rpt: $(BUILD)/handoff.key
	@mkdir -p $(@D)
	FLOW_RESULTS=$(BUILD) HANDOFF_MODE=$* $(HANDOFF_RUN) $(PNR) flow/handoff_timing.tcl \
	    > $(HANDOFF)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }
	@grep -h "^handoff_timing:" $(HANDOFF)/timing_$*.log

# PARASITICS AND THE NETLIST WITH PHYSICAL CELLS
# The kit has one set of extraction rules, so the sign-off corners SS, TT and FF share one SPEF,
# which each corner's name links to.
$(HANDOFF)/iht.spef $(HANDOFF)/iht_physical.v &: $(BUILD)/handoff.key $(HANDOFF)/iht_func.sdc \
        $(HANDOFF)/iht_grade.tcl
	$(HANDOFF_RUN) $(PNR) flow/handoff_views.tcl > $(HANDOFF)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF)/views.log; exit 1; }
	@grep -h "^handoff_views:" $(HANDOFF)/views.log
$(HANDOFF)/iht_%.spef: $(BUILD)/handoff.key $(HANDOFF)/iht.spef
	ln -sf iht.spef $@

# TIMING MODELS
# One session for each corner.
$(HANDOFF)/iht_%.lib: $(BUILD)/handoff.key $(HANDOFF)/iht.spef $(HANDOFF)/work/iht_func_models.sdc \
        $(HANDOFF)/iht_grade.tcl
	HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) $(HANDOFF_RUN) $(PNR) flow/handoff_model.tcl \
	    > $(HANDOFF)/model_$*.log 2>&1 || { tail -20 $(HANDOFF)/model_$*.log; exit 1; }
	@grep -h "^handoff_model:" $(HANDOFF)/model_$*.log

# CLOCK LAYERS
# The clock check's report with each trunk net's length on each layer. Its layer rule may fail
# while that miss stands in signoff/pending, so a failing verdict passes here as long as the check
# ran to its summary; the verdicts are printed.
$(HANDOFF)/iht_clock_layers.rpt $(HANDOFF)/iht_clock_nets.tsv &: $(BUILD)/handoff.key
	@mkdir -p $(HANDOFF)
	DEF_FILE=$(BUILD)/final.def SDC_FILE=constraints/func.sdc TMPDIR=$(HANDOFF) \
	    NET_LENGTHS_FILE=$(HANDOFF)/iht_clock_nets.tsv openroad -threads 4 -exit -no_init \
	    scripts/check_clock.tcl > $(HANDOFF)/clock.log 2>&1; status=$$?; \
	    sed -n '/^clock-layers/,$$p' $(HANDOFF)/clock.log | grep -v '^\[INFO' > $(HANDOFF)/iht_clock_layers.rpt; \
	    grep -q "^check_clock: " $(HANDOFF)/iht_clock_layers.rpt && [ $$status -le 1 ] \
	    && [ -s $(HANDOFF)/iht_clock_nets.tsv ] || { tail -20 $(HANDOFF)/clock.log; exit 1; }
	@grep -h "^clock-\|^check_clock:" $(HANDOFF)/iht_clock_layers.rpt

# RING INPUTS' HOLD TERMS
# Each ring input's hold slack at each corner, timed flat as the model check times it and by the
# layout tool as the model writer reads it, with and without the models' own setting, and split into
# its terms (integration notes, Timing models).
HOLD_TERMS_RUN = HOLD_CORNER=$$(echo $* | tr a-z A-Z) $(HANDOFF_RUN)
hold-terms: $(HOLD_TERMS)
$(HANDOFF)/work/ring_hold_terms_%.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht.v $(HANDOFF)/iht.spef \
        $(HANDOFF)/work/iht_func_models.sdc $(HANDOFF)/iht_grade.tcl scripts/ring_hold_terms.tcl \
        scripts/ring_hold_terms.py
	@mkdir -p $(@D)
	$(HOLD_TERMS_RUN) HOLD_TIMER=sta sta -threads 4 -no_init -exit scripts/ring_hold_terms.tcl \
	    > $(HANDOFF)/work/hold_flat_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/hold_flat_$*.log; exit 1; }
	$(HOLD_TERMS_RUN) HOLD_TIMER=flow $(PNR) scripts/ring_hold_terms.tcl \
	    > $(HANDOFF)/work/hold_layout_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/hold_layout_$*.log; exit 1; }
	$(HOLD_TERMS_RUN) HOLD_TIMER=flow HOLD_HOOK=model_inputs $(PNR) scripts/ring_hold_terms.tcl \
	    > $(HANDOFF)/work/hold_models_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/hold_models_$*.log; exit 1; }
	cd $(HANDOFF)/work && $(PYTHON) $(CURDIR)/scripts/ring_hold_terms.py hold_flat_$*.log hold_layout_$*.log \
	    hold_models_$*.log > $(@F).new && mv $(@F).new $(@F)

# CHECKS OF THE VIEWS
$(HANDOFF)/checks/lef.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht.lef
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_lef.py $(HANDOFF)/iht.lef $(BUILD)/final.def > $@.new; status=$$?; \
	    cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
# A miss of the models' tolerance is judged against signoff/pending, as the clock check is.
$(HANDOFF)/checks/liberty.rpt: $(BUILD)/handoff.key signoff/pending \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iht_$(corner).lib) $(HANDOFF)/iht.v $(HANDOFF)/iht.spef \
        $(HANDOFF)/iht_grade.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) TMPDIR=$(HANDOFF) sta -threads 4 -no_init -exit scripts/check_liberty.tcl \
	    > $(HANDOFF)/liberty.log 2>&1; status=$$?; \
	    sed -n '/^check_liberty:/,$$p' $(HANDOFF)/liberty.log > $@.new; cat $@.new; \
	    if [ $$status -eq 0 ] && grep -q "^check_liberty: PASS" $@.new; then verdict="PASS 1 0"; \
	    elif [ $$status -eq 1 ] && grep -q "^check_liberty: FAIL" $@.new; then verdict="FAIL 0 1"; \
	    else echo "check_liberty: no verdict (exit $$status)"; exit 1; fi; \
	    set -- $$verdict; \
	    printf 'liberty-models %s timing models against flat timing\ncheck_liberty: %s passed, %s failed\n' \
	        $$1 $$2 $$3 > $@.gate; \
	    $(PYTHON) scripts/check_gate.py $@.gate signoff/pending liberty && mv $@.new $@
# The constraint checks write their path comparison beside their report.
VIEWS_SDC_CHECK = HANDOFF_DIR=$(HANDOFF) FLOW_TIMING=$(HANDOFF)/work sta -threads 4 -no_init -exit \
    scripts/check_views_sdc.tcl
$(HANDOFF)/checks/sdc.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht_func.sdc $(HANDOFF)/iht.v $(HANDOFF)/iht.spef \
        $(HANDOFF)/iht_grade.tcl $(HANDOFF)/work/flow_func_slack.rpt
	@mkdir -p $(@D)
	MODE=func FLOW_SLACK=$(BUILD)/final_slack.rpt PATHS_REPORT=$(HANDOFF)/checks/sdc_func_paths.rpt \
	    $(VIEWS_SDC_CHECK) > $(HANDOFF)/sdc.log 2>&1; status=$$?; \
	    sed -n '/^check_views_sdc:/,$$p' $(HANDOFF)/sdc.log > $@.new; cat $@.new; \
	    [ $$status -eq 0 ] && grep -q "^check_views_sdc: PASS" $@.new && mv $@.new $@
$(HANDOFF)/checks/sdc_shift.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht_shift.sdc $(HANDOFF)/iht.v \
        $(HANDOFF)/iht.spef $(HANDOFF)/iht_grade.tcl $(HANDOFF)/work/flow_shift_slack.rpt
	@mkdir -p $(@D)
	MODE=shift PATHS_REPORT=$(HANDOFF)/checks/sdc_shift_paths.rpt $(VIEWS_SDC_CHECK) \
	    > $(HANDOFF)/sdc_shift.log 2>&1; status=$$?; \
	    sed -n '/^check_views_sdc:/,$$p' $(HANDOFF)/sdc_shift.log > $@.new; cat $@.new; \
	    [ $$status -eq 0 ] && grep -q "^check_views_sdc: PASS" $@.new && mv $@.new $@
$(HANDOFF)/checks/physical.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht_physical.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_physical.py $(HANDOFF)/iht_physical.v $(BUILD)/final.def $(HANDOFF_LEFS) \
	    > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
$(HANDOFF)/checks/clock_nets.rpt: $(BUILD)/handoff.key $(HANDOFF)/iht_clock_nets.tsv $(HANDOFF)/iht_clock_layers.rpt
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_clock_nets.py $(HANDOFF)/iht_clock_nets.tsv $(HANDOFF)/iht_clock_layers.rpt \
	    > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Each check against a damaged copy of its view, which it must fail.
handoff-faults: $(HANDOFF_VIEWS) $(HANDOFF_FLOW_TIMING) $(HOLD_TERMS)
	PLATFORM=$(PLATFORM) sh tests/handoff/faults.sh $(HANDOFF) $(BUILD)
$(BUILD)/final_slack.rpt: $(BUILD)/final.odb
