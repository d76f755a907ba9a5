# MODEL CHECKING

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODELS := mesh_messages admit_pipeline
RUMUR_COMMON := --threads $(MODEL_THREADS) --colour off

# A reservation write is enabled in every state of the pipeline model, so no
# state there is ever stuck. Its deadlock checks are the bounded wait and the
# liveness property.
RUMUR_FLAGS_mesh_messages :=
RUMUR_FLAGS_admit_pipeline := --deadlock-detection off

.PHONY: model model-faults model-tools

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.pass: model/murphi/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_COMMON) $(RUMUR_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

# FAULT PATCHES

# Each patch breaks one check. Its second line gives the message, as an
# extended regular expression, that the checker must report. An optional
# third line gives extra checker options, so that one check can be seen
# failing without an earlier one hiding it.
MODEL_FAULTS := $(wildcard $(MODELS:%=tests/faults/%-*.patch))

model-faults: $(MODEL_FAULTS:tests/faults/%.patch=$(MODEL_BUILD)/faults/%.caught)
	@test -n "$(MODEL_FAULTS)" || { echo "no model fault patches found"; exit 1; }

$(MODEL_BUILD)/faults/%.caught: tests/faults/%.patch $(MODELS:%=model/murphi/%.m) model/model.mk
	rm -rf $(MODEL_BUILD)/faults/$*
	mkdir -p $(MODEL_BUILD)/faults/$*
	cp -r model $(MODEL_BUILD)/faults/$*/
	patch --quiet --batch -p1 -d $(MODEL_BUILD)/faults/$* < $<
	rumur $(RUMUR_COMMON) $(RUMUR_FLAGS_$(firstword $(subst -, ,$*))) \
	  $$(sed -n '3s/^options: //p' $<) \
	  --output $(MODEL_BUILD)/faults/$*/checker.c \
	  $(MODEL_BUILD)/faults/$*/model/murphi/$(firstword $(subst -, ,$*)).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$*/checker $(MODEL_BUILD)/faults/$*/checker.c
	expected="$$(sed -n '2s/^expected: //p' $<)"; \
	test -n "$$expected" || { echo "$<: no expected line"; exit 1; }; \
	if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$*/checker > $(MODEL_BUILD)/faults/$*/checker.log 2>&1; then \
	  echo "$*: broken model passed"; exit 1; \
	fi; \
	grep -E -q "$$expected" $(MODEL_BUILD)/faults/$*/checker.log \
	  || { tail -n 20 $(MODEL_BUILD)/faults/$*/checker.log; echo "$*: expected $$expected"; exit 1; }
	@echo "$*: caught"
	touch $@

# The checker generator is the Debian package rumur.
model-tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
