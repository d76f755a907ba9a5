PYTHON ?= python3
MODEL_PY_CASES = $(basename $(wildcard tests/cases/model_*.stim))

# REFERENCE MODEL SELF-TEST

.PHONY: model-py
model-py:
	@test -n "$(MODEL_PY_CASES)" || { echo "FAIL no model cases in tests/cases"; exit 1; }
	@status=0; \
	for case in $(MODEL_PY_CASES); do \
	  if ! result=$$($(PYTHON) model/pothole_model.py $$case.stim); then \
	    echo "FAIL $$case (model error)"; status=1; continue; \
	  fi; \
	  if printf '%s\n' "$$result" | diff -u $$case.expected -; then \
	    echo "PASS $$case"; \
	  else \
	    echo "FAIL $$case"; status=1; \
	  fi; \
	done; \
	exit $$status

# REFERENCE MODEL AGAINST THE RTL
# The port traces of the workload and both random bench runs, and of the
# directed run of model/directed_tb.sv, come from the simulator section of
# tools/sim.mk. The depth is the RTL's default.
MODEL_COMPARE_TRACES = $(addprefix $(MODEL_TRACE_BUILD)/,workload.trace random11.trace random12.trace directed.trace)
MODEL_QUEUE_DEPTH := $(shell sed -n 's/.*parameter int QUEUE_DEPTH = \([0-9]*\).*/\1/p' rtl/pothole_mcs.sv)

.PHONY: model-compare model-compare-fault
model-compare: $(MODEL_COMPARE_TRACES) model/pothole_model.py model/trace_compare.py
	@test -n "$(MODEL_QUEUE_DEPTH)" || { echo "FAIL no QUEUE_DEPTH default in rtl/pothole_mcs.sv"; exit 1; }
	$(PYTHON) model/trace_compare.py --depth $(MODEL_QUEUE_DEPTH) $(MODEL_COMPARE_TRACES)

# Copies of the model with one planted fault each: the picker's full tie to
# the higher index, no capped grant order, no capped class rank, and no
# one-copy rule. Each must fail the compare on a response, grant or command
# of a run where the clean model matches all three.
model-compare-fault: $(MODEL_COMPARE_TRACES) model/pothole_model.py model/trace_compare.py tests/cases/model_compare_fault.py
	@test -n "$(MODEL_QUEUE_DEPTH)" || { echo "FAIL no QUEUE_DEPTH default in rtl/pothole_mcs.sv"; exit 1; }
	$(PYTHON) tests/cases/model_compare_fault.py --depth $(MODEL_QUEUE_DEPTH) $(MODEL_COMPARE_TRACES)
