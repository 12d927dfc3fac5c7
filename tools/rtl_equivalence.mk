# RTL EQUIVALENCE
# The RTL of a release (RTL_EQ_RELEASE) as a word-level reference against a netlist synthesized from
# the working tree's RTL, or from the folder that RTL_EQ_RTL names. Clock gates are read as enables,
# so a register moved behind a new gate compares with the enabled register of the release. The
# checker takes more cores than its thread count, so run make under taskset where runs share the
# machine.
RTL_EQ_RELEASE ?= b58ac2b
RTL_EQ_RTL ?= rtl
RTL_EQ_BUILD ?= $(BUILD)/rtl_equivalence
RTL_EQ_THREADS ?= 4
RTL_EQ_BUDGET ?= 3600
RTL_EQ_REFERENCE = gatesyn ref --top iht \
    $(foreach lib,$(EQ_KIT)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQ_MACROS),--lib $(lib))
rtl_eq_sources = $(1)/iht_pkg.sv $$(LC_ALL=C ls $(1)/*.sv | grep -v '/iht_pkg.sv$$')

.PHONY: rtl-equivalence
rtl-equivalence:
	rm -rf $(RTL_EQ_BUILD) && mkdir -p $(RTL_EQ_BUILD)/in/release
	git archive $(RTL_EQ_RELEASE) rtl | tar -x -C $(RTL_EQ_BUILD)/in/release
	$(RTL_EQ_REFERENCE) -o $(RTL_EQ_BUILD)/in/ref.v --findings $(RTL_EQ_BUILD)/in/findings.txt \
	    $(call rtl_eq_sources,$(RTL_EQ_BUILD)/in/release/rtl) > $(RTL_EQ_BUILD)/reference.log 2>&1 \
	    || { tail -20 $(RTL_EQ_BUILD)/reference.log; exit 1; }
	SYNTH_THREADS=$(RTL_EQ_THREADS) $(SYNTH) $(RTL_EQ_BUILD)/in/syn $(call rtl_eq_sources,$(RTL_EQ_RTL)) \
	    > $(RTL_EQ_BUILD)/synth.log 2>&1 || { tail -30 $(RTL_EQ_BUILD)/synth.log; exit 1; }
	sed -e 's|@LIBERTY@|$(EQ_LIBERTY)|' -e 's|@THREADS@|$(RTL_EQ_THREADS)|' \
	    -e 's|@BUDGET@|$(RTL_EQ_BUDGET)|' tools/rtl_equivalence.yaml > $(RTL_EQ_BUILD)/job.yaml
	cd "$$(realpath $(RTL_EQ_BUILD))" || exit 5; start=$$(date +%s); $(EQCHECK) job.yaml > run.log 2>&1; \
	    status=$$?; { grep 'Verdict' run.log | tail -1; echo "exit $$status after $$(($$(date +%s) - start)) s"; } \
	    | tee verdict.txt; exit $$status
