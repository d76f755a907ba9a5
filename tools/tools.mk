# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# RTL FROM design.json
design_key = $(shell test -f design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)

# LIBERTY
# Slow corner, LVT and SLVT. The macros come last because their views are in
# ns and pF and the first file sets the units.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
MACRO_NAMES := fakeram7_256x32 fakeram7_64x28

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pothole_mcs.v
SYNTH_SDC := $(SYNTH_DIR)/pothole_mcs.sdc
SYNTH_PARAMETERS ?=

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/pothole_mcs.sdc $(wildcard design.json) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH) tools/synth.tcl $(SYNTH_DIR) ($(words $(RTL_FILES)) RTL files), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_LIBERTY="$(SYNTH_LIBS)" SYNTH_MACROS="$(MACRO_NAMES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	RTL_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/pothole_mcs.sdc $(SYNTH_SDC)
	@grep -E 'FLOW-04[0-6]|SLVT share' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The last netlist of the flow, scan-inserted and globally placed, against
# the RTL. scan_out is removed from both sides and scan_en held at 0, so the
# functional logic is compared and the chains are not.
EQUIV_ODB ?= build/flow/3_place_gp.odb
EQUIV_NETLIST ?= $(SYNTH_DIR)/flow_place_gp.v
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_WALL_S ?= 1800

$(SYNTH_DIR)/flow_place_gp.v: $(EQUIV_ODB) tools/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_V=$@ $(PNR) -no_init -threads 4 -exit tools/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

.PHONY: equiv
equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top pothole_mcs $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(MACRO_NAMES)) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --all-boxes --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_prepare.py --job $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --top pothole_mcs --remove-port scan_out --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
	    --clock ck_mc --clock hclk --constant scan_en=0 $(addprefix --lib ,$(SYNTH_LIBS)) --wall $(EQUIV_WALL_S)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
