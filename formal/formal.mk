# MUTANT PROOFS
# Each proof compares a generated mutant copy of one module with the RTL module at its
# outputs, over every state reached from reset. mutant-proofs-fault runs the same proof
# on a mutant that the bench catches and passes only when the proof fails.

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS    ?= m25 m18
MUTANT_DEEP_PROOFS ?= m17 m98
OCCUPANCY_TASKS  ?= places class0 class1 class2 class3 totals vector guarantee
MUTANT_FAULTS    ?= m95
SBY              ?= sby
PYTHON           ?= python3

RETRY_LIST_RTL := rtl/mcs_pkg.sv rtl/mcs_clock_gate.sv rtl/mcs_mbist_collar.sv rtl/mcs_sram_256x32.sv rtl/mcs_retry_list.sv
RETRY_LIST_FORMAL := formal/retry_list.sby formal/retry_list_check.sv formal/macro_boxes.v formal/cell_boxes.v formal/mutate.py

# The list's registers load through a clock gate, which the prover cannot follow.
# Both copies load them on the gate's own enable at the clock edge, on the same line.
GATED_LIST := always_ff @(posedge list_clk) begin
ENABLED_LIST := always_ff @(posedge clk) if (list_enable || scan_en) begin

# Line of a check in the retry list, found by its text so that the proof follows the RTL.
retry_list_check_line = $(shell grep -n -F '$(1)' rtl/mcs_retry_list.sv | cut -d: -f1)

$(MUTANT_PROOF_DIR)/%/retry_list.sby: $(RETRY_LIST_RTL) $(RETRY_LIST_FORMAL)
	rm -rf $(@D) && mkdir -p $(@D)/mutants $(@D)/generated
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	test "$$(grep -c -F '$(GATED_LIST)' rtl/mcs_retry_list.sv)" = 6 \
	  || { echo "the six gated register blocks of the retry list not found"; exit 1; }
	sed -e 's/$(GATED_LIST)/$(ENABLED_LIST)/' rtl/mcs_retry_list.sv > $(@D)/generated/mcs_retry_list.sv
	$(PYTHON) formal/mutate.py $* rtl/mcs_retry_list.sv $(@D)/mutants/mcs_retry_list_gated.sv
	sed -e 's/$(GATED_LIST)/$(ENABLED_LIST)/' $(@D)/mutants/mcs_retry_list_gated.sv > $(@D)/mutants/mcs_retry_list_mutant.sv
	behind=$(call retry_list_check_line,assert (head_valid || (!pair_valid && !write_valid && macro_empty && !landing))); \
	test -n "$$behind" || { echo "retry list check not found"; exit 1; }; \
	sed -e "s/@BEHIND@/$$behind/" formal/retry_list.sby > $@

# GATE OF THE RETRY LIST
# The gated list, loading on the gate's enable, is compared with the same list
# clocked in every cycle, which is release 2.0's list. The fault cases leave a
# term out of the enable and must fail.
GATE_PROOF_DIR ?= build/gate_proofs
LIST_ENABLE_TERMS := request_here bist
list_enable_fault_request_here := s/ || request_here / /
list_enable_fault_bist := s/ || (bist_bus != bist_q) / /

$(GATE_PROOF_DIR)/%/retry_list.sby: $(RETRY_LIST_RTL) $(RETRY_LIST_FORMAL)
	rm -rf $(@D) && mkdir -p $(@D)/mutants $(@D)/generated
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	test "$$(grep -c -F '$(GATED_LIST)' rtl/mcs_retry_list.sv)" = 6 \
	  || { echo "the six gated register blocks of the retry list not found"; exit 1; }
	sed -e 's/$(GATED_LIST)/$(ENABLED_LIST)/' rtl/mcs_retry_list.sv > $(@D)/generated/enabled.sv
	sed -e '$(list_enable_fault_$(patsubst fault_%,%,$*))' $(@D)/generated/enabled.sv > $(@D)/generated/mcs_retry_list.sv
	$(if $(filter list,$*),cmp,! cmp) -s $(@D)/generated/enabled.sv $(@D)/generated/mcs_retry_list.sv \
	  || { echo "the enable of the retry list's gate is not as the case expects"; exit 1; }
	sed -e 's/^module mcs_retry_list\b/module mcs_retry_list_mutant/' -e 's/$(GATED_LIST)/always_ff @(posedge clk) begin/' \
	  rtl/mcs_retry_list.sv > $(@D)/mutants/mcs_retry_list_mutant.sv
	behind=$(call retry_list_check_line,assert (head_valid || (!pair_valid && !write_valid && macro_empty && !landing))); \
	test -n "$$behind" || { echo "retry list check not found"; exit 1; }; \
	sed -e "s/@BEHIND@/$$behind/" formal/retry_list.sby > $@

