# UNIT PICTURE
# The placed cells coloured by unit, beside the figures behind the placement notes of the plan.
UNIT_DEF ?= $(BUILD)/final.def
UNIT_PATHS ?= $(BUILD)/final_paths.rpt

.PHONY: unit-picture
unit-picture: $(BUILD)/units.png doc/units.png

$(BUILD)/units.png $(BUILD)/units.rpt &: $(UNIT_DEF) $(UNIT_PATHS) scripts/unit_picture.py
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/unit_picture.py $(UNIT_DEF) $(BUILD)/units.png $(BUILD)/units.rpt $(UNIT_PATHS)

# Cut down like the layout picture, to 560 pixels and 64 colours.
doc/units.png: $(BUILD)/units.png
	convert $< -resize 560x -colors 64 $@
