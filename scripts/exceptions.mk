# ENDPOINTS OF THE TIMING EXCEPTIONS
# Counted on the final netlist and SS parasitics of the sign-off run, with the
# libraries that its timing reads, once per mode. The sum over the modes must
# equal the excepted-endpoint figure of that sign-off run's report.
EXCEPTIONS_BUILD ?= build/exceptions
EXCEPTIONS_SIGNOFF ?= build/signoff/pothole_mcs
EXCEPTIONS_EXPECT ?= $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["excepted_endpoints"])' $(EXCEPTIONS_SIGNOFF)/report.json 2>/dev/null || echo missing)
EXCEPTIONS_STA ?= sta
EXCEPTIONS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
EXCEPTIONS_LIB_DIR = $(EXCEPTIONS_PLATFORM)/lib/NLDM
EXCEPTIONS_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EXCEPTIONS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EXCEPTIONS_SIGNOFF)/liberty$(EXCEPTIONS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EXCEPTIONS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EXCEPTIONS_LIB_DIR)/fakeram7_256x32.lib $(EXCEPTIONS_LIB_DIR)/fakeram7_64x28.lib

.PHONY: count-exceptions

count-exceptions:
	@mkdir -p $(EXCEPTIONS_BUILD)
	@for mode in func shift mbist; do \
	  EXCEPTIONS_LIBS='$(EXCEPTIONS_LIBS)' EXCEPTIONS_MODE=$$mode \
	  EXCEPTIONS_NETLIST=$(EXCEPTIONS_SIGNOFF)/layout/final.v EXCEPTIONS_SPEF=$(EXCEPTIONS_SIGNOFF)/parasitics/SS.spef \
	  EXCEPTIONS_SDC=constraints/$$mode.sdc EXCEPTIONS_OUT=$(EXCEPTIONS_BUILD)/$$mode.tsv \
	  $(EXCEPTIONS_STA) -no_init -no_splash -threads 1 -exit scripts/count_exceptions.tcl \
	    > $(EXCEPTIONS_BUILD)/$$mode.log 2>&1 || { tail -5 $(EXCEPTIONS_BUILD)/$$mode.log; exit 1; }; \
	  grep -v '^Warning' $(EXCEPTIONS_BUILD)/$$mode.log | grep -E '^(func|shift|mbist) '; \
	done
	@awk -F'\t' '$$2 == "total" { sum += $$4; modes++ } \
	  END { printf "%d endpoints over %d modes, sign-off figure %d\n", sum, modes, $(EXCEPTIONS_EXPECT); \
	        exit (modes == 3 && sum == $(EXCEPTIONS_EXPECT)) ? 0 : 1 }' \
	  $(addprefix $(EXCEPTIONS_BUILD)/,func.tsv shift.tsv mbist.tsv)