.PHONY: gate-proofs gate-proofs-fault
gate-proofs: $(GATE_PROOF_DIR)/list/retry_list.sby
	rm -rf $(GATE_PROOF_DIR)/list/retry_list_gate
	cd $(GATE_PROOF_DIR)/list && $(SBY) -f retry_list.sby gate
	grep -q '^PASS' $(GATE_PROOF_DIR)/list/retry_list_gate/status

gate-proofs-fault: $(addprefix $(GATE_PROOF_DIR)/fault_,$(addsuffix /retry_list.sby,$(LIST_ENABLE_TERMS)))
	for term in $(LIST_ENABLE_TERMS); do \
	  rm -rf $(GATE_PROOF_DIR)/fault_$$term/retry_list_gate; \
	  (cd $(GATE_PROOF_DIR)/fault_$$term && $(SBY) -f retry_list.sby gate); \
	  grep -q '^FAIL' $(GATE_PROOF_DIR)/fault_$$term/retry_list_gate/status \
	    || { echo "gate proof without the $$term term did not fail"; exit 1; }; \
	done

mutant-proof-m25: $(MUTANT_PROOF_DIR)/m25/retry_list.sby
	cd $(MUTANT_PROOF_DIR)/m25 && $(SBY) -f retry_list.sby m25
	grep -q '^PASS' $(MUTANT_PROOF_DIR)/m25/retry_list_m25/status

# IDLE OF SUBCHANNEL 1
# Mutants 17 and 98 drop the entries term of be_idle[1]. The idle proof compares the
# command-out unit and the BIST controller of both designs, assuming that the front end
# is never idle in the cycle after an entry waits. The occupancy proof shows that
# guarantee on the front end and the back end of subchannel 1 of the RTL.
IDLE_RTL := rtl/mcs_pkg.sv rtl/mcs_sync.sv rtl/mcs_mbist_ctrl.sv rtl/mcs_cmd_out.sv rtl/pothole_mcs.sv
IDLE_FORMAL := formal/idle.sby formal/idle_check.sv formal/mutate.py
OCCUPANCY_RTL := rtl/mcs_pkg.sv rtl/mcs_clock_gate.sv rtl/mcs_ingress.sv rtl/mcs_admit.sv \
                 rtl/mcs_grant.sv rtl/mcs_free_list.sv rtl/mcs_entry_array.sv rtl/mcs_picker.sv rtl/mcs_cmd_out.sv
OCCUPANCY_FORMAL := formal/occupancy.sby formal/occupancy_check.sv formal/cell_boxes.v formal/mutate.py

# The proofs read the connection of the top level, so they stop if it changes.
IDLE_PORT := .entries_waiting (|entry_waiting_s1),

# The entry fields load through a clock gate, which the prover cannot follow. The copy
# loads them on the gate's own enable (the allocation or scan_en) at the clock edge.
GATED_FIELDS := always_ff @(posedge alloc_clk) begin
ENABLED_FIELDS := always_ff @(posedge clk) if (written[i] || scan_en) begin

