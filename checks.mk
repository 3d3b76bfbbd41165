CHECKS_FILE := $(lastword $(MAKEFILE_LIST))

# SETTINGS
# The Makefile sets these when it includes this file; alone, the defaults
# below stand in.
DESIGN ?= curassow_pdm
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
CHECKS_DIR ?= $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
LIB_FILES ?= $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
LEF_FILES ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc

include tools/checks.mk

# INPUTS
# The layout under test and the netlists default to today's furthest
# stage; the final ones are given on the command line, for example
# make -f checks.mk own-checks LAYOUT_DEF=build/flow/final/curassow_pdm.def.
LAYOUT_DEF ?= $(FLOW_DIR)/place/$(DESIGN).def
FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan/$(DESIGN).def
SPEF ?=
SCAN_NETLIST ?= $(CHECKS_DIR)/layout.v
GATE_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
KNOWN_NETLIST ?= $(GATE_NETLIST)

# A release after 1.0 is checked on its patched copy of the sources,
# whose benches find their cases through PDM_CASES.
SOURCE_DIR ?= .
CHECK_OPENROAD = openroad -no_splash -exit
RTL_SOURCES = $(addprefix $(SOURCE_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE_DIR)/design.json"))["files"]))'))
SRAM_MODELS = $(SOURCE_DIR)/tb/models/fakeram_256x128.sv $(SOURCE_DIR)/tb/models/fakeram7_64x256.sv
RTL_MODELS = $(SOURCE_DIR)/tb/models/ICGx2_ASAP7_75t_R.v $(SRAM_MODELS)
CASE_DEFINES = $(if $(filter-out .,$(SOURCE_DIR)),$(CHECKS_DIR)/cases.v)

$(CHECKS_DIR)/cases.v: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '`define PDM_CASES "$(SOURCE_DIR)/tests/cases"' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

.PHONY: own-checks check-scan check-known check-layout check-latency

# CELL MODELS
# The kit's models come in RVT only, so the LVT and SLVT ones are renamed
# copies. Flop outputs get 10 ps, because without any delay a flop behind
# a clock gate sees its neighbour's new value in the same step.
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS = $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	for model in $(KIT_MODELS); do \
	  case $$model in \
	    *_SEQ_*) sed -E 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' $$model ;; \
	    *) cat $$model ;; \
	  esac; \
	done | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	grep -q 'buf #(0.01) (QN' $@.new || { echo "checks: the flop models did not take their delay"; exit 1; }
	mv $@.new $@

# LAYOUT NETLIST
$(CHECKS_DIR)/layout.v: $(LAYOUT_DEF)
	@mkdir -p $(@D)
	DEF=$< NETLIST=$@ LEF_FILES="$(LEF_FILES)" $(CHECK_OPENROAD) scripts/signoff/write_netlist.tcl \
	  > $(CHECKS_DIR)/layout_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/layout_netlist.log; exit 1; }

# SCAN SHIFT
# The chains are traced in the netlist, then every chain is shifted at
# 10 ns, long enough to fill the longest one and compare 300 bits more.
check-scan: $(CELL_MODELS) $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	NETLIST=$(SCAN_NETLIST) CHAINS_OUT=$(CHECKS_DIR)/scan/chains.txt LEF_FILES="$(LEF_FILES)" \
	  $(CHECK_OPENROAD) scripts/signoff/scan_chains.tcl > $(CHECKS_DIR)/scan/chains.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(CHECKS_DIR)/scan/chains.log; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) $(SOURCE_DIR)/tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/files.f
	cycles=$$(awk '$$4 > longest { longest = $$4 } END { print longest + 300 }' $(CHECKS_DIR)/scan/chains.txt); \
	$(call check_simulate,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/shift.log,$(check_gate_options) +cycles=$$cycles) \
	  || echo "SCAN FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/scan/shift.log
	tclsh scripts/signoff/scan_compare.tcl $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/scan/shift.log \
	  > $(CHECKS_DIR)/scan/result.txt; status=$$?; cat $(CHECKS_DIR)/scan/result.txt; exit $$status

