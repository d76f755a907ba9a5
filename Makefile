# Build and check targets of POTHOLE-MCS. Tool names and options are in tools/.

SHELL := /bin/bash
.DEFAULT_GOAL := ci
THREADS ?= 4

# CONTENT KEYS
# Synthesis, the layout stages and the views are redone when what goes into
# them changes, not when a date does. Each stage's rule depends on its key,
# STEM.key from $(call content_key,STEM,FILES,VALUES), which holds VALUES
# (the make variables that change the result, such as the thread count) and
# the sha256 of FILES. Every make that needs the stage hashes them again, and
# the key is rewritten only when its text changes, so a touched input, or a
# stage that ran again and wrote the same bytes, redoes nothing after it.
# The hash runs in a make function on a recipe line that expands to + and
# nothing else. Under make -n or -q no key is written, and a key that would
# change shows as a line that does nothing.
content_key_status = $(if $(filter 0,$(.SHELLSTATUS)),,$(error $(1): content key not written))
content_key_dry := $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry)

define content_key_rule
$(1).key: $(2) content-keys
	$$(shell scripts/content_key.sh $(content_key_dry) $$@ '$(strip $(3))' $$(filter-out content-keys,$$^))$$(call content_key_status,$$@)
endef

content_key = $(eval $(call content_key_rule,$(1),$(2),$(3)))$(1).key

.PHONY: content-keys
content-keys:

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/model.mk
include model/model_py.mk
include tools/views.mk
include formal/formal.mk
include scripts/exceptions.mk

# SPEED GRADES
# One layout is signed off at the DDR5-6800 grade and at the DDR5-8000 grade,
# each with its own configuration and design description.
CONFIG := signoff/pothole_mcs.toml
CONFIG_8000 := signoff/pothole_mcs_8000.toml

.PHONY: ci check-function check-function-8000 check-early signoff signoff-run signoff-run-8000 design-8000 check-design-8000 \
  check-grade-constraints

# Synthesis, the layout and the project's checks of the layout are made at
# the DDR5-8000 grade, the tighter one. The constraints stop unless the
# grade is set.
SPEED_GRADE ?= 8000
export SPEED_GRADE

# Without a grade, or with one that does not exist, the constraints must stop.
check-grade-constraints:
	mkdir -p build/grade_fault
	for grade in 6800 8000; do \
	  SPEED_GRADE=$$grade tclsh scripts/grade_constraints.tcl constraints/func.sdc || exit 1; \
	done
	! env -u SPEED_GRADE tclsh scripts/grade_constraints.tcl constraints/func.sdc > build/grade_fault/unset.log 2>&1
	grep -q 'SPEED_GRADE is not set' build/grade_fault/unset.log
	! SPEED_GRADE=7000 tclsh scripts/grade_constraints.tcl constraints/func.sdc > build/grade_fault/wrong.log 2>&1
	grep -q 'SPEED_GRADE is 7000, not 6800 or 8000' build/grade_fault/wrong.log

# The DDR5-8000 grade's design description is design.json at that grade's
# period, written by a script and committed. The check fails on a copy
# that still holds the DDR5-6800 grade's period.
design-8000:
	$(PYTHON) scripts/grade_design.py > design_8000.json

check-design-8000:
	$(PYTHON) scripts/grade_design.py --check design_8000.json
	mkdir -p build/grade_fault
	sed 's/"period_ns": 1.0,/"period_ns": 1.1765,/' design_8000.json > build/grade_fault/design_8000.json
	! cmp -s design_8000.json build/grade_fault/design_8000.json
	! $(PYTHON) scripts/grade_design.py --check build/grade_fault/design_8000.json

# FUNCTION
# The bench runs on the RTL in the sign-off command's own simulator set-up,
# for coverage, and again on each mutant that the command draws, at each
# grade's ck_mc period.
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/function

check-function-8000:
	signoff run $(CONFIG_8000) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/function_8000

