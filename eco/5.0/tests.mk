# RELEASE 5.0 UNIT BENCHES
# The window path's own checks, on the 4.0 and 5.0 copies of the sources.
E50_TESTS := eco/5.0/tests

.PHONY: window-equivalence-5.0 window-equivalence-5.0-faults unit-estimator-5.0

# WINDOW EQUIVALENCE
# 4.0's and 5.0's window paths run side by side in one bench. The window
# control, moment and pilot units keep their names in 5.0, so 4.0's are
# renamed in the work folder. The Stokes unit, the clock gate, the
# registers and the gating cell's model are read once, from 5.0, and must
# be the same in both copies.
WINDOW_EQUIVALENCE_DIR := $(E50)/window_equivalence
WINDOW_EQUIVALENCE_SEED ?= 1
WINDOW_UNITS := pdm_window_ctrl pdm_moments pdm_pilot_sums
WINDOW_REFERENCE_FILES = $(addprefix $(E40_SOURCE)/,rtl/pdm_sram_64x256.sv tb/models/fakeram7_64x256.sv)
WINDOW_CANDIDATE_FILES = $(addprefix $(E50_SOURCE)/,rtl/pdm_sram_256x128.sv tb/models/fakeram_256x128.sv)
WINDOW_SHARED_FILES := rtl/pdm_stokes.sv rtl/pdm_clock_gate.sv rtl/pdm_regs.sv tb/models/ICGx2_ASAP7_75t_R.v
WINDOW_BENCH_FILES := $(addprefix $(E50_TESTS)/window_equivalence/,estimator_4_0.sv estimator_5_0.sv tb_window_equivalence.sv)

# $(call window_equivalence,WORK_DIR,CANDIDATE_UNIT_DIR)
define window_equivalence
rm -rf $(1) && mkdir -p $(1)
for unit in $(WINDOW_UNITS); do \
  sed -E "s/^module $$unit\b/module $${unit}_reference/" $(E40_SOURCE)/rtl/$$unit.sv > $(1)/$${unit}_reference.sv; \
  test "$$(grep -c "^module $${unit}_reference\b" $(1)/$${unit}_reference.sv)" = 1 \
    && ! grep -q "^module $$unit\b" $(1)/$${unit}_reference.sv \
    || { echo "WINDOW EQUIVALENCE FAIL: 4.0's $$unit was not renamed"; exit 1; }; \
done
for file in $(WINDOW_SHARED_FILES); do \
  cmp -s $(E40_SOURCE)/$$file $(E50_SOURCE)/$$file \
    || { echo "WINDOW EQUIVALENCE FAIL: $$file differs between 4.0 and 5.0"; exit 1; }; \
done
printf '%s\n' $(foreach unit,$(WINDOW_UNITS),$(1)/$(unit)_reference.sv) $(WINDOW_REFERENCE_FILES) \
  $(foreach unit,$(WINDOW_UNITS),$(2)/$(unit).sv) $(WINDOW_CANDIDATE_FILES) \
  $(addprefix $(E50_SOURCE)/,$(WINDOW_SHARED_FILES)) $(WINDOW_BENCH_FILES) > $(1)/files.f
for file in $$(cat $(1)/files.f); do \
  test -f $$file || { echo "WINDOW EQUIVALENCE FAIL: missing $$file"; exit 1; }; \
done
$(call check_simulate,$(1)/files.f,tb_window_equivalence,$(1)/bench.log,+seed=$(WINDOW_EQUIVALENCE_SEED)) \
  || echo "WINDOW EQUIVALENCE FAIL: the simulator ended with $$?" >> $(1)/bench.log
endef

window-equivalence-5.0: CHECK_THREADS = 1
window-equivalence-5.0: $(E40)/design.json $(E50)/design.json
	$(call window_equivalence,$(WINDOW_EQUIVALENCE_DIR),$(E50_SOURCE)/rtl)
	@grep -h -E '^window_equivalence:|WINDOW EQUIVALENCE' $(WINDOW_EQUIVALENCE_DIR)/bench.log
	@grep -qx 'WINDOW EQUIVALENCE PASS' $(WINDOW_EQUIVALENCE_DIR)/bench.log \
	  && ! grep -q 'WINDOW EQUIVALENCE FAIL' $(WINDOW_EQUIVALENCE_DIR)/bench.log

# Bad window units
# Each is 5.0's set of window units with one scripted edit (fault.py). The
# target passes only if the bench runs to its report on every one and fails
# it with mismatches. A bad copy that does not build or run counts as missed.
WINDOW_FAULTS := wrong_slot read_after_write
WINDOW_FAULTS_DIR := $(E50)/window_equivalence-faults