# KNOWN OUTPUTS
# The RTL always runs; the netlist too unless KNOWN_NETLIST is empty.
check-known: $(CELL_MODELS) $(KNOWN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/known
	printf '%s\n' $(RTL_SOURCES) $(RTL_MODELS) $(SOURCE_DIR)/tests/gate/known_outputs_tb.sv > $(CHECKS_DIR)/known/rtl.f
	$(call check_simulate,$(CHECKS_DIR)/known/rtl.f,known_outputs_tb,$(CHECKS_DIR)/known/rtl.log,) \
	  || echo "KNOWN FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/known/rtl.log
	grep -h -E '^known:|KNOWN' $(CHECKS_DIR)/known/rtl.log | sed 's/^/rtl: /'
	grep -q '^KNOWN PASS' $(CHECKS_DIR)/known/rtl.log && ! grep -q 'KNOWN FAIL' $(CHECKS_DIR)/known/rtl.log
ifneq ($(KNOWN_NETLIST),)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(KNOWN_NETLIST) $(SOURCE_DIR)/tests/gate/known_outputs_tb.sv > $(CHECKS_DIR)/known/netlist.f
	$(call check_simulate,$(CHECKS_DIR)/known/netlist.f,known_outputs_tb,$(CHECKS_DIR)/known/netlist.log,$(check_gate_options) +netlist) \
	  || echo "KNOWN FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/known/netlist.log
	grep -h -E '^known:|KNOWN' $(CHECKS_DIR)/known/netlist.log | sed 's/^/netlist: /'
	grep -q '^KNOWN PASS' $(CHECKS_DIR)/known/netlist.log && ! grep -q 'KNOWN FAIL' $(CHECKS_DIR)/known/netlist.log
endif

# LAYOUT TARGETS
# The floorplan gives the starting utilization, the layout under test the
# rest. Clock figures need the Liberty and constraints, and SPEF if given.
# COPY_REGISTERS and COPY_REGISTER_BITS name another release's copied
# registers; empty, the script's own list stands.
# SLOT_SETTINGS names a derivative's slot (aspect ratio and pin edges).
COPY_REGISTERS ?=
COPY_REGISTER_BITS ?=
SLOT_SETTINGS ?=
check-layout:
	@mkdir -p $(CHECKS_DIR)/layout
	@for file in $(FLOORPLAN_DEF) $(LAYOUT_DEF) $(SDC_FUNC); do \
	  test -f $$file || { echo "checks: missing $$file"; exit 1; }; \
	done
	rm -f $(CHECKS_DIR)/layout/start.tsv
	PART=start DEF=$(FLOORPLAN_DEF) TABLE=$(CHECKS_DIR)/layout/start.tsv LEF_FILES="$(LEF_FILES)" \
	  $(CHECK_OPENROAD) scripts/signoff/measure_layout.tcl > $(CHECKS_DIR)/layout/start.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/layout/start.log; exit 1; }
	PART=final DEF=$(LAYOUT_DEF) START_TABLE=$(CHECKS_DIR)/layout/start.tsv TABLE=$(CHECKS_DIR)/layout/table.tsv \
	  COPY_REGISTERS='$(COPY_REGISTERS)' COPY_REGISTER_BITS=$(COPY_REGISTER_BITS) SLOT_SETTINGS=$(SLOT_SETTINGS) \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" SDC=$(SDC_FUNC) SPEF=$(SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_OPENROAD) scripts/signoff/measure_layout.tcl > $(CHECKS_DIR)/layout/final.log 2>&1; \
	status=$$?; grep -v -E '^\[(INFO|WARNING)' $(CHECKS_DIR)/layout/final.log; exit $$status

# LATENCIES
# The sustained workload and the cases with gaps and resets run on the RTL
# and on the netlist. Every latency must be one value, the same as the
# model's on both, and within the specification's limit. With
# LATENCY_REPORT set, the report is written to that file as well.
LATENCY_CASES = workload gaps reset_core reset_cfg
LATENCY_PLUSARGS = +period_ns=0.889
# CASE:+ARG entries add a case's own plusargs, as the bench's list gives them.
LATENCY_CASE_PLUSARGS =
LATENCY_REPORT ?=

