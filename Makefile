# Build and check targets of POTHOLE-MCS. Tool names and options are in tools/.

SHELL := /bin/bash
.DEFAULT_GOAL := ci
THREADS ?= 4

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/model.mk
include model/model_py.mk
include tools/views.mk
include formal/formal.mk
include scripts/exceptions.mk

CONFIG := signoff/pothole_mcs.toml

.PHONY: ci check-function check-early signoff signoff-run

# FUNCTION
# The bench runs on the RTL in the sign-off command's own simulator set-up,
# for coverage, and again on each mutant that the command draws.
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/function

# EARLY CONSTRAINT CHECK ON THE PLACED DATABASE
check-early: $(FLOW_BUILD)/3_place_gp.def
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff_ci/early

# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one fails, and the last line counts them.
CI_CHECKS := check-function model-py model-compare model-compare-fault check-floorplan check-floorplan-fault check-flow-faults equiv equiv-fault check-early \
  xcheck xcheck-fault scan-shift scan-shift-fault scan-order-fault mutant-proofs mutant-proofs-fault

ci:
	@pass=0; fail=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# From a clean checkout: synthesis, the layout to GDS, the whole sign-off
# run, then the project's own checks of the final layout. It runs outside
# CI, and each check runs even when an earlier one fails.
SIGNOFF_CHECKS := signoff-run count-exceptions views-read views-read-fault check-layout check-own-faults check-clocks check-clocks-fault eco-fault scan-shift scan-shift-fault \
  scan-order-fault xcheck xcheck-fault model-py model-compare model-compare-fault mutant-proofs mutant-proofs-fault mutant-proofs-deep

# The sign-off's checks run side by side; its figures do not depend on the
# job count, so it may use more cores than the layout.
SIGNOFF_JOBS ?= $(THREADS)

signoff-run: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

signoff: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds views
	@pass=0; fail=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check SCAN_ODB=$(FLOW_BUILD)/6_final.odb; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
