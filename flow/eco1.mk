# ECO 1 ON THE LAYOUT OF RELEASE 1.0
# The release's RTL, flow and layout stay as they are. The patches in eco/
# are applied to a copy of the sources, the copy is synthesized for the
# sign-off's function and equivalence checks, and the change is made by
# script on the final database of the release. The post-route ECO stage,
# fill, the final report and the GDS then run as for the release, in a
# build folder of their own.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN := $(ECO1)/design.json
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/pothole_mcs.v
ECO1_FLOW := $(ECO1)/flow
ECO1_BASE := build/flow
ECO1_CONFIG := signoff/pothole_mcs_eco1.toml
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW)
# Checks and views of the ECO layout run in a make on the ECO build that
# never remakes its layout by the release's rules.
ECO1_LAYOUT_MAKE = $(ECO1_MAKE) -o $(ECO1_FLOW)/5_route.def -o $(ECO1_FLOW)/5_eco.def -o $(ECO1_FLOW)/final.def \
  -o $(ECO1_FLOW)/final.gds
eco1_key = $(shell test -f $(ECO1_DESIGN) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)")).get("$(1)") or []))')

.PHONY: eco1-sources eco1-synth eco1-route eco1-final
eco1-sources: $(ECO1_DESIGN)
eco1-synth: $(ECO1_NETLIST)
eco1-final: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds

# SOURCES
# Like the release's stages, the ECO's are keyed on the content of what goes
# into them.
$(ECO1_DESIGN): $(call content_key,$(ECO1)/keys/sources,design.json $(ECO1_PATCHES) scripts/eco_design.py $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/*.sv))
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC) > $@.new && mv $@.new $@

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis rule runs in a make of its own on the copy, and
# its key decides whether anything is redone.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): $(ECO1_DESIGN) content-keys
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES='$(call eco1_key,files)' $@
endif

# THE ECO STAGE
# The release's final database, its chain description and stitch report go
# in; the routed database of the change comes out as the ECO build's
# 5_route database, with the release's routing constraints beside it.
ECO1_INPUTS := $(ECO1_BASE)/6_final.odb $(ECO1_BASE)/5_route.sdc $(ECO1_BASE)/scan_description.txt \
  $(ECO1_BASE)/scan_chains.txt flow/eco1.tcl $(FLOW_DIR)/hooks/pre_global_route.tcl $(FLOW_DIR)/hooks/channels_release.tcl

# The rules for the ECO build's files stand only in the top make; the make
# that runs inside the ECO build takes the release's rules for them.
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))
$(ECO1_FLOW)/5_route.def: $(call content_key,$(ECO1)/keys/route,$(ECO1_INPUTS),$(FLOW_KEY_VALUES))
	rm -rf $(ECO1_FLOW) && mkdir -p $(ECO1_FLOW)
	$(ECO1_MAKE) eco1-route

# The post-route ECO stage, fill, the final report and the GDS of the
# release's rules, on the ECO build.
$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds &: $(ECO1_FLOW)/5_route.def content-keys
	$(ECO1_MAKE) -o $(ECO1_FLOW)/5_route.def $(ECO1_FLOW)/final.def
endif

eco1-route:
	mkdir -p $(FLOW_RESULTS)
	cp -r $(ECO1_BASE)/floorplan $(FLOW_BUILD)/floorplan
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_0_eco1 \
	  ECO_INPUT=$(abspath $(ECO1_BASE)/6_final.odb) ECO_OUTPUT=$(abspath $(FLOW_BUILD)/5_route.odb) \
	  ECO_REPORT=$(abspath $(FLOW_BUILD)/eco1.rpt) ECO_SCAN_DESCRIPTION=$(abspath $(ECO1_BASE)/scan_description.txt) \
	  ECO_SCAN_REPORT_IN=$(abspath $(ECO1_BASE)/scan_chains.txt) ECO_SCAN_REPORT=$(abspath $(FLOW_BUILD)/scan_chains.txt) \
	  > $(FLOW_BUILD)/eco1.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco1.log; exit 1; }
	cat $(FLOW_BUILD)/eco1.rpt
	cp $(ECO1_BASE)/5_route.sdc $(FLOW_BUILD)/5_route.sdc
	cp $(ECO1_BASE)/2_floorplan.def $(FLOW_BUILD)/2_floorplan.def
	FLOW_ODB=$(FLOW_BUILD)/5_route.odb FLOW_DEF=$(FLOW_BUILD)/5_route.def $(FLOW_WRITE_DEF)


# VIEWS OF THE ECO LAYOUT
ECO1_VIEWS := VIEWS_DIR=$(ECO1)/views VIEWS_COMMITTED=views/eco1 VIEWS_SIGNOFF_NETLIST=build/signoff/pothole_mcs_eco1/layout/final.v
.PHONY: eco1-views eco1-views-commit
eco1-views: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds
	$(ECO1_LAYOUT_MAKE) -j 3 $(ECO1_VIEWS) views

eco1-views-commit: eco1-views
	$(ECO1_LAYOUT_MAKE) $(ECO1_VIEWS) views-commit

# SIGN-OFF OF THE ECO LAYOUT
# The sign-off runs on its own configuration, and the project's checks of
# the layout run on the ECO build: the chain description traced again from
# its final DEF, the shift through every chain, the layout, clock and
# lockup-hop checks, the four-state check of its netlist, the exception
# count and the reads of its views.
ECO1_CHECK_VARS = $(ECO1_VIEWS) SCAN_ODB=$(ECO1_FLOW)/6_final.odb SIM_BUILD=$(ECO1)/sim OWN_CHECKS=$(ECO1)/own_checks \
  EXCEPTIONS_SIGNOFF=build/signoff/pothole_mcs_eco1 EXCEPTIONS_BUILD=$(ECO1)/exceptions \
  RTL_FILES='$(call eco1_key,files)' XCHECK_NETLIST=$(ECO1)/sim/scan/6_final.v CONFIG=$(ECO1_CONFIG)
ECO1_SIGNOFF_CHECKS := eco1-signoff-run $(addprefix eco1-check-,count-exceptions views-read check-layout check-clocks \
  check-lockup-hops scan-shift scan-shift-fault xcheck)

.PHONY: eco1-signoff-run eco1-check-function
eco1-signoff-run: $(ECO1_DESIGN) $(ECO1_NETLIST) $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.gds eco1-views
	flock $(SIGNOFF_LOCK) signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS)

eco1-check-%: $(ECO1_DESIGN) $(ECO1_FLOW)/final.def
	$(ECO1_LAYOUT_MAKE) $(ECO1_CHECK_VARS) $*

# The function checks of the patched RTL, for CI.
eco1-check-function: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/eco1_function

# PICTURES
# The whole ECO layout, and the west end where the change sits.
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/final.def
	$(call flow_picture,$<,doc/images/pothole_mcs_eco1_final.png)
	export FLOW_IMAGE_AREA='0 25 20 45' FLOW_IMAGE_CELLS='*start_acked* *start_landed* eco1_*'; $(call flow_picture,$<,doc/images/pothole_mcs_eco1_west.png)