check-latency: $(CELL_MODELS) $(GATE_NETLIST) $(CASE_DEFINES)
	@mkdir -p $(CHECKS_DIR)/latency
	rm -f $(CHECKS_DIR)/latency/*.log
	printf '%s\n' $(CASE_DEFINES) $(RTL_SOURCES) $(RTL_MODELS) $(SOURCE_DIR)/tb/curassow_pdm_tb.sv > $(CHECKS_DIR)/latency/rtl.f
	printf '%s\n' $(CASE_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) $(SOURCE_DIR)/tb/curassow_pdm_tb.sv > $(CHECKS_DIR)/latency/netlist.f
	for case in $(LATENCY_CASES); do \
	  own=$$(for entry in $(LATENCY_CASE_PLUSARGS); do case $$entry in $$case:*) printf '%s ' "$${entry#*:}" ;; esac; done); \
	  $(call check_simulate,$(CHECKS_DIR)/latency/rtl.f,curassow_pdm_tb,$(CHECKS_DIR)/latency/rtl_$$case.log,+case=$$case $$own$(LATENCY_PLUSARGS)) \
	    || echo "BENCH FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/latency/rtl_$$case.log; \
	  $(call check_simulate,$(CHECKS_DIR)/latency/netlist.f,curassow_pdm_tb,$(CHECKS_DIR)/latency/netlist_$$case.log,$(check_gate_options) +case=$$case $$own$(LATENCY_PLUSARGS)) \
	    || echo "BENCH FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/latency/netlist_$$case.log; \
	done
	python3 scripts/signoff/latency_report.py $(CHECKS_DIR)/latency --cases $(LATENCY_CASES) --source $(SOURCE_DIR) \
	  --plusargs '$(strip $(LATENCY_CASE_PLUSARGS) $(LATENCY_PLUSARGS))' --netlist $(GATE_NETLIST) \
	  --command 'make -f checks.mk check-latency GATE_NETLIST=$(GATE_NETLIST)$(if $(filter-out .,$(SOURCE_DIR)), SOURCE_DIR=$(SOURCE_DIR) CHECKS_DIR=$(CHECKS_DIR) LATENCY_CASES="$(LATENCY_CASES)")$(if $(LATENCY_CASE_PLUSARGS), LATENCY_CASE_PLUSARGS="$(LATENCY_CASE_PLUSARGS)")$(if $(filter-out +period_ns=0.889,$(LATENCY_PLUSARGS)), LATENCY_PLUSARGS="$(LATENCY_PLUSARGS)")$(if $(LATENCY_REPORT), LATENCY_REPORT=$(LATENCY_REPORT))' \
	  $(if $(LATENCY_REPORT),--report $(LATENCY_REPORT))

# GATED CLOCKS
# The gate activity bench counts the edges of both gated clocks on the RTL,
# the synthesized netlist and the layout netlist. The synthesized one is
# read from synthesis even where the other checks get the final netlist.
# In a netlist the gating cells have escaped names, which a define file
# ahead of the sources selects.
.PHONY: check-gates
check-gates: $(CELL_MODELS) $(SYNTH_NETLIST) $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/gates
	rm -f $(CHECKS_DIR)/gates/*.log
	printf '%s\n' '`define GATES_NETLIST' > $(CHECKS_DIR)/gates/netlist_names.v
	printf '%s\n' $(RTL_SOURCES) $(RTL_MODELS) $(SOURCE_DIR)/tests/gate/clock_activity_tb.sv > $(CHECKS_DIR)/gates/rtl.f
	printf '%s\n' $(CHECKS_DIR)/gates/netlist_names.v $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) \
	  $(SOURCE_DIR)/tests/gate/clock_activity_tb.sv > $(CHECKS_DIR)/gates/synth.f
	printf '%s\n' $(CHECKS_DIR)/gates/netlist_names.v $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) \
	  $(SOURCE_DIR)/tests/gate/clock_activity_tb.sv > $(CHECKS_DIR)/gates/layout.f
	$(call check_simulate,$(CHECKS_DIR)/gates/rtl.f,clock_activity_tb,$(CHECKS_DIR)/gates/rtl.log,) \
	  || echo "GATES FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/gates/rtl.log
	$(call check_simulate,$(CHECKS_DIR)/gates/synth.f,clock_activity_tb,$(CHECKS_DIR)/gates/synth.log,$(check_gate_options)) \
	  || echo "GATES FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/gates/synth.log
	$(call check_simulate,$(CHECKS_DIR)/gates/layout.f,clock_activity_tb,$(CHECKS_DIR)/gates/layout.log,$(check_gate_options)) \
	  || echo "GATES FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/gates/layout.log
	@failed=""; for run in rtl synth layout; do \
	  grep -h -E '^gates:|GATES' $(CHECKS_DIR)/gates/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^GATES PASS' $(CHECKS_DIR)/gates/$$run.log && ! grep -q 'GATES FAIL' $(CHECKS_DIR)/gates/$$run.log \
	    || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "GATES CHECK PASS on rtl, synth and layout"; \
	else echo "GATES CHECK FAIL on$$failed"; exit 1; fi

# ALL
# Each check runs in its own make of this file alone, so one failure stops
# none of the others. The settings go along, whoever made them.
CHECKS_MAKE = $(MAKE) -s --no-print-directory -f $(CHECKS_FILE) DESIGN=$(DESIGN) BUILD=$(BUILD) \
  SYNTH_DIR=$(SYNTH_DIR) FLOW_DIR=$(FLOW_DIR) CHECKS_DIR=$(CHECKS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SOURCE_DIR=$(SOURCE_DIR) \
  LIB_FILES="$(LIB_FILES)" LEF_FILES="$(LEF_FILES)" SDC_FUNC=$(SDC_FUNC)

OWN_CHECKS ?= scan known layout latency gates

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(CHECKS_MAKE) check-$$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); line="PASS $$check"; \
	  else \
	    failed=$$((failed + 1)); line="FAIL $$check (see $(CHECKS_DIR)/$$check.log)"; \
	  fi; \
	  tail -100 $(CHECKS_DIR)/$$check.log; \
	  summary="$$summary$$line\n"; \
	done; \
	printf "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MACRO CLOCKS
# The release 2.0 bench checks the gated clock of every SRAM macro against
# its ce_in, in function and in scan shift, and counts the enable and edge
# rates. MACRO_CLOCK_RUNS selects the runs among rtl, synth and layout,
# which read SOURCE_DIR, SYNTH_NETLIST and SCAN_NETLIST.
.PHONY: check-macro-clocks
MACRO_CLOCK_TB = eco/2.0/tests/macro_clock_tb.sv
MACRO_CLOCK_RUNS ?= rtl synth layout
MACRO_CLOCK_NETLISTS = $(if $(filter synth,$(MACRO_CLOCK_RUNS)),$(SYNTH_NETLIST)) \
  $(if $(filter layout,$(MACRO_CLOCK_RUNS)),$(SCAN_NETLIST))

check-macro-clocks: $(CELL_MODELS) $(MACRO_CLOCK_NETLISTS)
	@test -n "$(strip $(MACRO_CLOCK_RUNS))" && test -z "$(filter-out rtl synth layout,$(MACRO_CLOCK_RUNS))" \
	  || { echo "MACRO CLOCKS CHECK FAIL: MACRO_CLOCK_RUNS must list rtl, synth or layout, not '$(MACRO_CLOCK_RUNS)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/macro_clocks
	rm -f $(CHECKS_DIR)/macro_clocks/*.log
	printf '%s\n' '`define MACRO_CLOCKS_NETLIST' > $(CHECKS_DIR)/macro_clocks/netlist_names.v
	printf '%s\n' $(RTL_SOURCES) $(RTL_MODELS) $(MACRO_CLOCK_TB) > $(CHECKS_DIR)/macro_clocks/rtl.f
	printf '%s\n' $(CHECKS_DIR)/macro_clocks/netlist_names.v $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) \
	  $(MACRO_CLOCK_TB) > $(CHECKS_DIR)/macro_clocks/synth.f
	printf '%s\n' $(CHECKS_DIR)/macro_clocks/netlist_names.v $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) \
	  $(MACRO_CLOCK_TB) > $(CHECKS_DIR)/macro_clocks/layout.f
	for run in $(MACRO_CLOCK_RUNS); do \
	  options=$$(test $$run = rtl || echo '$(check_gate_options)'); \
	  $(call check_simulate,$(CHECKS_DIR)/macro_clocks/$$run.f,macro_clock_tb,$(CHECKS_DIR)/macro_clocks/$$run.log,$$options) \
	    || echo "MACRO CLOCKS FAIL: the simulator ended with $$?" >> $(CHECKS_DIR)/macro_clocks/$$run.log; \
	done
	@failed=""; for run in $(MACRO_CLOCK_RUNS); do \
	  grep -h -E '^macro_clocks:|MACRO CLOCKS' $(CHECKS_DIR)/macro_clocks/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^MACRO CLOCKS PASS' $(CHECKS_DIR)/macro_clocks/$$run.log && ! grep -q 'MACRO CLOCKS FAIL' $(CHECKS_DIR)/macro_clocks/$$run.log \
	    || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "MACRO CLOCKS CHECK PASS on $(MACRO_CLOCK_RUNS)"; \
	else echo "MACRO CLOCKS CHECK FAIL on$$failed"; exit 1; fi
