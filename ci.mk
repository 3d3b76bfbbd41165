include Makefile
include tools/equivalence.mk

# CONTINUOUS INTEGRATION
# Each step runs in a make of its own on at most CI_CORES cores, so one
# failure stops none of the others. The last line counts the steps. CI
# works on the release under work; the rebuild of every release against
# its view checksums runs in make signoff.
CI_STEPS := model signoff place equivalence early
CI_CORES ?= 8
SIGNOFF_CI_DIR := $(BUILD)/signoff_ci
LAST_RELEASE := 6.0
LAST_CONFIG := eco/6.0/$(DESIGN)-6.0.toml
LAST_DESIGN := $(E60)/design.json
LAST_SOURCE := $(E60_SOURCE)

.PHONY: ci ci-model ci-signoff ci-place ci-equivalence ci-early

ci:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; summary=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if taskset -c 0-$$(($(CI_CORES) - 1)) $(MAKE) --no-print-directory -f ci.mk ci-$$step; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  summary="$$summary$$(printf '%s %-12s %5d s' $$result $$step $$(($$(date +%s) - start)))\n"; \
	done; \
	printf "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MODEL CHECKS
# The frozen design's model checks and sample-path bench, then those of
# the release under work on its patched copy with its solver bench, then
# the window path's equality bench with its fault and survivor runs and
# the estimator bench of 5.0, which 6.0 keeps, and the delay buffer's
# sample-path and equality benches of 4.0, whose buffer 5.0 keeps. pytest
# ends with 5 when it finds no test, which fails here too.
ci-model: $(LAST_DESIGN)
	python3 -m pytest -q tests/
	tests/unit/samplepath/run.sh
	cd $(LAST_SOURCE) && python3 -m pytest -q tests/
	cd $(LAST_SOURCE) && tests/unit/solver/run.sh
	@$(MAKE) --no-print-directory -f ci.mk window-equivalence-5.0 window-equivalence-5.0-faults window-equivalence-5.0-mutants unit-estimator-5.0 \
	  unit-samplepath-4.0 buffer-equivalence-4.0 buffer-equivalence-4.0-faults

# The sample path bench of 1.2 connects the delay buffer by name and lists
# its files, and releases 2.0 and 3.0 leave that bench as 1.2 had it, so on
# them it runs from a copy of the sources in which the bench declares
# scan_en low and its file list gains the clock gate and the gating cell's
# model. Release 4.0 has a bench of its own.
unit-samplepath-2.0 unit-samplepath-3.0: unit-samplepath-%: $(ECO_BUILD)/%/design.json
	rm -rf $(ECO_BUILD)/$*/samplepath && mkdir -p $(ECO_BUILD)/$*/samplepath
	cp -r $(ECO_BUILD)/$*/src/. $(ECO_BUILD)/$*/samplepath/
	sed -i 's/^  pdm_delay_buffer u_buffer (\.\*);/  logic scan_en = 1'"'"'b0;\n&/' $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/tb_samplepath.sv
	grep -q "^  logic scan_en = 1'b0;" $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/tb_samplepath.sv \
	  || { echo "unit-samplepath-$*: the bench did not take scan_en"; exit 1; }
	printf '%s\n' rtl/pdm_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v >> $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/files.f
	$(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/run.sh

# SIGN-OFF ON THE RTL
# The lock, the design and bench checks, coverage and mutants of the
# release under work, on its patched copy. With --only the best verdict is
# SIGNOFF PARTIAL, and it exits 0. tb/pending lists only items of the
# layout, so SIGNOFF OPEN, an open item on the RTL, fails too.
# $(call ci_signoff,CONFIG,CHECKS,OUT)
define ci_signoff
signoff run $(1) --only $(2) -j $(CI_CORES) --out $(3) > $(3).log 2>&1; status=$$?; \
cat $(3).log; \
if [ $$status -ne 0 ]; then echo "ci: sign-off of $(1) ended with exit $$status"; exit 1; fi; \
tail -1 $(3).log | grep -q '^SIGNOFF \(PASS\|PARTIAL\) ' || { echo "ci: sign-off of $(1) gave no passing verdict"; exit 1; }; \
test -s $(3)/report.json || { echo "ci: sign-off of $(1) wrote no report"; exit 1; }
endef

ci-signoff: $(LAST_DESIGN)
	@mkdir -p $(BUILD)
	@$(call ci_signoff,$(LAST_CONFIG),lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(SIGNOFF_CI_DIR)-$(LAST_RELEASE))

comma := ,

# THE FLOW THROUGH PLACEMENT
# The release under work from synthesis through placement, with the checks
# of its constraints in both modes, of its floorplan and of the placed
# design against the floorplan and scan targets.
E60_PLACED_DEF := $(E60_FLOW)/place/$(DESIGN).def
E60_CHECK_ENV := LEF_FILES="$(E60_LEF_FILES)" LIB_FILES="$(E60_LIB_FILES)" EARLIER_DEF=$(E50_FINAL)/$(DESIGN).def

ci-place: $(E60_FLOW)/place/$(DESIGN).odb
	$(E60_CHECK_ENV) DEF=$(E60_PLACED_DEF) SDC=$(E60_SDC_FUNC) MODE=func $(CHECK) scripts/check_constraints.tcl > $(E60_FLOW)/check_func.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(E60_FLOW)/check_func.log; exit 1; }
	$(E60_CHECK_ENV) DEF=$(E60_PLACED_DEF) SDC=$(E60_SDC_SHIFT) MODE=shift $(CHECK) scripts/check_constraints.tcl > $(E60_FLOW)/check_shift.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(E60_FLOW)/check_shift.log; exit 1; }
	$(E60_CHECK_ENV) STAGE=floorplan DEF=$(E60_FLOW)/floorplan/$(DESIGN).def $(CHECK) eco/6.0/check_floorplan.tcl > $(E60_FLOW)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(E60_FLOW)/check_floorplan.log; exit 1; }
	$(E60_CHECK_ENV) STAGE=place DEF=$(E60_PLACED_DEF) $(CHECK) eco/6.0/check_floorplan.tcl > $(E60_FLOW)/check_place.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(E60_FLOW)/check_place.log; exit 1; }
	grep -h 'check_' $(E60_FLOW)/check_*.log

# The placed netlist of that flow against its RTL, and that RTL (5.0's)
# against 4.0's.
ci-equivalence: equivalence-placed-6.0 equivalence-5.0

# EARLY SIGN-OFF ON THE PLACED DEF
EARLY_DIR := $(BUILD)/signoff/early-$(LAST_RELEASE)

ci-early: $(E60_FLOW)/place/$(DESIGN).odb
	signoff run $(LAST_CONFIG) --early $(E60_PLACED_DEF) --out $(EARLY_DIR)
	@test -s $(EARLY_DIR)/report.json || { echo "ci: the early run wrote no report"; exit 1; }
