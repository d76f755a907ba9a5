# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/cts_args.mk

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

$(SYNTH_NETLIST): $(call content_key,$(SYNTH_DIR)/keys/synth,tools/synth.tcl constraints/pothole_mcs.sdc \
    $(wildcard design.json) $(RTL_FILES),$(SYNTH) $(SYNTH_LIBS) $(MACRO_NAMES) $(RTL_INCLUDES) $(SYNTH_PARAMETERS))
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
# functional logic is compared and the chains are not. The synthesis stages
# must come from the run that made the flow's netlist, because they pair the
# registers of both sides.
EQUIV_ODB ?= build/flow/3_place_gp.odb
EQUIV_WORK ?= build/equiv_work
EQUIV_NETLIST ?= $(EQUIV_WORK)/place_gp.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S ?= 600
EQUIV_THREADS ?= 4
EQUIV_GOLDEN_X ?= free
EQUIV_REF := $(EQUIV_WORK)/ref/ref.v

$(EQUIV_WORK)/place_gp.v: $(call content_key,$(EQUIV_WORK)/keys/place_gp,$(EQUIV_ODB) tools/write_netlist.tcl,$(PNR) $(EQUIV_THREADS))
	mkdir -p $(@D)
	NETLIST_ODB=$(EQUIV_ODB) NETLIST_V=$@ $(PNR) -no_init -threads $(EQUIV_THREADS) -exit tools/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

$(EQUIV_REF): $(call content_key,$(EQUIV_WORK)/keys/ref,tools/tools.mk $(wildcard design.json) $(RTL_FILES))
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(@D)
	$(SYNTH) ref --top pothole_mcs $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(MACRO_NAMES)) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --all-boxes --remove-port scan_out \
	    --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/ref.log; exit 1; }

# Lockup latches sit between chain segments. The job script fails if one
# loads anything but a scan input, and they stay in the netlist copy.
# $(call equiv_job,NETLIST,FOLDER[,WALL[,OPTIONS]]) lays out a job and runs
# the check, and leaves the exit code of the check in FOLDER/status. OPTIONS
# go to the job script, such as more --constant inputs.
equiv_job = $(PYTHON) tools/equiv_prepare.py --job $(2) --reference $(EQUIV_REF) --netlist $(1) \
	    --stages $(EQUIV_STAGES) --top pothole_mcs --remove-port scan_out \
	    --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' --scan-only 'DLL*/Q' --scan-input SI \
	    --clock ck_mc --clock hclk --reset mc_rst_n=0 --reset hresetn=0 --constant scan_en=0 \
	    $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(EQUIV_THREADS) --wall $(or $(3),$(EQUIV_WALL_S)) --golden-x $(EQUIV_GOLDEN_X) $(4) \
	&& cd "$$(realpath $(2))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; } \
	&& grep -v 'search is at work' run.log | tail -3

.PHONY: equiv equiv-fault equiv-deep-faults
equiv: $(EQUIV_REF) $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	$(call equiv_job,$(EQUIV_NETLIST),$(EQUIV_WORK)/job)
	@status=$$(cat $(EQUIV_WORK)/job/status); test "$$status" -eq 0 || { echo "equivalence check exit $$status"; exit 1; }

# A copy of the netlist with one gate changed must be found different:
# exit 1 with a difference, never 2 (no answer).
equiv-fault: $(EQUIV_REF) $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	mkdir -p $(EQUIV_WORK)
	sed -f tests/cases/equiv_fault.sed $(EQUIV_NETLIST) > $(EQUIV_WORK)/place_gp_fault.v
	! cmp -s $(EQUIV_NETLIST) $(EQUIV_WORK)/place_gp_fault.v
	$(call equiv_job,$(EQUIV_WORK)/place_gp_fault.v,$(EQUIV_WORK)/fault)
	@status=$$(cat $(EQUIV_WORK)/fault/status); test "$$status" -eq 1 || { echo "equivalence check exit $$status, not 1"; exit 1; }
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_WORK)/fault/run.log

# Single-gate faults that eqcheck shows only after the wall of make equiv.
# Each case has to end NOT-EQUIVALENT within EQUIV_DEEP_WALL_S, and a case
# without an answer fails the target. Not part of CI.
# The case script lists the inputs that a case holds. Each is quoted for the
# job file, because bit names hold brackets, and globbing is off so that the
# shell leaves the brackets alone.
EQUIV_DEEP_WALL_S ?= 1200
EQUIV_DEEP_CASES ?= port_gate first_and2

