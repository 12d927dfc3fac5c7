# Commands of the flow's steps. Every option of the synthesis and layout tools stands here or in
# tools/synth.tcl; the stage scripts under flow/ keep to OpenROAD's commands.

# synthesis: the script reads constraints/func.sdc, which may read the kit's Liberty headers
SYNTH = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 gatesyn tools/synth.tcl

# floorplan, power grid and placement, eight threads
PNR = laypnr -threads 8 -exit

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
