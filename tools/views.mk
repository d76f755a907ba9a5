# HAND-OFF VIEWS
# Built from the final layout in VIEWS_FLOW: GDS, DEF, LEF abstract, netlist,
# parasitics, one SDC a mode and speed grade (shift mode has one for both)
# and one Liberty model a corner.
VIEWS_FLOW ?= $(FLOW_BUILD)
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_READ ?= $(VIEWS_DIR)/read
VIEWS_THREADS ?= 2
VIEWS_COMMITTED ?= views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func_6800 mbist_6800 func_8000 mbist_8000 shift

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

VIEWS_KEYS := $(VIEWS_WORK)/keys

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/pothole_mcs,.gds .def .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pothole_mcs_$(corner).spef $(VIEWS_DIR)/pothole_mcs_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/pothole_mcs_$(mode).sdc)

.PHONY: views views-files views-commit views-read
VIEWS_JOBS ?= 5

# The views are written side by side, each by its own tool session, so the
# five SDC files and the three models take one session's time, not eight.
views:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files

views-files: $(VIEWS_FILES) $(VIEWS_DIR)/scan_description.stamp

# LAYOUT AS SIGNED OFF
$(VIEWS_DIR)/pothole_mcs.gds: $(call content_key,$(VIEWS_KEYS)/gds,$(VIEWS_GDS))
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/pothole_mcs.def: $(call content_key,$(VIEWS_KEYS)/def,$(VIEWS_DEF))
	mkdir -p $(@D)
	cp $(VIEWS_DEF) $@

# ABSTRACT AND NETLIST
# The router's netlist of the database stays in the work folder. The view
# is written below from the DEF, as the sign-off writes its own.
$(VIEWS_DIR)/pothole_mcs.lef $(VIEWS_WORK)/router.v &: $(call content_key,$(VIEWS_KEYS)/abstract,$(VIEWS_ODB) tools/views.tcl \
    flow/views/lef_finish.py,$(PNR) $(VIEWS_THREADS))
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_WORK)/abstract.lef VIEWS_NETLIST=$(VIEWS_WORK)/router.v \
	  $(PNR) -no_init -threads $(VIEWS_THREADS) -exit tools/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	$(PYTHON) flow/views/lef_finish.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/finished.lef
	grep -v '^# generated-by: ' $(VIEWS_WORK)/finished.lef > $(VIEWS_DIR)/pothole_mcs.lef

# The router writes the database's own net order and, read from the DEF,
# its own order of macro pins. OpenROAD from the DEF on the sign-off's LEF
# list gives the sign-off's netlist of the layout line for line, so the
# netlist view is written that way.
$(VIEWS_DIR)/pothole_mcs.v: $(call content_key,$(VIEWS_KEYS)/netlist,$(VIEWS_DEF) flow/views/netlist.tcl,$(VIEWS_LEFS))
	mkdir -p $(VIEWS_WORK)
	VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_DEF=$(VIEWS_DEF) VIEWS_NETLIST=$@.part \
	  openroad -no_splash -no_init -threads 1 -exit flow/views/netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	mv $@.part $@

# PARASITICS
# The sign-off's extraction, run again on this layout. It has one rules
# model, so every corner gets the same file.
$(VIEWS_WORK)/extracted.spef: $(call content_key,$(VIEWS_KEYS)/extract,$(VIEWS_DEF) flow/views/extract.tcl,$(VIEWS_LEFS) $(FLOW_PLATFORM))
	mkdir -p $(@D)
	VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_DEF=$(VIEWS_DEF) VIEWS_SETRC=$(FLOW_PLATFORM)/setRC.tcl \
	  VIEWS_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@.part \
	  openroad -no_splash -no_init -threads 1 -exit flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	test -s $@.part
	mv $@.part $@

$(VIEWS_DIR)/pothole_mcs_%.spef: $(call content_key,$(VIEWS_KEYS)/spef,$(VIEWS_WORK)/extracted.spef)
	cp $(VIEWS_WORK)/extracted.spef $@

# FLOP LIBRARIES
# The clock gate's arcs carry a when condition on ENA and SE, so OpenSTA
# passes no edge through a gate whose enable is held, and its registers go
# untimed. The copies drop the condition, as the sign-off's do.
$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! cmp -s $< $@

