# LANE PROOFS
# Each lane as built for its IDs against release 1.1's general lane, and lane 5 against its
# surviving mutant: make -f Makefile -f tools/lane_proofs.mk lane-proofs. Outside CI, since a job
# takes minutes to half an hour. The checker takes more cores than its thread count, so run make
# under taskset where runs share the machine.
LANE_GENERAL_COMMIT := f621285
LANE_PROOF_LANES := 7
LANE_PROOF_BUILD = $(BUILD)/lane_proofs
LANE_PROOF_THREADS ?= 2
LANE_PROOF_BUDGET ?= 1800
# id_LANE_ID ties the ID input on both sides, lane_LANE leaves it free over the lane's IDs,
# link_LANE proves the built lane's netlist against its own RTL, and mutant_LANE[_ID] the mutant
# copy against the built lane.
LANE_PROOF_JOBS ?= $(foreach id,1 5 9 13,id_0_$(id)) $(foreach id,19 23 20 24,id_5_$(id)) \
    $(foreach lane,0 1 2 3 4 5 6,lane_$(lane) link_$(lane)) mutant_5 mutant_5_19

LANE_REFERENCE = gatesyn ref --top lane_proof --lib $(EQ_KIT)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LANE_SOURCES := rtl/iht_pkg.sv rtl/iht_clock_gate.sv

.PHONY: lane-proofs
lane-proofs:
	-$(MAKE) -k -f Makefile -f tools/lane_proofs.mk $(foreach job,$(LANE_PROOF_JOBS),$(LANE_PROOF_BUILD)/$(job)/result.rpt)
	@failed=0; for job in $(LANE_PROOF_JOBS); do \
	    result=$$(tail -1 $(LANE_PROOF_BUILD)/$$job/verdict.txt 2>/dev/null || echo 'not run'); \
	    printf '%-12s %s\n' $$job "$$result"; \
	    case "$$result" in "exit 0 "*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

# Release 1.1's lane, and the built lane with bit 2 of the first sum of lane.sv:926 held at 0 for
# k = 0, as the sign-off command's mutant check drew it. The edit stops if line 926 has moved.
$(LANE_PROOF_BUILD)/lane_general.sv:
	mkdir -p $(@D) && git show $(LANE_GENERAL_COMMIT):rtl/lane.sv > $@

$(LANE_PROOF_BUILD)/lane_mutant.sv: rtl/lane.sv
	mkdir -p $(@D)
	sed -e '926{/margin_i_3\[k\] = {1.b0, fold_b_i_3} + {1.b0, ~thresholds_b_3\[k\]} + 23.(sign_b_i_3);/!q1}' \
	    -e "926s/margin_i_3\[k\] = \(.*\) + 23'(sign_b_i_3);/mutant_sum = \1;\n        mutant_sum[2] = (k == 0) ? 1'b0 : mutant_sum[2];\n        margin_i_3[k] = mutant_sum + 23'(sign_b_i_3);/" \
	    -e "/^    logic \[22:0\] margin_q_3 \[7\];/a\\    logic [22:0] mutant_sum;" $< > $@.new
	grep -q 'mutant_sum\[2\] = (k == 0)' $@.new && mv $@.new $@

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the job's real folder with its inputs in in/.
$(foreach job,$(filter mutant_%,$(LANE_PROOF_JOBS)),$(LANE_PROOF_BUILD)/$(job)/result.rpt): \
    $(LANE_PROOF_BUILD)/lane_mutant.sv

$(LANE_PROOF_BUILD)/%/result.rpt: $(LANE_SOURCES) rtl/lane.sv scripts/lane_proof_top.py tools/lane_proof.yaml \
    tools/lane_proofs.mk tools/tools.mk $(LANE_PROOF_BUILD)/lane_general.sv
	rm -rf $(@D) && mkdir -p $(@D)/in
	set -- $(subst _, ,$*); kind=$$1; lane=$$2; id=$${3:-all}; \
	golden=$(LANE_PROOF_BUILD)/lane_general.sv; candidate=rtl/lane.sv; release=general; \
	case $$kind in \
	    link) golden=rtl/lane.sv; release=built ;; \
	    mutant) golden=rtl/lane.sv; release=built; candidate=$(LANE_PROOF_BUILD)/lane_mutant.sv ;; \
	esac; \
	$(PYTHON) scripts/lane_proof_top.py $$release $(LANE_PROOF_LANES) $$lane $$id > $(@D)/in/golden.sv && \
	$(PYTHON) scripts/lane_proof_top.py built $(LANE_PROOF_LANES) $$lane $$id > $(@D)/in/candidate.sv && \
	$(LANE_REFERENCE) -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(LANE_SOURCES) $$golden $(@D)/in/golden.sv \
	    > $(@D)/reference.log 2>&1 && \
	SYNTH_TOP=lane_proof SYNTH_SDC=constraints/unit.sdc SYNTH_THREADS=$(LANE_PROOF_THREADS) \
	    $(SYNTH) $(@D)/in/syn $(LANE_SOURCES) $$candidate $(@D)/in/candidate.sv > $(@D)/synth.log 2>&1
	sed -e 's|@LIBERTY@|$(EQ_LIBERTY)|' -e 's|@THREADS@|$(LANE_PROOF_THREADS)|' \
	    -e 's|@BUDGET@|$(LANE_PROOF_BUDGET)|' tools/lane_proof.yaml > $(@D)/job.yaml
	cd "$$(realpath $(@D))" || exit 5; start=$$(date +%s); $(EQCHECK) job.yaml > run.log 2>&1; status=$$?; \
	    { grep 'Verdict' run.log | tail -1; echo "exit $$status after $$(($$(date +%s) - start)) s"; } > verdict.txt; \
	    cat verdict.txt; test $$status = 0 && cp verdict.txt result.rpt