equiv-deep-faults: $(EQUIV_REF) $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@set -f; failed=0; for case in $(EQUIV_DEEP_CASES); do \
	    $(PYTHON) tests/cases/equiv_deep_faults.py --case $$case --netlist $(EQUIV_NETLIST) \
	        --out $(EQUIV_WORK)/fault_$$case.v --held $(EQUIV_WORK)/fault_$$case.held $(addprefix --lib ,$(SYNTH_LIBS)) || exit 1; \
	    held=$$(sed "s/^\([^=]*\)=/--constant '\1'=/" $(EQUIV_WORK)/fault_$$case.held); \
	    start=$$(date +%s); \
	    ( $(call equiv_job,$(EQUIV_WORK)/fault_$$case.v,$(EQUIV_WORK)/fault_$$case,$(EQUIV_DEEP_WALL_S),$$held) ); \
	    status=$$(cat $(EQUIV_WORK)/fault_$$case/status 2>/dev/null); \
	    echo "$$case: exit $${status:-none} after $$(( $$(date +%s) - start )) s"; \
	    test "$$status" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_WORK)/fault_$$case/run.log || failed=1; \
	done; test $$failed -eq 0

# The placed netlist and the fault copy of one deep case run side by side in
# the simulator on the same inputs, from a reset of 16 cycles: the directed
# run of tests/sim/equiv_fault_tb.sv and one random run for each seed. Every
# run must show a difference at an output. The same runs with the netlist
# against a copy of itself must show none.
EQUIV_SIM_CASE ?= first_and2
EQUIV_SIM_SEEDS ?= 1 2 3 4
EQUIV_SIM_DIR := $(EQUIV_WORK)/sim_$(EQUIV_SIM_CASE)

.PHONY: equiv-deep-fault-sim
equiv-deep-fault-sim: $(EQUIV_NETLIST) tests/cases/equiv_deep_faults.py tests/sim/equiv_fault_tb.sv
	mkdir -p $(EQUIV_SIM_DIR)
	$(PYTHON) tests/cases/equiv_deep_faults.py --case $(EQUIV_SIM_CASE) --netlist $(EQUIV_NETLIST) \
	    --out $(EQUIV_SIM_DIR)/fault.v $(addprefix --lib ,$(SYNTH_LIBS))
	sed 's/^module pothole_mcs (/module pothole_mcs_fault (/' $(EQUIV_SIM_DIR)/fault.v > $(EQUIV_SIM_DIR)/fault_top.v
	sed 's/^module pothole_mcs (/module pothole_mcs_fault (/' $(EQUIV_NETLIST) > $(EQUIV_SIM_DIR)/same_top.v
	$(SIM_CELLS) --netlist $(EQUIV_NETLIST) --netlist $(EQUIV_SIM_DIR)/fault.v -o $(EQUIV_SIM_DIR)/cells.v
	@failed=0; for pair in fault same; do for run in directed $(EQUIV_SIM_SEEDS); do \
	    case $$run in directed) args="+directed";; *) args="+seed=$$run";; esac; \
	    log=$(EQUIV_SIM_DIR)/$${pair}_$$run.log; \
	    $(SIM) sim $(SIM_OPTIONS) $(SIM_NETLIST_OPTIONS) --timescale 1ns/1ps --top equiv_fault_tb \
	        $(EQUIV_SIM_DIR)/cells.v $(SIM_MODELS) $(EQUIV_NETLIST) $(EQUIV_SIM_DIR)/$${pair}_top.v \
	        tests/sim/equiv_fault_tb.sv $$args +cycles=3000 > $$log 2>&1; status=$$?; \
	    result=$$(grep -E '^(NO )?DIFFERENCE' $$log); \
	    echo "$$pair $$run: $${result:-no result, simulator exit $$status}"; \
	    test $$status -eq 0 || failed=1; \
	    case $$pair in fault) echo "$$result" | grep -q '^DIFFERENCE' || failed=1;; \
	        same) echo "$$result" | grep -q '^NO DIFFERENCE' || failed=1;; esac; \
	done; done; test $$failed -eq 0