# BENCH CASES OUTSIDE CI
# The bench is built here with the sign-off's simulator options and run by
# hand. storm-seeds checks the start rule of the age bursts by enumeration
# and runs the storm test with seeds 1 to 16 at both grades' periods.
# bench-faults builds the bench on planted late BIST and status timings and
# on the age bursts' old start rule, and passes only if each is caught with
# its own message and the design as it is passes every run.
BENCH_CASES := build/bench_cases

.PHONY: storm-seeds bench-faults age-rule-fault

storm-seeds:
	$(PYTHON) scripts/age_burst_bits.py
	scripts/storm_seeds.sh $(BENCH_CASES)/storm_seeds $(THREADS)

bench-faults:
	$(PYTHON) scripts/bench_faults.py --out $(BENCH_CASES)/faults --unplanted --jobs $(THREADS)

age-rule-fault:
	$(PYTHON) scripts/bench_faults.py --out $(BENCH_CASES)/faults --only age_rule_old --jobs $(THREADS)

# MODE PIN INTO CK_MC
# bist_mode is asynchronous to ck_mc, so in the elaborated RTL it may reach
# no register but the first stage of its synchronizer. The fault case wires
# the mesh port's ready to the pin itself.
PIN_SYNC := build/pin_sync
pin_sync_netlist = mkdir -p $(2) && yosys -q -l $(2)/elaborate.log -p "read_verilog -sv scripts/blackbox_cells.v; \
	  read_slang --top pothole_mcs $(addprefix -I ,rtl $(RTL_INCLUDES)) $(1); hierarchy -top pothole_mcs; proc; flatten; opt_clean; \
	  write_json $(2)/design.json" > /dev/null
pin_sync_check = $(PYTHON) scripts/pin_fanout.py --json $(1)/design.json --top pothole_mcs --pin bist_mode \
	  --allow '^u_mbist_ctrl\.u_mode_sync\.sync_stage1$$'

.PHONY: pin-sync pin-sync-fault
pin-sync: $(RTL_FILES) scripts/pin_fanout.py scripts/blackbox_cells.v
	$(call pin_sync_netlist,$(RTL_FILES),$(PIN_SYNC)/design)
	$(call pin_sync_check,$(PIN_SYNC)/design)

pin-sync-fault: $(RTL_FILES) scripts/pin_fanout.py scripts/blackbox_cells.v tests/cases/pin_sync_fault.sed
	mkdir -p $(PIN_SYNC)/fault
	sed -f tests/cases/pin_sync_fault.sed rtl/pothole_mcs.sv > $(PIN_SYNC)/fault/pothole_mcs.sv
	! cmp -s rtl/pothole_mcs.sv $(PIN_SYNC)/fault/pothole_mcs.sv
	$(call pin_sync_netlist,$(patsubst rtl/pothole_mcs.sv,$(PIN_SYNC)/fault/pothole_mcs.sv,$(RTL_FILES)),$(PIN_SYNC)/fault)
	! $(call pin_sync_check,$(PIN_SYNC)/fault) > $(PIN_SYNC)/fault/check.log 2>&1
	cat $(PIN_SYNC)/fault/check.log
	grep -q '^BAD bist_mode -> u_\(ingress\.mesh_req_ready\|mbist_ctrl\.port_ready\) ($$dff, pin D)' $(PIN_SYNC)/fault/check.log

# EARLY CONSTRAINT CHECK ON THE PLACED DATABASE
check-early: $(FLOW_BUILD)/3_place_gp.def
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff_ci/early

# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one fails, and the last line counts them.
CI_CHECKS := check-function model-py model-compare model-compare-fault check-floorplan check-floorplan-fault check-flow-faults equiv equiv-fault check-early \
  xcheck xcheck-fault scan-shift scan-shift-fault scan-order-fault mutant-proofs mutant-proofs-fault gate-proofs gate-proofs-fault gate-reset gate-reset-fault \
  check-design-8000 check-grade-constraints check-function-8000 pin-sync pin-sync-fault

