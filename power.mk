# POWER SPLIT
# The sign-off power of a build by group, unit, clock gate, register and clock tree level. The
# build is only read, so the split of another build can go to a folder of its own.
POWER_BUILD ?= build
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/iht
POWER_NETLIST ?= $(POWER_BUILD)/flow/final.v
POWER_OUT ?= $(POWER_BUILD)/power_split
POWER_SPLIT = $(PYTHON) scripts/power_split.py --limits signoff/iht.limits.toml

.PHONY: power-split power-split-faults
power-split:
	$(POWER_SPLIT) --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_OUT)
	@awk '/^1\. /{shown = 1} /^2\. /{shown = 0} shown' $(POWER_OUT)/split.rpt

# Damaged copies of the inputs must each fail, and the intact ones pass.
power-split-faults:
	PYTHON="$(PYTHON)" sh tests/power/faults.sh $(POWER_SIGNOFF) $(POWER_NETLIST)
