include Makefile
include tools/equivalence.mk

# CONTINUOUS INTEGRATION
# Each step runs in a make of its own on at most CI_CORES cores, so one
# failure stops none of the others. The last line counts the steps.
CI_STEPS := model signoff place equivalence early releases
CI_CORES ?= 8
SIGNOFF_CI_DIR := $(BUILD)/signoff_ci
EARLY_DIR := $(BUILD)/signoff/early
ECO_RELEASES := 1.1 1.2 2.0 3.0
LAST_RELEASE := 3.0

.PHONY: ci ci-model ci-signoff ci-equivalence ci-early ci-releases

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
# The frozen design's model checks and unit benches, then each release's
# on its patched copy. pytest ends with 5 when it finds no test, which
# fails here too.
ci-model: $(foreach release,$(ECO_RELEASES),$(ECO_BUILD)/$(release)/design.json)
	python3 -m pytest -q tests/
	tests/unit/samplepath/run.sh
	@for release in $(ECO_RELEASES); do \
	  echo "== model checks of release $$release"; \
	  ( cd $(ECO_BUILD)/$$release/src && python3 -m pytest -q tests/ && \
	    for bench in tests/unit/*/run.sh; do \
	      case $$bench in */control/*|*/estimator/*|*/solver/*) continue ;; esac; \
	      case $$release-$$bench in 2.0-tests/unit/samplepath/run.sh|3.0-tests/unit/samplepath/run.sh) continue ;; esac; \
	      $$bench || exit 1; \
	    done ) || exit 1; \
	done
	@$(MAKE) --no-print-directory -f ci.mk unit-samplepath-2.0 unit-samplepath-3.0

# The sample path bench of 1.2 connects the delay buffer by name and lists
# its files, and releases 2.0 and 3.0 leave that bench as 1.2 had it, so on them it
# runs from a copy of the sources in which the bench declares scan_en low
# and its file list gains the clock gate and the gating cell's model.
unit-samplepath-%: $(ECO_BUILD)/%/design.json
	rm -rf $(ECO_BUILD)/$*/samplepath && mkdir -p $(ECO_BUILD)/$*/samplepath
	cp -r $(ECO_BUILD)/$*/src/. $(ECO_BUILD)/$*/samplepath/
	sed -i 's/^  pdm_delay_buffer u_buffer (\.\*);/  logic scan_en = 1'"'"'b0;\n&/' $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/tb_samplepath.sv
	grep -q "^  logic scan_en = 1'b0;" $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/tb_samplepath.sv \
	  || { echo "unit-samplepath-$*: the bench did not take scan_en"; exit 1; }
	printf '%s\n' rtl/pdm_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v >> $(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/files.f
	$(ECO_BUILD)/$*/samplepath/tests/unit/samplepath/run.sh

# SIGN-OFF ON THE RTL
# The lock and the bench of the frozen design, the bench of each release
# on its patched copy, and coverage and mutants on the last release, the
# one under work. With --only the best verdict is SIGNOFF PARTIAL, and it
# exits 0. Nothing stands in tb/pending, so SIGNOFF OPEN, an open item on
# the RTL, fails too.
# $(call ci_signoff,CONFIG,CHECKS,OUT)
define ci_signoff
signoff run $(1) --only $(2) -j $(CI_CORES) --out $(3) > $(3).log 2>&1; status=$$?; \
cat $(3).log; \
if [ $$status -ne 0 ]; then echo "ci: sign-off of $(1) ended with exit $$status"; exit 1; fi; \
tail -1 $(3).log | grep -q '^SIGNOFF \(PASS\|PARTIAL\) ' || { echo "ci: sign-off of $(1) gave no passing verdict"; exit 1; }; \
test -s $(3)/report.json || { echo "ci: sign-off of $(1) wrote no report"; exit 1; }
endef

ci-signoff: $(foreach release,$(ECO_RELEASES),$(ECO_BUILD)/$(release)/design.json)
	@mkdir -p $(BUILD)
	@$(call ci_signoff,signoff/$(DESIGN).toml,lock$(comma)design$(comma)bench,$(SIGNOFF_CI_DIR))
	@for release in $(ECO_RELEASES); do \
	  checks=design$(comma)bench; \
	  if [ $$release = $(LAST_RELEASE) ]; then checks=$$checks$(comma)coverage$(comma)mutants; fi; \
	  config=eco/$$release/$(DESIGN)-$$release.toml; test -f $$config || config=eco/$$release/$(DESIGN).toml; \
	  $(call ci_signoff,$$config,$$checks,$(SIGNOFF_CI_DIR)-$$release); \
	done

comma := ,

# The flow through placement with its constraint, floorplan and scan checks
# is the Makefile's ci-place.

ci-equivalence: equivalence equivalence-2.0 equivalence-3.0

# EARLY SIGN-OFF ON THE PLACED DEF
ci-early: early
	@test -s $(EARLY_DIR)/report.json || { echo "ci: the early run wrote no report"; exit 1; }

# THE RELEASES
# The frozen design to its views, compared with the 1.0 release run's, and
# each later release from the database or floorplan of the one before it,
# compared with its release run's.
ci-releases: release-1.0 release-1.1 release-1.2 release-2.0 release-3.0
