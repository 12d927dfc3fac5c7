# FROZEN NETLIST
# The working tree's netlist against one synthesized from the RTL of the frozen commit, with the
# same synthesis script and constraints. An edit of the assertions alone must leave the netlist as
# it was, so the two must match line for line, the synthesis tool's header line aside.
FROZEN ?= 49a8b3e
FROZEN_BUILD := $(BUILD)/frozen

.PHONY: freeze-check
freeze-check: $(BUILD)/synth/iht.v
	rm -rf $(FROZEN_BUILD) && mkdir -p $(FROZEN_BUILD)/tree
	git archive $(FROZEN) rtl | tar -x -C $(FROZEN_BUILD)/tree
	$(SYNTH) $(FROZEN_BUILD)/synth $(FROZEN_BUILD)/tree/rtl/iht_pkg.sv \
	    $$(LC_ALL=C ls $(FROZEN_BUILD)/tree/rtl/*.sv | grep -v '/iht_pkg.sv$$') \
	    > $(FROZEN_BUILD)/synth.log 2>&1 || { tail -30 $(FROZEN_BUILD)/synth.log; exit 1; }
	sed '1{/^\/\* generated-by: gatesyn /d}' $(FROZEN_BUILD)/synth/iht.v > $(FROZEN_BUILD)/frozen.v
	sed '1{/^\/\* generated-by: gatesyn /d}' $(BUILD)/synth/iht.v > $(FROZEN_BUILD)/current.v
	@if cmp -s $(FROZEN_BUILD)/frozen.v $(FROZEN_BUILD)/current.v; then \
	    echo "freeze-check: netlist of the working tree equals that of $(FROZEN)'s RTL," \
	        "$$(wc -l < $(FROZEN_BUILD)/current.v) lines: PASS"; \
	else \
	    diff $(FROZEN_BUILD)/frozen.v $(FROZEN_BUILD)/current.v > $(FROZEN_BUILD)/netlist.diff; \
	    echo "freeze-check: netlist of the working tree differs from that of $(FROZEN)'s RTL in" \
	        "$$(grep -c '^[<>]' $(FROZEN_BUILD)/netlist.diff) lines ($(FROZEN_BUILD)/netlist.diff): FAIL"; \
	    exit 1; \
	fi
