# SIMULATION CHECKS
# One simulation thread, so that runs repeat
SIM_BUILD ?= build/sim_checks
SIM_OPTIONS := --seed 1 --threads 1 --build-threads 3
SIM_NETLIST_OPTIONS := -nospecify
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv

# Cell models from the Liberty views, except the clock gate and the macros,
# whose models are in tb/models
SIM_CELLS = $(PYTHON) scripts/liberty_models.py $(addprefix --lib ,$(CELL_LIBS)) \
	    --external ICGx1_ASAP7_75t_L $(addprefix --external ,$(MACRO_NAMES)) \
	    --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*'

# $(call sim_status,FOLDER) fails on any exit of the simulator but 0
sim_status = status=$$(cat $(1)/status); test "$$status" -eq 0 \
	    || { tail -20 $(1)/sim.log; echo "simulator exit $$status"; exit 1; }

.PHONY: scan-description scan-shift scan-shift-fault scan-order-fault xcheck xcheck-fault

# SCAN DESCRIPTION
# The chains of the final layout as test pattern generation reads them,
# traced in final.def from scan_in to scan_out. The release views copy it.
SCAN_FLOW := $(or $(FLOW_BUILD),build/flow)
SCAN_LAYOUT_DESCRIPTION := $(SCAN_FLOW)/scan_description.txt

$(SCAN_LAYOUT_DESCRIPTION): $(SCAN_FLOW)/final.def scripts/scan_description.py scripts/scan_shift.py
	$(PYTHON) scripts/scan_description.py --def $< $(addprefix --lef ,$(FLOW_LEFS)) -o $@

scan-description: $(SCAN_LAYOUT_DESCRIPTION)

# SCAN SHIFT
# The netlist is written from SCAN_ODB (build/flow/6_final.odb for the final
# layout) or given as SCAN_NETLIST. SCAN_CHAINS must come from the same flow run.
# The final layout is checked against its scan description, an earlier stage
# against a description traced in the netlist that is simulated.
SCAN_ODB ?= build/flow/3_place_gp.odb
SCAN_ODB_NETLIST := $(SIM_BUILD)/scan/$(basename $(notdir $(SCAN_ODB))).v
SCAN_NETLIST ?= $(SCAN_ODB_NETLIST)
SCAN_NETLIST_DESCRIPTION := $(SIM_BUILD)/scan/$(basename $(notdir $(SCAN_NETLIST)))_description.txt
ifeq ($(SCAN_ODB),$(SCAN_FLOW)/6_final.odb)
SCAN_DESCRIPTION ?= $(SCAN_LAYOUT_DESCRIPTION)
else
SCAN_DESCRIPTION ?= $(SCAN_NETLIST_DESCRIPTION)
endif
SCAN_CHAINS ?= $(SCAN_FLOW)/scan_chains.txt
SCAN_CHAIN_LIMIT := 600
SCAN_CYCLES := 800

$(SCAN_ODB_NETLIST): $(SCAN_ODB) tools/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ $(PNR) -no_init -threads 1 -exit tools/write_netlist.tcl > $@.log 2>&1 \
	    || { rm -f $@; tail -20 $@.log; exit 1; }

$(SCAN_NETLIST_DESCRIPTION): $(SCAN_NETLIST) scripts/scan_description.py scripts/scan_shift.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --netlist $< -o $@

# $(call scan_shift_run,NETLIST,FOLDER,DESCRIPTION) leaves the simulator's exit code in FOLDER/status.
# The stimulus step also writes the flop probes and the testbench settings.
scan_shift_run = mkdir -p $(2) \
	&& $(SIM_CELLS) --netlist $(1) -o $(2)/cells.v \
	&& $(PYTHON) scripts/scan_shift.py stimulus --cycles $(SCAN_CYCLES) --description $(3) -o $(2)/stimulus.txt \
	    --probes $(2)/scan_probes.svh --settings $(2)/settings.txt \
	&& rm -f $(2)/observed.txt \
	&& { $(SIM) sim $(SIM_OPTIONS) $(SIM_NETLIST_OPTIONS) --timescale 1ns/1ps --top scan_shift_tb +incdir+$(2) \
	    $(2)/cells.v $(SIM_MODELS) $(1) tests/sim/scan_shift_tb.sv \
	    +stimulus=$(2)/stimulus.txt +observed=$(2)/observed.txt $$(cat $(2)/settings.txt) > $(2)/sim.log 2>&1; \
	    echo $$? > $(2)/status; }