# The folder idle_NAME holds the proof of mutant NAME; idle_m98_unassumed holds the
# fault case of mutant 98, apart from the proof, so that no two tasks share a folder.
$(MUTANT_PROOF_DIR)/idle_%/idle.sby: $(IDLE_RTL) $(IDLE_FORMAL)
	rm -rf $(@D) && mkdir -p $(@D)/mutants
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	test "$$(grep -c -F '$(IDLE_PORT)' rtl/pothole_mcs.sv)" = 1 \
	  || { echo "entries_waiting connection of subchannel 1 not found once"; exit 1; }
	$(PYTHON) formal/mutate.py $(firstword $(subst _, ,$*)) rtl/mcs_cmd_out.sv $(@D)/mutants/mcs_cmd_out_mutant.sv
	cp formal/idle.sby $@

# SBY keeps one status database for each .sby file in its folder, which every task opens
# as it starts, so two tasks of one file must not run side by side in one folder. The
# generated sources are written once; each task then gets a folder and a copy of the .sby
# file of its own, and must end on its own PASS or FAIL line.
OCCUPANCY_DIR := $(MUTANT_PROOF_DIR)/occupancy
OCCUPANCY_GENERATED := $(OCCUPANCY_DIR)/generated/mcs_entry_array_enabled.sv $(OCCUPANCY_DIR)/generated/mcs_admit_mutant.sv

$(OCCUPANCY_GENERATED) &: $(OCCUPANCY_RTL) $(OCCUPANCY_FORMAL)
	rm -rf $(OCCUPANCY_DIR) && mkdir -p $(OCCUPANCY_DIR)/generated
	test "$$(grep -c -F '$(GATED_FIELDS)' rtl/mcs_entry_array.sv)" = 1 \
	  || { echo "gated entry fields not found once"; exit 1; }
	sed -e 's/$(GATED_FIELDS)/$(ENABLED_FIELDS)/' rtl/mcs_entry_array.sv > $(OCCUPANCY_DIR)/generated/mcs_entry_array_enabled.sv
	$(PYTHON) formal/mutate.py accept_uncounted rtl/mcs_admit.sv $(OCCUPANCY_DIR)/generated/mcs_admit_mutant.sv

$(OCCUPANCY_DIR)/%/occupancy.sby: $(OCCUPANCY_GENERATED)
	rm -rf $(@D) && mkdir -p $(@D)
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	ln -s ../generated $(@D)/generated
	cp formal/occupancy.sby $@

# Each task is a target of its own, so that make -j runs them side by side. A task that
# cannot start writes no status file and fails the check; it is not run again.
occupancy-task-%: $(OCCUPANCY_DIR)/%/occupancy.sby
	rm -rf $(OCCUPANCY_DIR)/$*/occupancy_$*
	cd $(OCCUPANCY_DIR)/$* && $(SBY) -f occupancy.sby $* > $*.log 2>&1 || true
	grep -q '^PASS' $(OCCUPANCY_DIR)/$*/occupancy_$*/status \
	  || { tail -5 $(OCCUPANCY_DIR)/$*/$*.log; echo "occupancy task $* did not pass"; exit 1; }

mutant-proof-occupancy: $(addprefix occupancy-task-,$(OCCUPANCY_TASKS))

# Mutants 17 and 98 are unobservable only if both the idle proof and every occupancy
# task pass. The class and vector tasks take 7 to 18 minutes each.
mutant-proof-m17 mutant-proof-m98: mutant-proof-%: $(MUTANT_PROOF_DIR)/idle_%/idle.sby mutant-proof-occupancy
	rm -rf $(MUTANT_PROOF_DIR)/idle_$*/idle_$*
	cd $(MUTANT_PROOF_DIR)/idle_$* && $(SBY) -f idle.sby $*
	grep -q '^PASS' $(MUTANT_PROOF_DIR)/idle_$*/idle_$*/status

# MACRO CLOCK GATE
# Mutant 18 of release 2.1 opens a retry-list macro's gate outside the reset
# rather than in it. The proof compares the wrapper with its mutant: the macro
# pins, the outputs and the collar agree, and where the two macro clocks rise
# apart the macro's chip enable was low, so the macro does nothing there.
MACRO_GATE_RTL := rtl/mcs_pkg.sv rtl/mcs_clock_gate.sv rtl/mcs_mbist_collar.sv rtl/mcs_sram_256x32.sv
MACRO_GATE_FORMAL := formal/macro_gate.sby formal/macro_gate_check.sv formal/macro_boxes.v formal/mutate.py \
  tb/models/ICGx1_ASAP7_75t_L.sv