# SDC OF EACH MODE
# The SDC carries the checksum of the DEF, so the DEF is in its key.
# A view's name is the mode and the grade, and the constraints read the grade
# from SPEED_GRADE.
views_mode = $(firstword $(subst _, ,$(1)))
views_grade = $(or $(word 2,$(subst _, ,$(1))),8000)
VIEWS_SDC_KEYS := $(foreach mode,$(VIEWS_MODES),$(call content_key,$(VIEWS_KEYS)/sdc_$(mode),$(VIEWS_DIR)/pothole_mcs.v \
  $(VIEWS_WORK)/extracted.spef $(VIEWS_DEF) constraints/$(call views_mode,$(mode)).sdc constraints/pothole_mcs.sdc flow/views/mode_sdc.tcl \
  $(VIEWS_SEQ_LIBS),$(VIEWS_THREADS)))

$(VIEWS_DIR)/pothole_mcs_%.sdc: $(VIEWS_KEYS)/sdc_%.key
	VIEWS_LIBS_SS='$(call views_libs,SS)' VIEWS_LIBS_TT='$(call views_libs,TT)' VIEWS_LIBS_FF='$(call views_libs,FF)' \
	  VIEWS_NETLIST=$(VIEWS_DIR)/pothole_mcs.v VIEWS_SPEF=$(VIEWS_WORK)/extracted.spef VIEWS_MODE=$(call views_mode,$*) \
	  SPEED_GRADE=$(call views_grade,$*) \
	  VIEWS_CONSTRAINTS=constraints VIEWS_SDC=$@ VIEWS_DEF=$(realpath $(VIEWS_DEF)) \
	  VIEWS_DEF_MD5=$$(md5sum < $(VIEWS_DEF) | cut -c1-32) \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/mode_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	grep '^mean arrival' $(VIEWS_WORK)/sdc_$*.log

# TIMING MODELS
# The driving cell at the clock port would go into every arc, so the model
# is written from the functional SDC without it. The arcs do not depend on
# the period, and the DDR5-8000 grade's SDC is the one the layout was made to.
$(VIEWS_WORK)/model.sdc: $(call content_key,$(VIEWS_KEYS)/model_sdc,$(VIEWS_DIR)/pothole_mcs_func_8000.sdc)
	grep -v '^set_driving_cell' $(VIEWS_DIR)/pothole_mcs_func_8000.sdc > $@

VIEWS_LIB_KEYS := $(foreach corner,$(VIEWS_CORNERS),$(call content_key,$(VIEWS_KEYS)/liberty_$(corner),$(VIEWS_ODB) \
  $(VIEWS_WORK)/extracted.spef $(VIEWS_WORK)/model.sdc tools/views_liberty.tcl $(VIEWS_SEQ_LIBS), \
  $(PNR) $(VIEWS_THREADS) $(call views_libs,$(corner))))

$(VIEWS_DIR)/pothole_mcs_%.lib: $(VIEWS_KEYS)/liberty_%.key
	VIEWS_LIBS='$(call views_libs,$*)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_WORK)/extracted.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_CORNER=$* VIEWS_LIB=$(VIEWS_WORK)/model_$*.lib \
	  $(PNR) -no_init -threads $(VIEWS_THREADS) -exit tools/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	{ echo "/* Generated by make views from the final layout at the $* corner. Do not edit by hand. */"; \
	  grep -v '^/\* generated-by: ' $(VIEWS_WORK)/model_$*.lib; } > $@

# SCAN CHAINS
# The chain description is written by the scan-description target, as text
# or JSON, and copied as it is. The stamp follows the text file's content.
$(VIEWS_DIR)/scan_description.stamp: $(call content_key,$(VIEWS_KEYS)/scan_description,$(SCAN_LAYOUT_DESCRIPTION))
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

# READING THE VIEWS
# Each view is read once by the tool that would take it at chip level: the
# abstract by the router, the Liberty models in a wrapper by the timer, one
# corner a session, each SDC and SPEF on the final netlist, and the GDS by
# KLayout. A read fails on any warning but those listed for it.
VIEWS_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_MACRO_CELLS ?= fakeram7_256x32=8 fakeram7_64x28=8
VIEWS_SIGNOFF_NETLIST ?= build/signoff/pothole_mcs/layout/final.v
# The kit's cell libraries give a few timing groups on output pins.
VIEWS_KIT_ALLOWED := ^Warning 1212: $(VIEWS_NLDM)/[^ ]+ line [0-9]+, timing group from output port\.$$
# ahb_hreadyout and ahb_hresp are tied in the RTL, so their pins carry no arc.
VIEWS_LEF_ALLOWED := STA-9716\] .*pin ahb_hreadyout of pothole_mcs has no timing group.*1 more place
VIEWS_READ_STAMPS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READ)/lef_$(corner).ok $(VIEWS_READ)/model_$(corner).ok \
  $(VIEWS_READ)/spef_$(corner).ok) $(foreach mode,$(VIEWS_MODES),$(VIEWS_READ)/sdc_$(mode).ok) \
  $(VIEWS_READ)/gds.ok $(VIEWS_READ)/corners.ok $(VIEWS_READ)/netlist.ok

