include Makefile
include tools/equivalence.mk

# CONTINUOUS INTEGRATION
# Each step runs in a make of its own on at most CI_CORES cores, so one
# failure stops none of the others. The last line counts the steps.
CI_STEPS := model signoff place equivalence early start
CI_CORES ?= 8
SIGNOFF_CI_DIR := $(BUILD)/signoff_ci
EARLY_DIR := $(BUILD)/signoff/early

.PHONY: ci ci-model ci-signoff ci-equivalence ci-early ci-start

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
# pytest ends with 5 when it finds no test, which fails here too.
ci-model:
	python3 -m pytest -q tests/
	tests/unit/clipcount/run.sh
	tests/unit/samplepath/run.sh

# SIGN-OFF ON THE RTL
# With --only the best verdict is SIGNOFF PARTIAL, and it exits 0.
ci-signoff:
	@mkdir -p $(BUILD)
	@signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(SIGNOFF_CI_DIR) > $(BUILD)/signoff_ci.log 2>&1; status=$$?; \
	cat $(BUILD)/signoff_ci.log; \
	if [ $$status -ne 0 ]; then echo "ci: sign-off ended with exit $$status"; exit 1; fi; \
	tail -1 $(BUILD)/signoff_ci.log | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\) ' \
	  || { echo "ci: sign-off gave no verdict"; exit 1; }; \
	test -s $(SIGNOFF_CI_DIR)/report.json || { echo "ci: sign-off wrote no report"; exit 1; }

# The flow through placement with its constraint, floorplan and scan checks
# is the Makefile's ci-place.

ci-equivalence: equivalence

# EARLY SIGN-OFF ON THE PLACED DEF
ci-early: early
	@test -s $(EARLY_DIR)/report.json || { echo "ci: the early run wrote no report"; exit 1; }

# RELEASE 1.0 START AND THE ECO
# The 1.0 layout rebuilt from its committed source, with its views
# compared to the release run's, and the release 1.1 ECO laid into it.
ci-start: function_eco