$(WINDOW_FAULTS_DIR)/%/bench.log: CHECK_THREADS = 1
$(WINDOW_FAULTS_DIR)/%/bench.log: $(E40)/design.json $(E50)/design.json FORCE
	@mkdir -p $(WINDOW_FAULTS_DIR)
	rm -rf $(WINDOW_FAULTS_DIR)/$*-units
	python3 $(E50_TESTS)/window_equivalence/fault.py $* $(E50_SOURCE)/rtl $(WINDOW_FAULTS_DIR)/$*-units
	$(call window_equivalence,$(WINDOW_FAULTS_DIR)/$*,$(WINDOW_FAULTS_DIR)/$*-units)

window-equivalence-5.0-faults: $(foreach fault,$(WINDOW_FAULTS),$(WINDOW_FAULTS_DIR)/$(fault)/bench.log)
	@caught=0; for fault in $(WINDOW_FAULTS); do \
	  log=$(WINDOW_FAULTS_DIR)/$$fault/bench.log; \
	  grep -h -E '^window_equivalence: ([0-9]+ cycles compared|[a-z_ ]+ differs in)' $$log | sed "s/^/$$fault: /"; \
	  if grep -qx 'WINDOW EQUIVALENCE FAIL' $$log && grep -q -E 'cycles compared, .* [1-9][0-9]* mismatches$$' $$log; then \
	    caught=$$((caught + 1)); echo "$$fault: caught"; \
	  else \
	    echo "$$fault: missed (see $$log)"; \
	  fi; \
	done; \
	echo "window equivalence faults: $$caught of $(words $(WINDOW_FAULTS)) caught"; \
	test $$caught -eq $(words $(WINDOW_FAULTS))

# Survivors of the locked bench
# The three window-path mutants that the locked bench leaves alive, run
# the same way. The target fails unless the bench catches all three. The
# inverted clock of the moment hold register leaves the sums exact, so the
# bench catches it by the hold register changing away from a rising edge.
WINDOW_MUTANTS := reset_sum_bit pilot_update_sense hold_clock_inverted
.PHONY: window-equivalence-5.0-mutants
window-equivalence-5.0-mutants: $(foreach fault,$(WINDOW_MUTANTS),$(WINDOW_FAULTS_DIR)/$(fault)/bench.log)
	@caught=0; for fault in $(WINDOW_MUTANTS); do \
	  log=$(WINDOW_FAULTS_DIR)/$$fault/bench.log; \
	  if grep -qx 'WINDOW EQUIVALENCE FAIL' $$log && grep -q -E 'cycles compared, .* [1-9][0-9]* mismatches$$' $$log; then \
	    caught=$$((caught + 1)); echo "$$fault: caught"; \
	  else \
	    echo "$$fault: missed (see $$log)"; \
	  fi; \
	done; \
	echo "window path survivors: $$caught of $(words $(WINDOW_MUTANTS)) caught"; \
	test $$caught -eq $(words $(WINDOW_MUTANTS))

# ESTIMATOR
# 5.0's copy of the sources with the 5.0 estimator bench and script in
# place of 4.0's, run on the two-state and the four-state simulator.
# ESTIMATOR_UNITS puts other window units in the copy, in a folder of its
# own, for example a bad set from the faults above.
ESTIMATOR_UNITS ?=
ESTIMATOR_DIR = $(E50)/estimator$(if $(ESTIMATOR_UNITS),-$(notdir $(ESTIMATOR_UNITS)))
ESTIMATOR_SCRIPT = $(ESTIMATOR_DIR)/tests/unit/estimator/run_estimator.py

unit-estimator-5.0: $(E50)/design.json
	rm -rf $(ESTIMATOR_DIR) && mkdir -p $(ESTIMATOR_DIR)
	cp -r $(E50_SOURCE)/. $(ESTIMATOR_DIR)/
	cp $(addprefix $(E50_TESTS)/estimator/,tb_estimator.sv run_estimator.py) $(ESTIMATOR_DIR)/tests/unit/estimator/
ifneq ($(ESTIMATOR_UNITS),)
	cp $(addprefix $(ESTIMATOR_UNITS)/,$(addsuffix .sv,$(WINDOW_UNITS))) $(ESTIMATOR_DIR)/rtl/
endif
	python3 $(ESTIMATOR_SCRIPT) --build $(ESTIMATOR_DIR)/build/two_state
	FOUR_STATE_SIMULATOR='$(FOUR_STATE_SIMULATOR)' python3 $(ESTIMATOR_SCRIPT) --simulator four-state \
	  --build $(ESTIMATOR_DIR)/build/four_state
