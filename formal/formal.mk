# MUTANT PROOFS
# Each proof compares a generated mutant copy of one module with the RTL module at its
# outputs, over every state reached from reset. mutant-proofs-fault runs the same proof
# on a mutant that the bench catches and passes only when the proof fails.

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS    ?= m25
MUTANT_FAULTS    ?= m95
SBY              ?= sby
PYTHON           ?= python3

RETRY_LIST_RTL := rtl/mcs_pkg.sv rtl/mcs_mbist_collar.sv rtl/mcs_sram_256x32.sv rtl/mcs_retry_list.sv
RETRY_LIST_FORMAL := formal/retry_list.sby formal/retry_list_check.sv formal/macro_boxes.v formal/mutate.py

# Line of a check in the retry list, found by its text so that the proof follows the RTL.
retry_list_check_line = $(shell grep -n -F '$(1)' rtl/mcs_retry_list.sv | cut -d: -f1)

$(MUTANT_PROOF_DIR)/%/retry_list.sby: $(RETRY_LIST_RTL) $(RETRY_LIST_FORMAL)
	rm -rf $(@D) && mkdir -p $(@D)/mutants
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	$(PYTHON) formal/mutate.py $* rtl/mcs_retry_list.sv $(@D)/mutants/mcs_retry_list_mutant.sv
	behind=$(call retry_list_check_line,assert (head_valid || (!pair_valid && !write_valid && macro_empty && !landing))); \
	test -n "$$behind" || { echo "retry list check not found"; exit 1; }; \
	sed -e "s/@BEHIND@/$$behind/" formal/retry_list.sby > $@

mutant-proof-%: $(MUTANT_PROOF_DIR)/%/retry_list.sby
	cd $(MUTANT_PROOF_DIR)/$* && $(SBY) -f retry_list.sby $*
	grep -q '^PASS' $(MUTANT_PROOF_DIR)/$*/retry_list_$*/status

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs-fault: $(addprefix $(MUTANT_PROOF_DIR)/,$(addsuffix /retry_list.sby,$(MUTANT_FAULTS)))
	for mutant in $(MUTANT_FAULTS); do \
	  (cd $(MUTANT_PROOF_DIR)/$$mutant && $(SBY) -f retry_list.sby $$mutant); \
	  grep -q '^FAIL' $(MUTANT_PROOF_DIR)/$$mutant/retry_list_$$mutant/status \
	    || { echo "proof of $$mutant did not fail"; exit 1; }; \
	done

.PHONY: mutant-proofs mutant-proofs-fault