ci:
	@pass=0; fail=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# From a clean checkout: synthesis, the layout to GDS, the hand-off views,
# the whole sign-off run at each speed grade, and the project's own checks
# of the final layout. It runs outside CI, and each check runs even when an
# earlier one fails. The two sign-off runs take a lock in turn, so only one
# runs at a time. The exception count and the view reads use the first run's
# netlist and parasitics, so they follow it in its list. The other checks run
# beside that list into build/signoff_checks.log, which is printed after it.
SIGNOFF_RUNS := signoff-run count-exceptions views-read views-read-fault signoff-run-8000 power-report power-report-fault
SIGNOFF_CHECKS := check-layout check-own-faults check-clocks check-clocks-fault \
  check-lockup-hops check-lockup-hops-fault eco-fault scan-shift scan-shift-fault scan-order-fault xcheck xcheck-fault \
  model-py model-compare model-compare-fault mutant-proofs mutant-proofs-fault mutant-proofs-deep gate-proofs gate-proofs-fault gate-reset gate-reset-fault pin-sync pin-sync-fault

# The sign-off's checks run side by side; its figures do not depend on the
# job count, so it may use more cores than the layout.
# SIGNOFF_ARGS=--record writes both runs' figures into the records.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LOCK := build/signoff.lock
SIGNOFF_ARGS ?=

signoff-run: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds views
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-run-8000: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds views
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG_8000) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# $(call signoff_list,CHECKS,NAME) runs each check and counts them.
signoff_list = pass=0; fail=0; \
	for check in $(1); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_ODB=$(FLOW_BUILD)/6_final.odb; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$(2): $$pass passed, $$fail failed"; \
	test $$fail -eq 0

signoff: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds views
	@{ $(call signoff_list,$(SIGNOFF_CHECKS),project checks) ; } > build/signoff_checks.log 2>&1 & checks=$$!; \
	{ $(call signoff_list,$(SIGNOFF_RUNS),sign-off runs and the checks on their results) ; }; runs=$$?; \
	wait $$checks; own=$$?; \
	cat build/signoff_checks.log; \
	echo "sign-off list exit $$runs, project checks exit $$own"; \
	test $$runs -eq 0 && test $$own -eq 0

# POWER REPORT
# Power by group, unit, register bank and macro, and the drop at each macro,
# read from each sign-off run's own power and IR output. The fault case drops
# one macro from a copy of the instance table, which the sum must catch.
POWER_REPORT_DIR := build/power_report
POWER_REPORT_CONFIGS := pothole_mcs pothole_mcs_8000

.PHONY: power-report power-report-fault
power-report: scripts/power_report.py
	mkdir -p $(POWER_REPORT_DIR)
	for name in $(POWER_REPORT_CONFIGS); do \
	  $(PYTHON) scripts/power_report.py --run build/signoff/$$name --limits signoff/$$name.limits.toml \
	    > $(POWER_REPORT_DIR)/$$name.txt || exit 1; \
	  head -20 $(POWER_REPORT_DIR)/$$name.txt; \
	done

power-report-fault: scripts/power_report.py
	rm -rf $(POWER_REPORT_DIR)/fault && mkdir -p $(POWER_REPORT_DIR)/fault/power
	for item in report.json activity ir; do ln -s $(CURDIR)/build/signoff/pothole_mcs_8000/$$item $(POWER_REPORT_DIR)/fault/$$item; done
	cp build/signoff/pothole_mcs_8000/power/macro*.lib $(POWER_REPORT_DIR)/fault/power/
	awk -F'\t' '$$2 ~ /^fakeram7_256x32/ && !dropped { dropped = 1; next } { print }' \
	  build/signoff/pothole_mcs_8000/power/instances.tsv > $(POWER_REPORT_DIR)/fault/power/instances.tsv
	! cmp -s build/signoff/pothole_mcs_8000/power/instances.tsv $(POWER_REPORT_DIR)/fault/power/instances.tsv
	! $(PYTHON) scripts/power_report.py --run $(POWER_REPORT_DIR)/fault --limits signoff/pothole_mcs_8000.limits.toml \
	  > $(POWER_REPORT_DIR)/fault/report.txt 2> $(POWER_REPORT_DIR)/fault/error.txt
	grep 'instances add up to' $(POWER_REPORT_DIR)/fault/error.txt

