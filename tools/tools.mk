# Commands of the flow's steps. Every option of the synthesis, layout and equivalence tools stands
# here, in tools/synth.tcl or in tools/eqcheck.yaml; the stage scripts under flow/ keep to
# OpenROAD's commands.

# synthesis: the script reads constraints/func.sdc, which may read the kit's Liberty headers
SYNTH = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 gatesyn tools/synth.tcl

# floorplan, power grid, placement, clock tree, routing and ECO, eight threads, with the hooks
# that hold the layout tool's own commands and options
PNR = FLOW_HOOKS=tools/hooks laypnr -threads 8 -exit

# equivalence: the RTL as a word-level reference, with the clock gate cell and the macros from
# their Liberty files, and without the scan outputs, which the functional netlist does not have
EQ_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_MACROS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(EQ_KIT)/$(macro).lib)
REFERENCE = gatesyn ref --top iht --remove-port scan_out \
    $(foreach lib,$(EQ_KIT)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQ_MACROS),--lib $(lib))
EQ_CELLS = $(foreach vt,LVT RVT SLVT,$(EQ_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQ_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQ_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(EQ_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_LIBERTY = [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_CELLS) $(EQ_MACROS),"$(lib)"))]
comma := ,
EQCHECK = eqcheck --config

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; \
    eqcheck --version 2>&1 | head -1)