scan_shift_check = $(PYTHON) scripts/scan_shift.py check --netlist $(1) --report $(SCAN_CHAINS) \
	    --description $(3) --observed $(2)/observed.txt --cycles $(SCAN_CYCLES) --limit $(SCAN_CHAIN_LIMIT)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DESCRIPTION)
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SIM_BUILD)/scan/shift,$(SCAN_DESCRIPTION))
	@$(call sim_status,$(SIM_BUILD)/scan/shift)
	$(call scan_shift_check,$(SCAN_NETLIST),$(SIM_BUILD)/scan/shift,$(SCAN_DESCRIPTION)) \
	    | tee $(SIM_BUILD)/scan/shift/check.log; exit $${PIPESTATUS[0]}

# Chain 7 is cut from scan_in and two flops of chain 9 trade scan inputs.
# Both must be caught while the other 14 chains pass. The same run is then
# judged against a limit one flop below the longest chain.
scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DESCRIPTION) tests/cases/scan_shift_fault.py
	mkdir -p $(SIM_BUILD)/scan/fault
	$(PYTHON) tests/cases/scan_shift_fault.py $(SCAN_NETLIST) $(SIM_BUILD)/scan/fault/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SIM_BUILD)/scan/fault/netlist.v
	@$(call scan_shift_run,$(SIM_BUILD)/scan/fault/netlist.v,$(SIM_BUILD)/scan/fault,$(SCAN_DESCRIPTION))
	@$(call sim_status,$(SIM_BUILD)/scan/fault)
	! $(call scan_shift_check,$(SIM_BUILD)/scan/fault/netlist.v,$(SIM_BUILD)/scan/fault,$(SCAN_DESCRIPTION)) \
	    > $(SIM_BUILD)/scan/fault/check.log
	grep "FAIL" $(SIM_BUILD)/scan/fault/check.log
	grep -q "^FAIL chain 7: no pattern at scan_out\[7\]" $(SIM_BUILD)/scan/fault/check.log
	grep -q "^FAIL chain 9: measured [0-9]* shift cycles, the stitch reports [0-9]* flops" $(SIM_BUILD)/scan/fault/check.log
	test "$$(grep -c ' pass$$' $(SIM_BUILD)/scan/fault/check.log)" -eq 14
	limit=$$(awk 'NR > 1 && $$2 > longest {longest = $$2} END {print longest - 1}' $(SCAN_CHAINS)); \
	! $(call scan_shift_check,$(SIM_BUILD)/scan/fault/netlist.v,$(SIM_BUILD)/scan/fault,$(SCAN_DESCRIPTION)) \
	    --limit $$limit > $(SIM_BUILD)/scan/fault/limit.log \
	&& grep "more than the limit" $(SIM_BUILD)/scan/fault/limit.log | head -2 \
	&& grep -q "^FAIL chain [0-9]*: measured [0-9]* shift cycles, more than the limit of $$limit flops" \
	    $(SIM_BUILD)/scan/fault/limit.log

# The good netlist is simulated against a description in which two flops of
# chain 9 have traded places. Exactly these two positions must fail.
scan-order-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DESCRIPTION) tests/cases/scan_order_fault.py
	mkdir -p $(SIM_BUILD)/scan/order_fault
	$(PYTHON) tests/cases/scan_order_fault.py $(SCAN_DESCRIPTION) $(SIM_BUILD)/scan/order_fault/description.txt
	! cmp -s $(SCAN_DESCRIPTION) $(SIM_BUILD)/scan/order_fault/description.txt
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SIM_BUILD)/scan/order_fault,$(SIM_BUILD)/scan/order_fault/description.txt)
	@$(call sim_status,$(SIM_BUILD)/scan/order_fault)
	! $(call scan_shift_check,$(SCAN_NETLIST),$(SIM_BUILD)/scan/order_fault,$(SIM_BUILD)/scan/order_fault/description.txt) \
	    > $(SIM_BUILD)/scan/order_fault/check.log
	grep "FAIL" $(SIM_BUILD)/scan/order_fault/check.log
	grep -q "^FAIL chain 9 position 100: .* holds the code of chain 9 position 300$$" $(SIM_BUILD)/scan/order_fault/check.log
	grep -q "^FAIL chain 9 position 300: .* holds the code of chain 9 position 100$$" $(SIM_BUILD)/scan/order_fault/check.log
	test "$$(grep -c '^FAIL' $(SIM_BUILD)/scan/order_fault/check.log)" -eq 2
	test "$$(grep -c ' pass$$' $(SIM_BUILD)/scan/order_fault/check.log)" -eq 15