.PHONY: views-read views-read-fault
views-read: $(VIEWS_READ_STAMPS)
	@for stamp in $^; do sed 's/^/  /' $$stamp; done
	@echo "views-read: $(words $^) reads passed"

# The timer prints "Warning" and the router "[WARNING", each at the start of a line.
views_warnings = grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(1) | grep -Ev '$(2)'
views_clean_log = ! $(call views_warnings,$(1),$(2)) | grep . || { echo "$(1): warnings above"; exit 1; }

$(VIEWS_READ)/wrapper.v: $(VIEWS_DIR)/pothole_mcs.lef flow/views/wrapper.py
	mkdir -p $(@D)
	$(PYTHON) flow/views/wrapper.py $< $@

# ABSTRACT
$(VIEWS_READ)/lef_%.ok: $(VIEWS_DIR)/pothole_mcs.lef $(VIEWS_DIR)/pothole_mcs_%.lib $(VIEWS_READ)/wrapper.v flow/views/read_lef.tcl
	VIEWS_READ_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_READ_LEF=$< VIEWS_READ_LIBS=$(VIEWS_DIR)/pothole_mcs_$*.lib \
	  VIEWS_READ_WRAPPER=$(VIEWS_READ)/wrapper.v \
	  $(PNR) -no_init -threads 1 -exit flow/views/read_lef.tcl > $(VIEWS_READ)/lef_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_READ)/lef_$*.log; exit 1; }
	@$(call views_clean_log,$(VIEWS_READ)/lef_$*.log,$(VIEWS_LEF_ALLOWED))
	grep -E '^(abstract:|pin shapes|pothole_mcs_[A-Z]+:|u_block:)' $(VIEWS_READ)/lef_$*.log > $@.part
	mv $@.part $@

# TIMING MODEL IN A WRAPPER
$(VIEWS_READ)/model_%.ok: $(VIEWS_DIR)/pothole_mcs_%.lib $(VIEWS_READ)/wrapper.v flow/views/wrapper.sdc flow/views/read_model.tcl
	VIEWS_READ_LIB=$< VIEWS_READ_WRAPPER=$(VIEWS_READ)/wrapper.v VIEWS_READ_SDC=flow/views/wrapper.sdc \
	  VIEWS_READ_ARCS=$(VIEWS_READ)/arcs_$*.txt VIEWS_CORNER=$* \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_model.tcl > $(VIEWS_READ)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_READ)/model_$*.log; exit 1; }
	@$(call views_clean_log,$(VIEWS_READ)/model_$*.log,^$$)
	grep -E '^(arcs|ports without an arc) ' $(VIEWS_READ)/model_$*.log > $@.part
	mv $@.part $@

$(VIEWS_READ)/corners.ok: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READ)/model_$(corner).ok) flow/views/corner_order.py
	$(PYTHON) flow/views/corner_order.py --arcs $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READ)/arcs_$(corner).txt) \
	  > $(VIEWS_READ)/corners.log 2>&1 || { cat $(VIEWS_READ)/corners.log; exit 1; }
	cp $(VIEWS_READ)/corners.log $@

# CONSTRAINTS ON THE FINAL NETLIST
$(VIEWS_READ)/sdc_%.ok: $(VIEWS_DIR)/pothole_mcs_%.sdc $(VIEWS_DIR)/pothole_mcs.v flow/views/read_sdc.tcl $(VIEWS_SEQ_LIBS)
	mkdir -p $(@D)
	VIEWS_READ_LIBS='$(call views_libs,SS)' VIEWS_READ_NETLIST=$(VIEWS_DIR)/pothole_mcs.v VIEWS_READ_SDC=$< \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_sdc.tcl > $(VIEWS_READ)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_READ)/sdc_$*.log; exit 1; }
	@$(call views_clean_log,$(VIEWS_READ)/sdc_$*.log,$(VIEWS_KIT_ALLOWED))
	{ echo "$*: $$(grep -cv '^#' $<) lines read"; grep -E '^(clocks|inputs|outputs):' $(VIEWS_READ)/sdc_$*.log; } > $@.part
	mv $@.part $@

