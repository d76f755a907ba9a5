# LAYOUT THROUGH PLACEMENT
FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/pothole_mcs.v
FLOW_SDC ?= constraints/pothole_mcs.sdc
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v $(or $(PNR),openroad))
FLOW_PICTURE ?= doc/images/pothole_mcs_place.png

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS := $(CURDIR)/$(FLOW_BUILD)/orfs/results/asap7/pothole_mcs/base
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef $(FLOW_PLATFORM)/lef/fakeram7_64x28.lef
FLOW_SLOW_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x28.lib
# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so it is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pdn.tcl \
  $(wildcard $(FLOW_DIR)/hooks/*.tcl) $(wildcard $(FLOW_DIR)/pins/*.txt)

# The netlist is copied in as the flow's own synthesis result, and -o keeps
# make from redoing that stage or any stage that a target restarts from.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs FLOW_DIR=$(CURDIR)/$(FLOW_DIR) FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) \
  FLOW_NETLIST=$(CURDIR)/$(FLOW_NETLIST) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_WRITE_DEF = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/write_def.tcl

.PHONY: floorplan place place-full picture check-floorplan check-floorplan-fault check-flow-faults

floorplan: $(FLOW_BUILD)/2_floorplan.def
place: $(FLOW_BUILD)/3_place_gp.def
place-full: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_INPUTS)
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/floorplan
	mkdir -p $(FLOW_RESULTS)
	$(FLOW_PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --pins $(FLOW_DIR)/pins --out $(FLOW_BUILD)/floorplan
	cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/2_floorplan.odb
	FLOW_ODB=$(FLOW_BUILD)/2_floorplan.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

$(FLOW_BUILD)/3_place_gp.def: $(FLOW_BUILD)/2_floorplan.def
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_BUILD)/scan_chains.txt
	$(FLOW_ORFS) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/3_place_gp.odb
	FLOW_ODB=$(FLOW_BUILD)/3_place_gp.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place_gp.def
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_6_* $(FLOW_RESULTS)/3_place.*
	$(FLOW_ORFS) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc \
	  -o $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_BUILD)/3_place.odb
	FLOW_ODB=$(FLOW_BUILD)/3_place.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)
	$(FLOW_PYTHON) $(FLOW_DIR)/timing_triage.py $(FLOW_BUILD)/place_paths.rpt > $(FLOW_BUILD)/place_triage.txt

# CHECKS
FLOW_CHECK = $(FLOW_PYTHON) scripts/check_floorplan.py --lef-dir $(FLOW_PLATFORM)/lef --config $(FLOW_DIR)/config.mk \
  --pins $(FLOW_DIR)/pins --limits signoff/pothole_mcs.limits.toml

check-floorplan: $(FLOW_BUILD)/3_place_gp.def
	$(FLOW_CHECK) --def $< --start-def $(FLOW_BUILD)/2_floorplan.def

# The faulty floorplan is the real one with one retry list turned round.
check-floorplan-fault: $(FLOW_BUILD)/2_floorplan.def
	sed -f tests/cases/floorplan_fault.sed $< > $(FLOW_BUILD)/floorplan_fault.def
	! cmp -s $< $(FLOW_BUILD)/floorplan_fault.def
	! $(FLOW_CHECK) --stage floorplan --def $(FLOW_BUILD)/floorplan_fault.def > $(FLOW_BUILD)/check_floorplan_fault.log
	grep "^FAIL" $(FLOW_BUILD)/check_floorplan_fault.log
	grep -q "^FAIL macro orientation" $(FLOW_BUILD)/check_floorplan_fault.log

# Each CI check of the hooks must reject a spoiled copy of the floorplan.
check-flow-faults: $(FLOW_BUILD)/2_floorplan.def
	FLOW_ODB=$(FLOW_BUILD)/2_floorplan.odb FLOW_LIBS='$(FLOW_SLOW_LIBS)' \
	  $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit tests/cases/flow_checks_fault.tcl

# PICTURE
# Drawn by the open tool from the DEF, since the flow's database is not readable there.
picture: $(FLOW_BUILD)/3_place.def
	mkdir -p $(dir $(FLOW_PICTURE))
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(FLOW_PICTURE) FLOW_LEFS='$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)' \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/picture.tcl