# SCAN HOPS THROUGH THE LOCKUP LATCHES
# Shift mode on the netlist of the views and the final parasitics, one timer
# session a corner. The rules stand here, after every include, because they
# name files of the views.
LOCKUP_HOPS_DIR := $(FLOW_BUILD)/lockup_hops
LOCKUP_HOPS_FAULT := tests/cases/lockup_hops_fault.sdc
LOCKUP_HOPS_INPUTS := $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef $(SCAN_LAYOUT_DESCRIPTION) scripts/lockup_hops.tcl \
  constraints/shift.sdc constraints/pothole_mcs.sdc $(VIEWS_DIR)/pothole_mcs.v \
  $(filter %_SS_nldm_220123.lib %_FF_nldm_220123.lib,$(VIEWS_SEQ_LIBS))
lockup_hops = LOCKUP_LIBS='$(call views_libs,$(1))' LOCKUP_NETLIST=$(VIEWS_DIR)/pothole_mcs.v \
  LOCKUP_SPEF=$(FLOW_BUILD)/final.spef LOCKUP_SDC=constraints/shift.sdc LOCKUP_CORNER=$(1) \
  LOCKUP_DESCRIPTION=$(SCAN_LAYOUT_DESCRIPTION) LOCKUP_FAULT=$(3) \
  sta -no_init -no_splash -threads 1 -exit scripts/lockup_hops.tcl > $(2)/$(1).log 2>&1

# Both corners run side by side, and each must end on its PASS line.
.PHONY: check-lockup-hops check-lockup-hops-fault
check-lockup-hops: $(LOCKUP_HOPS_INPUTS)
	rm -rf $(LOCKUP_HOPS_DIR) && mkdir -p $(LOCKUP_HOPS_DIR)
	$(call lockup_hops,SS,$(LOCKUP_HOPS_DIR)) & slow=$$!; \
	  $(call lockup_hops,FF,$(LOCKUP_HOPS_DIR)) & fast=$$!; \
	  wait $$slow; wait $$fast; true
	@for corner in SS FF; do \
	  grep -E "^(Error|hold paths|corner|$$corner |lockup hops)" $(LOCKUP_HOPS_DIR)/$$corner.log; \
	done; true
	grep -q '^lockup hops SS: PASS' $(LOCKUP_HOPS_DIR)/SS.log
	grep -q '^lockup hops FF: PASS' $(LOCKUP_HOPS_DIR)/FF.log

# An extra source latency of 6 ns on hclk, more than half the shift period,
# puts the capture edge after the latch opens, so the hold of the hops out of
# the latches must fail.
check-lockup-hops-fault: $(LOCKUP_HOPS_INPUTS) $(LOCKUP_HOPS_FAULT)
	rm -rf $(LOCKUP_HOPS_DIR)_fault && mkdir -p $(LOCKUP_HOPS_DIR)_fault
	! $(call lockup_hops,FF,$(LOCKUP_HOPS_DIR)_fault,$(LOCKUP_HOPS_FAULT))
	grep -E '^(fault|corner|FF |lockup hops)' $(LOCKUP_HOPS_DIR)_fault/FF.log
	grep -q '^lockup hops FF: FAIL' $(LOCKUP_HOPS_DIR)_fault/FF.log
	grep -Eq '^FF +[01] +scan_lockup_[01]_0 +out +hold +[1-9][0-9]* +-[0-9.]+ ' $(LOCKUP_HOPS_DIR)_fault/FF.log
