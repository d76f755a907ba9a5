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