$(MUTANT_PROOF_DIR)/macro_%/macro_gate.sby: $(MACRO_GATE_RTL) $(MACRO_GATE_FORMAL)
	rm -rf $(@D) && mkdir -p $(@D)/mutants
	ln -s $(CURDIR)/rtl $(@D)/rtl
	ln -s $(CURDIR)/formal $(@D)/formal
	ln -s $(CURDIR)/tb $(@D)/tb
	$(PYTHON) formal/mutate.py $* rtl/mcs_sram_256x32.sv $(@D)/mutants/mcs_sram_256x32_mutant.sv
	cp formal/macro_gate.sby $@

mutant-proof-m18: $(MUTANT_PROOF_DIR)/macro_m18/macro_gate.sby
	rm -rf $(MUTANT_PROOF_DIR)/macro_m18/macro_gate_m18
	cd $(MUTANT_PROOF_DIR)/macro_m18 && $(SBY) -f macro_gate.sby m18
	grep -q '^PASS' $(MUTANT_PROOF_DIR)/macro_m18/macro_gate_m18/status

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The proofs of mutants 17 and 98 take about 35 minutes of one core, so
# they run outside CI, with the occupancy tasks side by side.
mutant-proofs-deep:
	$(MAKE) --no-print-directory -j $(or $(THREADS),4) $(addprefix mutant-proof-,$(MUTANT_DEEP_PROOFS))

# The idle proof of mutant 98 without the front-end guarantee, and the occupancy proof
# on an admission that leaves an accepted request out of occ, must both fail.
mutant-proofs-fault: $(addprefix $(MUTANT_PROOF_DIR)/,$(addsuffix /retry_list.sby,$(MUTANT_FAULTS))) \
                     $(MUTANT_PROOF_DIR)/idle_m98_unassumed/idle.sby $(OCCUPANCY_DIR)/accept_uncounted/occupancy.sby \
                     $(MUTANT_PROOF_DIR)/macro_macro_gate_inverted/macro_gate.sby
	for mutant in $(MUTANT_FAULTS); do \
	  (cd $(MUTANT_PROOF_DIR)/$$mutant && $(SBY) -f retry_list.sby $$mutant); \
	  grep -q '^FAIL' $(MUTANT_PROOF_DIR)/$$mutant/retry_list_$$mutant/status \
	    || { echo "proof of $$mutant did not fail"; exit 1; }; \
	done
	-cd $(MUTANT_PROOF_DIR)/idle_m98_unassumed && $(SBY) -f idle.sby m98_unassumed
	grep -q '^FAIL' $(MUTANT_PROOF_DIR)/idle_m98_unassumed/idle_m98_unassumed/status \
	  || { echo "idle proof without the guarantee did not fail"; exit 1; }
	-cd $(MUTANT_PROOF_DIR)/macro_macro_gate_inverted && $(SBY) -f macro_gate.sby macro_gate_inverted
	grep -q '^FAIL' $(MUTANT_PROOF_DIR)/macro_macro_gate_inverted/macro_gate_macro_gate_inverted/status \
	  || { echo "macro gate proof of a gate open out of access cycles did not fail"; exit 1; }
	-cd $(OCCUPANCY_DIR)/accept_uncounted && $(SBY) -f occupancy.sby accept_uncounted
	grep -q '^FAIL' $(OCCUPANCY_DIR)/accept_uncounted/occupancy_accept_uncounted/status \
	  || { echo "occupancy proof of the uncounted accept did not fail"; exit 1; }

.PHONY: mutant-proofs mutant-proofs-deep mutant-proofs-fault mutant-proof-occupancy mutant-proof-m25 mutant-proof-m17 mutant-proof-m98 mutant-proof-m18
