# UNIT PICTURE
# The placed cells coloured by unit, beside the figures behind the placement notes of the plan.
# UNIT_RUN names the run in the picture's title.
UNIT_DEF ?= $(BUILD)/final.def
UNIT_PATHS ?= $(BUILD)/final_paths.rpt
UNIT_RUN ?=

.PHONY: unit-picture
unit-picture: $(BUILD)/units.png doc/units.png

$(BUILD)/units.png $(BUILD)/units.rpt &: $(UNIT_DEF) $(UNIT_PATHS) scripts/unit_picture.py
	@mkdir -p $(BUILD)
	UNIT_RUN=$(UNIT_RUN) $(PYTHON) scripts/unit_picture.py $(UNIT_DEF) $(BUILD)/units.png $(BUILD)/units.rpt $(UNIT_PATHS)

# Cut down like the layout picture, to 560 pixels and 64 colours.
doc/units.png: $(BUILD)/units.png
	convert $< -resize 560x -colors 64 $@
