# RELEASE 4.0 UNIT BENCHES
# The delay buffer's own checks, on the 2.0 and 4.0 copies of the sources.
E40_TESTS := eco/4.0/tests

.PHONY: buffer-equivalence-4.0 buffer-equivalence-4.0-faults unit-samplepath-4.0

# BUFFER EQUIVALENCE
# 2.0's and 4.0's buffers run side by side in one bench. Both modules are
# named pdm_delay_buffer, so 2.0's is renamed in the work folder. The clock
# gate and the gating cell's model are read once, from 4.0, and must be the
# same in both copies.
BUFFER_EQUIVALENCE_DIR := $(E40)/buffer_equivalence
BUFFER_EQUIVALENCE_SEED ?= 1
BUFFER_REFERENCE_FILES = $(addprefix $(E20_SOURCE)/,rtl/pdm_sram_256x128.sv tb/models/fakeram_256x128.sv)
BUFFER_CANDIDATE_FILES = $(addprefix $(E40_SOURCE)/,rtl/pdm_sram_256x256.sv tb/models/fakeram7_256x256.sv)
BUFFER_SHARED_FILES := rtl/pdm_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v

# $(call buffer_equivalence,WORK_DIR,CANDIDATE_BUFFER)
define buffer_equivalence
rm -rf $(1) && mkdir -p $(1)
sed -E 's/^module pdm_delay_buffer \(/module pdm_delay_buffer_reference (/' $(E20_SOURCE)/rtl/pdm_delay_buffer.sv \
  > $(1)/reference_buffer.sv
test "$$(grep -c '^module pdm_delay_buffer_reference (' $(1)/reference_buffer.sv)" = 1 \
  && ! grep -q '^module pdm_delay_buffer (' $(1)/reference_buffer.sv \
  || { echo "BUFFER EQUIVALENCE FAIL: the 2.0 buffer was not renamed"; exit 1; }
for file in $(BUFFER_SHARED_FILES); do \
  cmp -s $(E20_SOURCE)/$$file $(E40_SOURCE)/$$file \
    || { echo "BUFFER EQUIVALENCE FAIL: $$file differs between 2.0 and 4.0"; exit 1; }; \
done
printf '%s\n' $(1)/reference_buffer.sv $(BUFFER_REFERENCE_FILES) $(2) $(BUFFER_CANDIDATE_FILES) \
  $(addprefix $(E40_SOURCE)/,$(BUFFER_SHARED_FILES)) $(E40_TESTS)/buffer_equivalence/tb_buffer_equivalence.sv \
  > $(1)/files.f
for file in $$(cat $(1)/files.f); do \
  test -f $$file || { echo "BUFFER EQUIVALENCE FAIL: missing $$file"; exit 1; }; \
done
$(call check_simulate,$(1)/files.f,tb_buffer_equivalence,$(1)/bench.log,+seed=$(BUFFER_EQUIVALENCE_SEED)) \
  || echo "BUFFER EQUIVALENCE FAIL: the simulator ended with $$?" >> $(1)/bench.log
endef

buffer-equivalence-4.0: CHECK_THREADS = 1
buffer-equivalence-4.0: $(E20)/design.json $(E40)/design.json
	$(call buffer_equivalence,$(BUFFER_EQUIVALENCE_DIR),$(E40_SOURCE)/rtl/pdm_delay_buffer.sv)
	@grep -h -E '^buffer_equivalence:|BUFFER EQUIVALENCE' $(BUFFER_EQUIVALENCE_DIR)/bench.log
	@grep -qx 'BUFFER EQUIVALENCE PASS' $(BUFFER_EQUIVALENCE_DIR)/bench.log \
	  && ! grep -q 'BUFFER EQUIVALENCE FAIL' $(BUFFER_EQUIVALENCE_DIR)/bench.log

# Bad buffers
# Each is 4.0's buffer with one scripted edit (fault.py). The target passes
# only if the bench runs to its report on every one and fails it with
# mismatches; a bad copy that does not build or run counts as missed.
BUFFER_FAULTS := row_late pair_swapped
BUFFER_FAULTS_DIR := $(E40)/buffer_equivalence-faults

$(BUFFER_FAULTS_DIR)/%/bench.log: CHECK_THREADS = 1
$(BUFFER_FAULTS_DIR)/%/bench.log: $(E20)/design.json $(E40)/design.json FORCE
	@mkdir -p $(BUFFER_FAULTS_DIR)
	python3 $(E40_TESTS)/buffer_equivalence/fault.py $* $(E40_SOURCE)/rtl/pdm_delay_buffer.sv $(BUFFER_FAULTS_DIR)/$*.sv
	$(call buffer_equivalence,$(BUFFER_FAULTS_DIR)/$*,$(BUFFER_FAULTS_DIR)/$*.sv)

buffer-equivalence-4.0-faults: $(foreach fault,$(BUFFER_FAULTS),$(BUFFER_FAULTS_DIR)/$(fault)/bench.log)
	@caught=0; for fault in $(BUFFER_FAULTS); do \
	  log=$(BUFFER_FAULTS_DIR)/$$fault/bench.log; \
	  grep -h -E '^buffer_equivalence: [0-9]+ cycles compared' $$log | sed "s/^/$$fault: /"; \
	  if grep -qx 'BUFFER EQUIVALENCE FAIL' $$log && grep -q -E 'cycles compared, .* [1-9][0-9]* mismatches$$' $$log; then \
	    caught=$$((caught + 1)); echo "$$fault: caught"; \
	  else \
	    echo "$$fault: missed (see $$log)"; \
	  fi; \
	done; \
	echo "buffer equivalence faults: $$caught of $(words $(BUFFER_FAULTS)) caught"; \
	test $$caught -eq $(words $(BUFFER_FAULTS))

# SAMPLE PATH
# 4.0's copy of the sources with the 4.0 bench, file list and script in
# place of 2.0's. SAMPLEPATH_BUFFER puts another delay buffer in the copy,
# in a folder of its own, for example a bad one from the faults above.
SAMPLEPATH_BUFFER ?=
SAMPLEPATH_DIR = $(E40)/samplepath$(if $(SAMPLEPATH_BUFFER),-$(basename $(notdir $(SAMPLEPATH_BUFFER))))

unit-samplepath-4.0: $(E40)/design.json
	rm -rf $(SAMPLEPATH_DIR) && mkdir -p $(SAMPLEPATH_DIR)
	cp -r $(E40_SOURCE)/. $(SAMPLEPATH_DIR)/
	cp $(addprefix $(E40_TESTS)/samplepath/,tb_samplepath.sv files.f run.sh) $(SAMPLEPATH_DIR)/tests/unit/samplepath/
ifneq ($(SAMPLEPATH_BUFFER),)
	cp $(SAMPLEPATH_BUFFER) $(SAMPLEPATH_DIR)/rtl/pdm_delay_buffer.sv
endif
	$(SAMPLEPATH_DIR)/tests/unit/samplepath/run.sh