# FOUR-STATE CHECK AFTER RESET
# The RTL and the synthesized netlist run the same testbench
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_CYCLES := 300
XCHECK_MEMORIES := 16
XCHECK_TOP := rtl/pothole_mcs.sv

# $(call xcheck_run,SOURCES,FOLDER,OPTIONS) leaves the simulator's exit code in FOLDER/status
xcheck_run = mkdir -p $(2) && rm -f $(2)/results.txt \
	&& { $(SIM) sim $(SIM_OPTIONS) $(3) --timescale 1ns/10fs --top xcheck_tb $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(1) $(SIM_MODELS) tests/sim/xcheck_tb.sv +results=$(2)/results.txt +cycles=$(XCHECK_CYCLES) \
	    > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }
xcheck_check = $(PYTHON) scripts/xcheck_check.py --results $(1)/results.txt --top $(XCHECK_TOP) \
	    --cycles $(XCHECK_CYCLES) --memories $(XCHECK_MEMORIES)

xcheck: $(RTL_FILES) $(XCHECK_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@$(call xcheck_run,$(RTL_FILES),$(SIM_BUILD)/xcheck/rtl,)
	@$(call sim_status,$(SIM_BUILD)/xcheck/rtl)
	$(call xcheck_check,$(SIM_BUILD)/xcheck/rtl) | tee $(SIM_BUILD)/xcheck/rtl/check.log; exit $${PIPESTATUS[0]}
	@mkdir -p $(SIM_BUILD)/xcheck/netlist
	@$(SIM_CELLS) --netlist $(XCHECK_NETLIST) -o $(SIM_BUILD)/xcheck/netlist/cells.v
	@$(call xcheck_run,$(SIM_BUILD)/xcheck/netlist/cells.v $(XCHECK_NETLIST),$(SIM_BUILD)/xcheck/netlist,$(SIM_NETLIST_OPTIONS))
	@$(call sim_status,$(SIM_BUILD)/xcheck/netlist)
	$(call xcheck_check,$(SIM_BUILD)/xcheck/netlist) | tee $(SIM_BUILD)/xcheck/netlist/check.log; exit $${PIPESTATUS[0]}

# The RTL copy has lost the reset of the command valid register, and its own
# assertions may then end the run with exit 1, so a complete results file
# is what counts. The clean RTL started from zeros must fail the memory rule.
xcheck-fault: $(RTL_FILES) tests/cases/xcheck_fault.sed
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(SIM_BUILD)/xcheck/fault
	sed -f tests/cases/xcheck_fault.sed rtl/mcs_cmd_out.sv > $(SIM_BUILD)/xcheck/fault/mcs_cmd_out.sv
	! cmp -s rtl/mcs_cmd_out.sv $(SIM_BUILD)/xcheck/fault/mcs_cmd_out.sv
	@$(call xcheck_run,$(patsubst rtl/mcs_cmd_out.sv,$(SIM_BUILD)/xcheck/fault/mcs_cmd_out.sv,$(RTL_FILES)),$(SIM_BUILD)/xcheck/fault,)
	@status=$$(cat $(SIM_BUILD)/xcheck/fault/status); test "$$status" -le 1 \
	    || { tail -20 $(SIM_BUILD)/xcheck/fault/sim.log; echo "simulator exit $$status"; exit 1; }
	! $(call xcheck_check,$(SIM_BUILD)/xcheck/fault) > $(SIM_BUILD)/xcheck/fault/check.log
	grep "^FAIL" $(SIM_BUILD)/xcheck/fault/check.log
	grep -q "^FAIL seq0_cmd_valid is x at ck_mc cycle 0 after the release" $(SIM_BUILD)/xcheck/fault/check.log
	grep -q "^FAIL seq1_cmd_valid is x at ck_mc cycle 0 after the release" $(SIM_BUILD)/xcheck/fault/check.log
	@$(call xcheck_run,$(RTL_FILES),$(SIM_BUILD)/xcheck/zero_start,--x-initial 0)
	@$(call sim_status,$(SIM_BUILD)/xcheck/zero_start)
	! $(call xcheck_check,$(SIM_BUILD)/xcheck/zero_start) > $(SIM_BUILD)/xcheck/zero_start/check.log
	grep -c "known bits in words that were never written" $(SIM_BUILD)/xcheck/zero_start/check.log
	test "$$(grep -c '^FAIL .*: [0-9]* known bits in words that were never written' \
	    $(SIM_BUILD)/xcheck/zero_start/check.log)" -eq $(XCHECK_MEMORIES)

# DIRECTED RESET CHECKS OF THE GATED UNITS
# Three unit testbenches start from X: the retry list with its macro and the
# macro's gate, the open-row table and the configuration crossing. Each bench
# ends on one RESULT line.
GATE_RESET_BENCHES := list rowhit cdc
GATE_RESET_BUILD := $(SIM_BUILD)/gate_reset

# $(call gate_reset_run,SOURCES,FOLDER,BENCHES) leaves the simulator's exit code in FOLDER/BENCH/status
gate_reset_run = for bench in $(3); do \
	    mkdir -p $(2)/$$bench && rm -f $(2)/$$bench/sim.log $(2)/$$bench/check.log \
	    && { $(SIM) sim $(SIM_OPTIONS) --timescale 1ns/10fs --top gate_reset_$${bench}_tb \
	        $(addprefix -I ,$(RTL_INCLUDES)) $(1) $(SIM_MODELS) tests/sim/gate_reset_tb.sv \
	        > $(2)/$$bench/sim.log 2>&1; echo $$? > $(2)/$$bench/status; } || exit 1; \
	done

# $(call gate_reset_verdicts,FOLDER) keeps the verdict lines in FOLDER/check.log
# and fails unless there is exactly one RESULT line
gate_reset_verdicts = grep -E '^(PASS|FAIL|RESULT) ' $(1)/sim.log > $(1)/check.log; \
	test "$$(grep -c '^RESULT ' $(1)/check.log)" -eq 1 \
	    || { tail -20 $(1)/sim.log; echo "$(1): no single RESULT line"; exit 1; }

.PHONY: gate-reset gate-reset-fault

gate-reset: $(RTL_FILES) $(SIM_MODELS) tests/sim/gate_reset_tb.sv
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@$(call gate_reset_run,$(RTL_FILES),$(GATE_RESET_BUILD)/rtl,$(GATE_RESET_BENCHES))
	@for bench in $(GATE_RESET_BENCHES); do \
	    folder=$(GATE_RESET_BUILD)/rtl/$$bench; \
	    $(call sim_status,$$folder); \
	    $(call gate_reset_verdicts,$$folder); \
	    cat $$folder/check.log; \
	    ! grep -qi 'error' $$folder/sim.log || { grep -i 'error' $$folder/sim.log | head -5; exit 1; }; \
	    grep -q "^RESULT PASS gate_reset_$${bench}_tb " $$folder/check.log && ! grep -q '^FAIL' $$folder/check.log \
	        || { echo "gate_reset_$${bench}_tb failed"; exit 1; }; \
	done

# $(call gate_reset_fault,NAME,RTL FILE,BENCH,CHECKS) runs BENCH on a copy of
# the RTL with tests/cases/gate_reset_NAME.sed applied to RTL FILE, and fails
# unless every one of CHECKS fails. The RTL's own assertions may end the run
# with exit 1, so the RESULT line is what counts.
gate_reset_fault = folder=$(GATE_RESET_BUILD)/fault_$(1); mkdir -p $$folder \
	&& sed -f tests/cases/gate_reset_$(1).sed $(2) > $$folder/$(notdir $(2)) \
	&& ! cmp -s $(2) $$folder/$(notdir $(2)) \
	&& $(call gate_reset_run,$(patsubst $(2),$$folder/$(notdir $(2)),$(RTL_FILES)),$$folder,$(3)) \
	&& status=$$(cat $$folder/$(3)/status) && test "$$status" -le 1 \
	    || { tail -20 $$folder/$(3)/sim.log; echo "fault $(1): simulator exit $$status"; exit 1; }; \
	$(call gate_reset_verdicts,$$folder/$(3)); \
	grep '^FAIL .*: [0-9]* failures$$' $$folder/$(3)/check.log; \
	grep -q "^RESULT FAIL gate_reset_$(3)_tb " $$folder/$(3)/check.log \
	    || { echo "fault $(1): gate_reset_$(3)_tb did not fail"; exit 1; }; \
	for check in $(4); do \
	    grep -q "^FAIL $$check: [0-9]* failures$$" $$folder/$(3)/check.log \
	        || { echo "fault $(1): $$check did not fail"; exit 1; }; \
	done

# The list gate and the open-bank flag gate without their reset terms, the
# configuration copies' gate without its reset term, the held configuration
# loading at every edge of its gate, and the 256x32 macro clocked in every cycle.
gate-reset-fault: $(RTL_FILES) $(SIM_MODELS) tests/sim/gate_reset_tb.sv $(wildcard tests/cases/gate_reset_*.sed)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@$(call gate_reset_fault,list_gate,rtl/mcs_retry_list.sv,list,list_gates_in_reset)
	@$(call gate_reset_fault,rowhit_flags,rtl/mcs_rowhit.sv,rowhit,rowhit_reset_one_edge rowhit_reset_minimum rowhit_gates_in_reset)
	@$(call gate_reset_fault,cfg_copies,rtl/mcs_cfg_cdc.sv,cdc,cdc_ck_mc_reset cdc_sweep_ck_mc_reset cdc_gates_in_reset)
	@$(call gate_reset_fault,cfg_held,rtl/mcs_cfg_cdc.sv,cdc,cdc_sweep_hclk_reset)
	@$(call gate_reset_fault,macro_gate,rtl/mcs_sram_256x32.sv,list,macro_clock)

# PORT TRACES FOR THE REFERENCE MODEL
# The bench runs of design.json with the port trace bound to the block. The
# trace is read by the model compare, which lives in model/model_py.mk.
MODEL_TRACE_BUILD ?= build/model_compare
MODEL_TRACE_SIM_OPTIONS := --seed 1 --threads 1 --build-threads 2
MODEL_TRACE_SOURCES = $(RTL_FILES) $(SIM_MODELS) tb/mcs_tb_sequencer.sv tb/pothole_mcs_tb.sv model/port_trace.sv

# $(call model_trace_run,NAME,PLUSARGS) writes FOLDER/NAME.trace and NAME.log and fails
# unless the simulator exits 0 and the bench prints BENCH PASS
model_trace_run = mkdir -p $(MODEL_TRACE_BUILD) && rm -f $(MODEL_TRACE_BUILD)/$(1).trace \
	&& { $(SIM) sim $(MODEL_TRACE_SIM_OPTIONS) --timescale 1ns/1ps --top pothole_mcs_tb \
	    $(addprefix -I ,$(RTL_INCLUDES)) $(MODEL_TRACE_SOURCES) $(2) +port_trace=$(MODEL_TRACE_BUILD)/$(1).trace \
	    > $(MODEL_TRACE_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_TRACE_BUILD)/$(1).status; } \
	&& { test "$$(cat $(MODEL_TRACE_BUILD)/$(1).status)" -eq 0 && grep -q '^BENCH PASS' $(MODEL_TRACE_BUILD)/$(1).log \
	    || { tail -20 $(MODEL_TRACE_BUILD)/$(1).log; rm -f $(MODEL_TRACE_BUILD)/$(1).trace; 	         echo "trace run $(1) did not pass"; exit 1; }; }

$(MODEL_TRACE_BUILD)/workload.trace: $(MODEL_TRACE_SOURCES)
	@$(call model_trace_run,workload,+test=workload +seed=1)

$(MODEL_TRACE_BUILD)/random11.trace: $(MODEL_TRACE_SOURCES)
	@$(call model_trace_run,random11,+test=random +seed=11)

$(MODEL_TRACE_BUILD)/random12.trace: $(MODEL_TRACE_SOURCES)
	@$(call model_trace_run,random12,+test=random +seed=12)

# Directed traffic of the model compare, with no bench of its own to pass.
# Any error message of the RTL's checks fails the run.
MODEL_DIRECTED_SOURCES = $(RTL_FILES) $(SIM_MODELS) model/directed_tb.sv model/port_trace.sv

$(MODEL_TRACE_BUILD)/directed.trace: $(MODEL_DIRECTED_SOURCES)
	@mkdir -p $(MODEL_TRACE_BUILD) && rm -f $@
	@{ $(SIM) sim $(MODEL_TRACE_SIM_OPTIONS) --timescale 1ns/1ps --top model_directed_tb \
	    $(addprefix -I ,$(RTL_INCLUDES)) $(MODEL_DIRECTED_SOURCES) +port_trace=$@ \
	    > $(MODEL_TRACE_BUILD)/directed.log 2>&1; echo $$? > $(MODEL_TRACE_BUILD)/directed.status; }
	@test "$$(cat $(MODEL_TRACE_BUILD)/directed.status)" -eq 0 && grep -q '^DIRECTED DONE' $(MODEL_TRACE_BUILD)/directed.log \
	    && ! grep -qi 'error' $(MODEL_TRACE_BUILD)/directed.log \
	    || { tail -20 $(MODEL_TRACE_BUILD)/directed.log; rm -f $@; echo "directed trace run did not pass"; exit 1; }