# PARASITICS ON THE FINAL NETLIST
$(VIEWS_READ)/spef_%.ok: $(VIEWS_DIR)/pothole_mcs_%.spef $(VIEWS_DIR)/pothole_mcs.v flow/views/read_spef.tcl $(VIEWS_SEQ_LIBS)
	mkdir -p $(@D)
	VIEWS_READ_LIBS='$(call views_libs,$*)' VIEWS_READ_NETLIST=$(VIEWS_DIR)/pothole_mcs.v VIEWS_READ_SPEF=$< \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_spef.tcl > $(VIEWS_READ)/spef_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_READ)/spef_$*.log; exit 1; }
	@$(call views_clean_log,$(VIEWS_READ)/spef_$*.log,$(VIEWS_KIT_ALLOWED))
	{ echo "$*: $$(grep -c '^\*D_NET' $<) nets in the SPEF"; grep -E '^unannotated drivers' $(VIEWS_READ)/spef_$*.log; } > $@.part
	mv $@.part $@

# GDS
$(VIEWS_READ)/gds.ok: $(VIEWS_DIR)/pothole_mcs.gds $(VIEWS_DIR)/pothole_mcs.lef flow/views/read_gds.py
	mkdir -p $(@D)
	$(PYTHON) flow/views/read_gds.py $< --lef $(VIEWS_DIR)/pothole_mcs.lef --top pothole_mcs \
	  $(addprefix --macro ,$(VIEWS_MACRO_CELLS)) > $(VIEWS_READ)/gds.log 2>&1 || { cat $(VIEWS_READ)/gds.log; exit 1; }
	cp $(VIEWS_READ)/gds.log $@

# NETLIST
# The view must be the same design as the router's netlist of the database,
# and equal the sign-off's own netlist of the layout line for line.
$(VIEWS_READ)/netlist.ok: $(VIEWS_DIR)/pothole_mcs.v $(VIEWS_WORK)/router.v $(VIEWS_SIGNOFF_NETLIST) flow/views/compare_netlists.py
	mkdir -p $(@D)
	$(PYTHON) flow/views/compare_netlists.py $(VIEWS_WORK)/router.v $< > $(VIEWS_READ)/netlist.log 2>&1 \
	  || { cat $(VIEWS_READ)/netlist.log; exit 1; }
	cmp $< $(VIEWS_SIGNOFF_NETLIST) >> $(VIEWS_READ)/netlist.log 2>&1 \
	  || { cat $(VIEWS_READ)/netlist.log; echo "$<: not the sign-off's netlist $(VIEWS_SIGNOFF_NETLIST)"; exit 1; }
	echo "equal to $(VIEWS_SIGNOFF_NETLIST) line for line" >> $(VIEWS_READ)/netlist.log
	cp $(VIEWS_READ)/netlist.log $@

# FAULT CASES
# Each read must fail once on a bad copy of its view: the SDC on a
# misspelled port, the corner order on a fast model that carries the slow
# clock-to-output, the abstract on a renamed pin, the SPEF on a missing net,
# the netlist comparison on a moved pin and the GDS on a missing macro.
VIEWS_FAULT := $(VIEWS_READ)/fault
VIEWS_FAULT_CASES := $(addprefix tests/cases/views_,misspelled_port.sed swap_clock_to_output.py renamed_pin.sed drop_net.awk cut_net.sed drop_macro.py)

