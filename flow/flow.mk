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
FLOW_STAGE_HOOKS := $(addprefix $(FLOW_DIR)/hooks/,pre_cts.tcl post_cts.tcl scan_reorder.tcl pre_global_route.tcl post_global_route.tcl \
  final_timing.tcl)
# Release 2.1 has fewer cells than the release that set the slot, so the die
# is taken from that release's layout rather than from the cell area.
FLOW_SLOT := views/release_1_0/pothole_mcs_pins.def
FLOW_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pdn.tcl $(FLOW_SLOT) \
  $(filter-out $(FLOW_STAGE_HOOKS),$(wildcard $(FLOW_DIR)/hooks/*.tcl)) $(wildcard $(FLOW_DIR)/pins/*.txt)

# The netlist is copied in as the flow's own synthesis result, and -o keeps
# make from redoing that stage or any stage that a target restarts from.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs FLOW_DIR=$(CURDIR)/$(FLOW_DIR) FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) \
  FLOW_NETLIST=$(CURDIR)/$(FLOW_NETLIST) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_WRITE_DEF = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/write_def.tcl

# STAGE KEYS
# Every stage's key holds the thread count and the options of the flow, and
# the database and constraints that it takes over from the stage before.
FLOW_KEYS := $(FLOW_BUILD)/keys
FLOW_KEY_VALUES := $(FLOW_THREADS) $(FLOW_DONT_USE) $(FLOW_HOME) $(OPENROAD_EXE)

# Each stage writes its database and constraints with its DEF. The rules
# have no recipe and only keep a parallel make from reading them too early.
$(addprefix $(FLOW_BUILD)/,2_floorplan.odb 3_place_gp.odb 3_place.odb 4_cts.odb 5_route.odb 5_eco.odb): $(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.def
$(FLOW_BUILD)/4_cts.sdc: $(FLOW_BUILD)/4_cts.def
$(FLOW_BUILD)/5_route.sdc: $(FLOW_BUILD)/5_route.def
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.def

.PHONY: floorplan place place-full cts route final picture check-floorplan check-floorplan-fault check-flow-faults \
  check-clocks check-clocks-fault check-layout check-own-faults picture-final

floorplan: $(FLOW_BUILD)/2_floorplan.def
place: $(FLOW_BUILD)/3_place_gp.def
place-full: $(FLOW_BUILD)/3_place.def
cts: $(FLOW_BUILD)/4_cts.def
route: $(FLOW_BUILD)/5_route.def
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/2_floorplan.def: $(call content_key,$(FLOW_KEYS)/floorplan,$(FLOW_INPUTS),$(FLOW_KEY_VALUES))
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/floorplan
	mkdir -p $(FLOW_RESULTS)
	$(FLOW_PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --pins $(FLOW_DIR)/pins --slot $(FLOW_SLOT) --out $(FLOW_BUILD)/floorplan
	cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/2_floorplan.odb
	FLOW_ODB=$(FLOW_BUILD)/2_floorplan.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

$(FLOW_BUILD)/3_place_gp.def: $(call content_key,$(FLOW_KEYS)/place_gp,$(addprefix $(FLOW_BUILD)/2_floorplan,.def .odb), \
  $(FLOW_KEY_VALUES))
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_BUILD)/scan_chains.txt
	$(FLOW_ORFS) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/3_place_gp.odb
	FLOW_ODB=$(FLOW_BUILD)/3_place_gp.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

$(FLOW_BUILD)/3_place.def: $(call content_key,$(FLOW_KEYS)/place,$(addprefix $(FLOW_BUILD)/3_place_gp,.def .odb), \
  $(FLOW_KEY_VALUES))
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_6_* $(FLOW_RESULTS)/3_place.*
	$(FLOW_ORFS) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc \
	  -o $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_BUILD)/3_place.odb
	FLOW_ODB=$(FLOW_BUILD)/3_place.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)
	$(FLOW_PYTHON) $(FLOW_DIR)/timing_triage.py $(FLOW_BUILD)/place_paths.rpt > $(FLOW_BUILD)/place_triage.txt

# LAYOUT FROM PLACEMENT
FLOW_PLACED := -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc -o $(FLOW_RESULTS)/3_3_place_gp.odb \
  -o $(FLOW_RESULTS)/3_6_place_repair_timing.odb -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc
FLOW_CTS_DONE := $(FLOW_PLACED) -o $(FLOW_RESULTS)/4_1_cts.odb -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc
FLOW_ROUTED := $(FLOW_CTS_DONE) -o $(FLOW_RESULTS)/5_1_grt.odb -o $(FLOW_RESULTS)/5_2_route.odb \
  -o $(FLOW_RESULTS)/5_3_fillcell.odb -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_RESULTS)/5_route.sdc

# Each stage starts from the database that the stage before saved in the
# build folder, so a stage can be run again alone.
$(FLOW_BUILD)/4_cts.def: $(call content_key,$(FLOW_KEYS)/cts,$(addprefix $(FLOW_BUILD)/3_place,.def .odb) \
  $(addprefix $(FLOW_DIR)/hooks/,pre_cts.tcl post_cts.tcl scan_reorder.tcl) tools/cts_balance.tcl tools/cts_args.mk,$(FLOW_KEY_VALUES))
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	cp $(FLOW_BUILD)/3_place.odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) $(FLOW_PLACED) $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/4_cts.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_BUILD)/4_cts.sdc
	FLOW_ODB=$(FLOW_BUILD)/4_cts.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

# The router accepts edges over their adjusted capacity where it sees free
# tracks, so the last congestion table of global routing and the congestion
# reports of the reroutes after each repair are read here, and detailed
# routing starts only if none of them is over.
FLOW_LOGS := $(CURDIR)/$(FLOW_BUILD)/orfs/logs/asap7/pothole_mcs/base
FLOW_REPORTS := $(CURDIR)/$(FLOW_BUILD)/orfs/reports/asap7/pothole_mcs/base
FLOW_OVERFLOW = scripts/route_overflow.sh

$(FLOW_BUILD)/5_route.def: $(call content_key,$(FLOW_KEYS)/route,$(addprefix $(FLOW_BUILD)/4_cts,.def .odb .sdc) \
  $(addprefix $(FLOW_DIR)/hooks/,pre_global_route.tcl post_global_route.tcl),$(FLOW_KEY_VALUES))
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/congestion*.rpt
	cp $(FLOW_BUILD)/4_cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/4_cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_ORFS) $(FLOW_CTS_DONE) $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/5_1_grt.odb
	$(FLOW_OVERFLOW) $(FLOW_LOGS)/5_1_grt.log $(FLOW_REPORTS)
	$(FLOW_ORFS) $(FLOW_CTS_DONE) -o $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/5_route.sdc
	FLOW_ODB=$(FLOW_BUILD)/5_route.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF)

# POST-ROUTE ECO
# The stage times the routed and filled database in every mode at both
# corners on extracted parasitics. Where something misses, it repairs,
# legalizes the changed cells, routes and fills again, and a second session
# must find the written database clean. Where nothing misses, the input is
# copied as it is. $(call flow_eco,ODB,SDC,OUT,REPORT,LOG) runs it. The repair
# aims at 25 ps of setup slack, the specification's allowance for skew at SS,
# where it runs at all.
FLOW_ECO_SETUP_AIM := 25
FLOW_ECO_INPUTS := $(FLOW_DIR)/eco.tcl tools/eco_repair.tcl tools/eco_route.tcl $(FLOW_DIR)/hooks/layer_rc.tcl \
  $(FLOW_DIR)/hooks/pre_global_route.tcl
flow_eco = rm -f $(4) && \
	{ $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=$(5) ECO_INPUT=$(abspath $(1)) \
	  ECO_SDC=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3)) ECO_REPORT=$(abspath $(4)) ECO_SETUP_AIM=$(FLOW_ECO_SETUP_AIM) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }; } && \
	{ cmp -s $(1) $(3) || $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=$(5)_check \
	  ECO_INPUT=$(abspath $(3)) ECO_SDC=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3)) ECO_REPORT=$(abspath $(4)) \
	  ECO_CHECK_ONLY=1 > $(3).check.log 2>&1 || { cat $(4); tail -20 $(3).check.log; exit 1; }; } && \
	cat $(4)

.PHONY: eco eco-fault
eco: $(FLOW_BUILD)/5_eco.def

# The unchanged DEF is copied without its date, which would be older than
# the stage's key.
$(FLOW_BUILD)/5_eco.def: $(call content_key,$(FLOW_KEYS)/eco,$(addprefix $(FLOW_BUILD)/5_route,.def .odb .sdc) $(FLOW_ECO_INPUTS), \
  $(FLOW_KEY_VALUES) $(FLOW_ECO_SETUP_AIM))
	$(call flow_eco,$(FLOW_BUILD)/5_route.odb,$(FLOW_BUILD)/5_route.sdc,$(FLOW_BUILD)/5_eco.odb,$(FLOW_BUILD)/eco.rpt,5_4_eco)
	if cmp -s $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_eco.odb; then cp $(FLOW_BUILD)/5_route.def $@; \
	else FLOW_ODB=$(FLOW_BUILD)/5_eco.odb FLOW_DEF=$@ $(FLOW_WRITE_DEF); fi

# The fault case plants setup and hold misses in a copy of the routed
# database and passes only when the stage reports them before and none after.
FLOW_ECO_FAULT := $(FLOW_BUILD)/eco_fault
eco-fault: $(FLOW_BUILD)/5_route.def $(FLOW_ECO_INPUTS) tests/cases/eco_fault.tcl
	rm -rf $(FLOW_ECO_FAULT)
	mkdir -p $(FLOW_ECO_FAULT)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_fault.tcl RUN_LOG_NAME_STEM=eco_fault_plant \
	  ECO_INPUT=$(abspath $(FLOW_BUILD)/5_route.odb) ECO_SDC=$(abspath $(FLOW_BUILD)/5_route.sdc) \
	  ECO_OUTPUT=$(abspath $(FLOW_ECO_FAULT)/planted.odb) > $(FLOW_ECO_FAULT)/plant.log 2>&1
	grep "^plant:" $(FLOW_ECO_FAULT)/plant.log
	$(call flow_eco,$(FLOW_ECO_FAULT)/planted.odb,$(FLOW_BUILD)/5_route.sdc,$(FLOW_ECO_FAULT)/eco.odb,$(FLOW_ECO_FAULT)/eco.rpt,eco_fault)
	$(FLOW_PYTHON) tests/cases/eco_fault_check.py $(FLOW_ECO_FAULT)/eco.rpt

# The GDS is streamed and merged by KLayout from the final DEF.
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds &: $(call content_key,$(FLOW_KEYS)/final,$(addprefix $(FLOW_BUILD)/5_eco,.def .odb) \
  $(FLOW_BUILD)/5_route.sdc $(FLOW_DIR)/hooks/final_timing.tcl,$(FLOW_KEY_VALUES))
	rm -f $(FLOW_RESULTS)/6_*
	cp $(FLOW_BUILD)/5_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_ORFS) $(FLOW_ROUTED) $(FLOW_RESULTS)/6_final.gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_BUILD)/final.spef
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds

# CHECKS
FLOW_CHECK_INPUTS = --lef-dir $(FLOW_PLATFORM)/lef --config $(FLOW_DIR)/config.mk --pins $(FLOW_DIR)/pins \
  --limits signoff/pothole_mcs.limits.toml
FLOW_CHECK = $(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_CHECK_INPUTS)
OWN_CHECKS ?= build/own_checks

check-floorplan: $(FLOW_BUILD)/3_place_gp.def
	$(FLOW_CHECK) --def $< --start-def $(FLOW_BUILD)/2_floorplan.def

# The faulty floorplan is the real one with one retry list turned round.
check-floorplan-fault: $(FLOW_BUILD)/2_floorplan.def
	sed -f tests/cases/floorplan_fault.sed $< > $(FLOW_BUILD)/floorplan_fault.def
	! cmp -s $< $(FLOW_BUILD)/floorplan_fault.def
	! $(FLOW_CHECK) --stage floorplan --def $(FLOW_BUILD)/floorplan_fault.def > $(FLOW_BUILD)/check_floorplan_fault.log
	grep "^FAIL" $(FLOW_BUILD)/check_floorplan_fault.log
	grep -q "^FAIL macro orientation" $(FLOW_BUILD)/check_floorplan_fault.log

# The routed layout gets every check of the floorplan script, scan chains and
# SLVT share included. The floorplan is read for the starting utilization but
# is no prerequisite, so a missing one fails the check instead of rerunning
# the flow.
check-layout: $(FLOW_BUILD)/final.def
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; $(FLOW_CHECK) --stage final --def $< --start-def $(FLOW_BUILD)/2_floorplan.def | tee $(OWN_CHECKS)/check_layout.log

# Each case spoils one input of the floorplan script and passes only when the
# script fails with that item's FAIL line. One case runs alone as
# check-own-fault-NAME.
OWN_FAULTS = $(FLOW_PYTHON) scripts/check_own_faults.py $(FLOW_CHECK_INPUTS) --floorplan $(FLOW_BUILD)/2_floorplan.def \
  --placed $(FLOW_BUILD)/3_place_gp.def --legal $(FLOW_BUILD)/3_place.def --out $(OWN_CHECKS)/faults
OWN_FAULT_LAYOUTS = $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/3_place_gp.def $(FLOW_BUILD)/3_place.def

check-own-faults: $(OWN_FAULT_LAYOUTS)
	$(OWN_FAULTS)

check-own-fault-%: $(OWN_FAULT_LAYOUTS)
	$(OWN_FAULTS) $*

# Each CI check of the hooks must reject a spoiled copy of the floorplan.
# The overflow gate must stop on a congestion report of a reroute after
# repair, with a clean table in the log, and on one of the whole reroute
# that stands for it.
check-flow-faults: $(FLOW_BUILD)/2_floorplan.def
	FLOW_ODB=$(FLOW_BUILD)/2_floorplan.odb FLOW_LIBS='$(FLOW_SLOW_LIBS)' \
	  $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit tests/cases/flow_checks_fault.tcl
	rm -rf $(FLOW_BUILD)/overflow_fault && mkdir -p $(FLOW_BUILD)/overflow_fault
	cp tests/cases/overflow_fault.log $(FLOW_BUILD)/overflow_fault/5_1_grt.log
	cp tests/cases/overflow_fault.rpt $(FLOW_BUILD)/overflow_fault/congestion_post_repair_timing.rpt
	$(FLOW_OVERFLOW) $(FLOW_BUILD)/overflow_fault/5_1_grt.log $(FLOW_BUILD)/overflow_fault/empty
	! $(FLOW_OVERFLOW) $(FLOW_BUILD)/overflow_fault/5_1_grt.log $(FLOW_BUILD)/overflow_fault
	touch $(FLOW_BUILD)/overflow_fault/congestion_reroute.rpt
	$(FLOW_OVERFLOW) $(FLOW_BUILD)/overflow_fault/5_1_grt.log $(FLOW_BUILD)/overflow_fault
	cp tests/cases/overflow_fault.rpt $(FLOW_BUILD)/overflow_fault/congestion_reroute.rpt
	! $(FLOW_OVERFLOW) $(FLOW_BUILD)/overflow_fault/5_1_grt.log $(FLOW_BUILD)/overflow_fault

# CLOCK TREES ON THE FINAL LAYOUT
# Every corner and mode, from the final DEF and the extracted parasitics.
CLOCK_REPORT = $(FLOW_PYTHON) scripts/clock_report.py --platform $(FLOW_PLATFORM) --constraints constraints \
  --jobs $(FLOW_THREADS) --spef $(FLOW_BUILD)/final.spef

check-clocks: $(FLOW_BUILD)/final.def
	$(CLOCK_REPORT) --def $< --out $(FLOW_BUILD)/clocks

# The faulty layout has one leaf buffer of the ck_mc tree shrunk, which the
# slew limit at the typical corner must catch.
check-clocks-fault: $(FLOW_BUILD)/final.def
	$(FLOW_PYTHON) tests/cases/clock_fault.py $< $(FLOW_BUILD)/clock_fault.def
	! $(CLOCK_REPORT) --def $(FLOW_BUILD)/clock_fault.def --corners typical --modes func --out $(FLOW_BUILD)/clocks_fault \
	  > $(FLOW_BUILD)/clocks_fault.log
	grep "^FAIL" $(FLOW_BUILD)/clocks_fault.log
	grep -q "^FAIL .* clock slew" $(FLOW_BUILD)/clocks_fault.log

# PICTURES
# Drawn by the open tool from the DEF, since the flow's database is not readable there.
# $(call flow_picture,DEF,PNG[,WIDTH]) draws at 0.2 um a pixel, or WIDTH pixels wide.
FLOW_PICTURE_FINAL ?= doc/images/pothole_mcs_final.png
flow_picture = mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_IMAGE=$(2) $(if $(3),FLOW_IMAGE_WIDTH=$(3)) \
	  FLOW_LEFS='$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)' \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/picture.tcl

picture: $(FLOW_BUILD)/3_place.def
	$(call flow_picture,$<,$(FLOW_PICTURE))

# The README opens with this one, so it is drawn 900 pixels wide.
picture-final: $(FLOW_BUILD)/final.def
	$(call flow_picture,$<,$(FLOW_PICTURE_FINAL),900)

# Where SLVT sits: a copy of the final DEF with only the macros and the SLVT
# logic cells placed, drawn as the whole layout is.
FLOW_PICTURE_SLVT ?= doc/images/pothole_mcs_slvt.png
.PHONY: picture-slvt
picture-slvt: $(FLOW_BUILD)/final.def scripts/slvt_def.py
	$(FLOW_PYTHON) scripts/slvt_def.py $< $(FLOW_BUILD)/slvt_only.def
	$(call flow_picture,$(FLOW_BUILD)/slvt_only.def,$(FLOW_PICTURE_SLVT))

# PATH CLASSES
# Worst slack of each path class of the specification's budget table, with
# the flow's extracted parasitics, at each speed grade.
.PHONY: timing-classes
timing-classes: $(FLOW_BUILD)/final.def
	for grade in 8000 6800; do \
	  $(FLOW_PYTHON) scripts/path_classes.py --def $< --spef $(FLOW_BUILD)/final.spef --platform $(FLOW_PLATFORM) \
	    --grade $$grade --out $(FLOW_BUILD)/classes > $(FLOW_BUILD)/classes_$$grade.txt || exit 1; \
	  cat $(FLOW_BUILD)/classes_$$grade.txt; \
	done

# RELEASE 1.0'S SLOT
# The frozen check of the sign-off starts from the outline, rows, pins and
# macros of release 1.0's final layout. The committed file was written by
# make release-pins RELEASE_DEF=PATH from the final DEF that make final
# builds in a checkout of commit 0531334.
.PHONY: release-pins
release-pins:
	@test -n "$(RELEASE_DEF)" || { echo "RELEASE_DEF names no DEF"; exit 1; }
	$(FLOW_PYTHON) scripts/release_pins.py $(RELEASE_DEF) --release 1.0 > views/release_1_0/pothole_mcs_pins.def
