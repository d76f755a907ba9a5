# HAND-OFF VIEWS
# Built from the final layout in VIEWS_FLOW: GDS, DEF, LEF abstract, netlist,
# parasitics, one SDC a mode and one Liberty model a corner.
VIEWS_FLOW ?= $(FLOW_BUILD)
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_READ ?= $(VIEWS_DIR)/read
VIEWS_THREADS ?= 2
VIEWS_COMMITTED ?= views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift mbist

VIEWS_ODB := $(VIEWS_FLOW)/6_final.odb
VIEWS_DEF := $(VIEWS_FLOW)/final.def
VIEWS_GDS := $(VIEWS_FLOW)/final.gds
VIEWS_NLDM := $(FLOW_PLATFORM)/lib/NLDM
VIEWS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach kind,L R SL SRAM,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef $(FLOW_PLATFORM)/lef/fakeram7_64x28.lef

# Every Vt of a corner, as the sign-off times it. The flop files are
# run-time copies (below).
views_libs = $(foreach vt,RVT LVT SLVT,$(VIEWS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(VIEWS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(VIEWS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(MACRO_LIBS)
VIEWS_SEQ_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(foreach vt,RVT LVT SLVT,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/pothole_mcs,.gds .def .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pothole_mcs_$(corner).spef $(VIEWS_DIR)/pothole_mcs_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/pothole_mcs_$(mode).sdc)

.PHONY: views views-commit views-read
views: $(VIEWS_FILES) $(VIEWS_DIR)/scan_description.stamp

# LAYOUT AS SIGNED OFF
$(VIEWS_DIR)/pothole_mcs.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pothole_mcs.def: $(VIEWS_DEF)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS_DIR)/pothole_mcs.lef $(VIEWS_DIR)/pothole_mcs.v &: $(VIEWS_ODB) tools/views.tcl flow/views/lef_finish.py
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_WORK)/abstract.lef VIEWS_NETLIST=$(VIEWS_DIR)/pothole_mcs.v \
	  $(PNR) -no_init -threads $(VIEWS_THREADS) -exit tools/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	$(PYTHON) flow/views/lef_finish.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/finished.lef
	grep -v '^# generated-by: ' $(VIEWS_WORK)/finished.lef > $(VIEWS_DIR)/pothole_mcs.lef

# PARASITICS
# The sign-off's extraction, run again on this layout. It has one rules
# model, so every corner gets the same file.
$(VIEWS_WORK)/extracted.spef: $(VIEWS_DEF) flow/views/extract.tcl
	mkdir -p $(@D)
	VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_DEF=$(VIEWS_DEF) VIEWS_SETRC=$(FLOW_PLATFORM)/setRC.tcl \
	  VIEWS_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@.part \
	  openroad -no_splash -no_init -threads 1 -exit flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	test -s $@.part
	mv $@.part $@

$(VIEWS_DIR)/pothole_mcs_%.spef: $(VIEWS_WORK)/extracted.spef
	cp $< $@

# FLOP LIBRARIES
# The clock gate's arcs carry a when condition on ENA and SE, so OpenSTA
# passes no edge through a gate whose enable is held, and its registers go
# untimed. The copies drop the condition, as the sign-off's do.
$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! cmp -s $< $@

# SDC OF EACH MODE
$(VIEWS_DIR)/pothole_mcs_%.sdc: $(VIEWS_DIR)/pothole_mcs.v $(VIEWS_WORK)/extracted.spef constraints/%.sdc \
    constraints/pothole_mcs.sdc flow/views/mode_sdc.tcl $(VIEWS_SEQ_LIBS)
	VIEWS_LIBS_SS='$(call views_libs,SS)' VIEWS_LIBS_TT='$(call views_libs,TT)' VIEWS_LIBS_FF='$(call views_libs,FF)' \
	  VIEWS_NETLIST=$(VIEWS_DIR)/pothole_mcs.v VIEWS_SPEF=$(VIEWS_WORK)/extracted.spef VIEWS_MODE=$* \
	  VIEWS_CONSTRAINTS=constraints VIEWS_SDC=$@ VIEWS_DEF=$(realpath $(VIEWS_DEF)) \
	  VIEWS_DEF_MD5=$$(md5sum < $(VIEWS_DEF) | cut -c1-32) \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/mode_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	grep '^mean arrival' $(VIEWS_WORK)/sdc_$*.log

# TIMING MODELS
# The driving cell at the clock port would go into every arc, so the model
# is written from the functional SDC without it.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/pothole_mcs_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/pothole_mcs_%.lib: $(VIEWS_ODB) $(VIEWS_WORK)/extracted.spef $(VIEWS_WORK)/model.sdc tools/views_liberty.tcl \
    $(VIEWS_SEQ_LIBS)
	VIEWS_LIBS='$(call views_libs,$*)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_WORK)/extracted.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_CORNER=$* VIEWS_LIB=$(VIEWS_WORK)/model_$*.lib \
	  $(PNR) -no_init -threads $(VIEWS_THREADS) -exit tools/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	{ echo "/* Generated by make views from the final layout at the $* corner. Do not edit by hand. */"; \
	  grep -v '^/\* generated-by: ' $(VIEWS_WORK)/model_$*.lib; } > $@

# SCAN CHAINS
# The chain description is written by the scan-description target, as text
# or JSON, and copied as it is.
$(VIEWS_DIR)/scan_description.stamp: scan-description
	mkdir -p $(@D)
	found=0; for kind in txt json; do \
	  if test -f $(FLOW_BUILD)/scan_description.$$kind; then cp $(FLOW_BUILD)/scan_description.$$kind $(VIEWS_DIR)/; found=1; fi; \
	done; test $$found -eq 1 || { echo "no $(FLOW_BUILD)/scan_description.txt or .json"; exit 1; }
	touch $@

# COMMITTED COPIES
# The LEF and the Liberty models are committed under views/, and the
# sign-off's rebuilt check compares them with a fresh build. The router's
# own stamp line is left out of both, so the views name no tool.
views-commit: $(VIEWS_DIR)/pothole_mcs.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pothole_mcs_$(corner).lib)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/