views-read-fault: $(VIEWS_DIR)/pothole_mcs_func_8000.sdc $(VIEWS_DIR)/pothole_mcs.v $(VIEWS_SEQ_LIBS) $(VIEWS_READ)/wrapper.v \
    $(VIEWS_READ)/model_SS.ok $(VIEWS_READ)/model_TT.ok $(VIEWS_DIR)/pothole_mcs.lef $(VIEWS_DIR)/pothole_mcs_SS.spef \
    $(VIEWS_WORK)/router.v $(VIEWS_DIR)/pothole_mcs.gds $(VIEWS_FAULT_CASES)
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	sed -f tests/cases/views_misspelled_port.sed $< > $(VIEWS_FAULT)/pothole_mcs_func_8000.sdc
	! cmp -s $< $(VIEWS_FAULT)/pothole_mcs_func_8000.sdc
	-VIEWS_READ_LIBS='$(call views_libs,SS)' VIEWS_READ_NETLIST=$(VIEWS_DIR)/pothole_mcs.v \
	  VIEWS_READ_SDC=$(VIEWS_FAULT)/pothole_mcs_func_8000.sdc \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_sdc.tcl > $(VIEWS_FAULT)/sdc_func.log 2>&1
	$(call views_warnings,$(VIEWS_FAULT)/sdc_func.log,$(VIEWS_KIT_ALLOWED)) | grep mesh_req_vaild \
	  || { echo "views-read-fault: the misspelled port went unnoticed"; exit 1; }
	$(PYTHON) tests/cases/views_swap_clock_to_output.py $(VIEWS_DIR)/pothole_mcs_SS.lib $(VIEWS_DIR)/pothole_mcs_FF.lib \
	  $(VIEWS_FAULT)/pothole_mcs_FF.lib
	VIEWS_READ_LIB=$(VIEWS_FAULT)/pothole_mcs_FF.lib VIEWS_READ_WRAPPER=$(VIEWS_READ)/wrapper.v VIEWS_READ_SDC=flow/views/wrapper.sdc \
	  VIEWS_READ_ARCS=$(VIEWS_FAULT)/arcs_FF.txt VIEWS_CORNER=FF \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_model.tcl > $(VIEWS_FAULT)/model_FF.log 2>&1 \
	  || { tail -20 $(VIEWS_FAULT)/model_FF.log; exit 1; }
	! $(PYTHON) flow/views/corner_order.py --arcs $(VIEWS_READ)/arcs_SS.txt $(VIEWS_READ)/arcs_TT.txt $(VIEWS_FAULT)/arcs_FF.txt \
	  > $(VIEWS_FAULT)/corners.log 2>&1 || { cat $(VIEWS_FAULT)/corners.log; echo "views-read-fault: slow FF model passed"; exit 1; }
	grep 'FF clock-to-output not below SS' $(VIEWS_FAULT)/corners.log
	sed -f tests/cases/views_renamed_pin.sed $(VIEWS_DIR)/pothole_mcs.lef > $(VIEWS_FAULT)/pothole_mcs.lef
	! VIEWS_READ_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_READ_LEF=$(VIEWS_FAULT)/pothole_mcs.lef VIEWS_READ_LIBS=$(VIEWS_DIR)/pothole_mcs_SS.lib \
	  VIEWS_READ_WRAPPER=$(VIEWS_READ)/wrapper.v \
	  $(PNR) -no_init -threads 1 -exit flow/views/read_lef.tcl > $(VIEWS_FAULT)/lef_SS.log 2>&1 \
	  || { tail -5 $(VIEWS_FAULT)/lef_SS.log; echo "views-read-fault: the renamed pin went unnoticed"; exit 1; }
	grep 'and the abstract differ: .*mesh_req_vaild' $(VIEWS_FAULT)/lef_SS.log
	awk -f tests/cases/views_drop_net.awk $(VIEWS_DIR)/pothole_mcs_SS.spef > $(VIEWS_FAULT)/pothole_mcs_SS.spef
	! VIEWS_READ_LIBS='$(call views_libs,SS)' VIEWS_READ_NETLIST=$(VIEWS_DIR)/pothole_mcs.v VIEWS_READ_SPEF=$(VIEWS_FAULT)/pothole_mcs_SS.spef \
	  sta -no_init -no_splash -threads 1 -exit flow/views/read_spef.tcl > $(VIEWS_FAULT)/spef_SS.log 2>&1 \
	  || { tail -5 $(VIEWS_FAULT)/spef_SS.log; echo "views-read-fault: the missing net went unnoticed"; exit 1; }
	grep 'unannotated drivers have loads' $(VIEWS_FAULT)/spef_SS.log
	sed -f tests/cases/views_cut_net.sed $(VIEWS_DIR)/pothole_mcs.v > $(VIEWS_FAULT)/pothole_mcs.v
	! $(PYTHON) flow/views/compare_netlists.py $(VIEWS_WORK)/router.v $(VIEWS_FAULT)/pothole_mcs.v > $(VIEWS_FAULT)/netlist.log 2>&1 \
	  || { cat $(VIEWS_FAULT)/netlist.log; echo "views-read-fault: the moved pin went unnoticed"; exit 1; }
	grep 'netlists differ in: connections of 1 instances' $(VIEWS_FAULT)/netlist.log
	$(PYTHON) tests/cases/views_drop_macro.py $(VIEWS_DIR)/pothole_mcs.gds $(VIEWS_FAULT)/pothole_mcs.gds
	! $(PYTHON) flow/views/read_gds.py $(VIEWS_FAULT)/pothole_mcs.gds --lef $(VIEWS_DIR)/pothole_mcs.lef --top pothole_mcs \
	  $(addprefix --macro ,$(VIEWS_MACRO_CELLS)) > $(VIEWS_FAULT)/gds.log 2>&1 \
	  || { cat $(VIEWS_FAULT)/gds.log; echo "views-read-fault: the missing macro went unnoticed"; exit 1; }
	grep 'fakeram7_64x28 placed 7 times' $(VIEWS_FAULT)/gds.log
	@echo "views-read-fault: all six faults seen"
