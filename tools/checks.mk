# CHECK SIMULATIONS
# Every run is four-state from an unknown start. Netlists take the kit's
# cell models without their timing checks.
CHECK_THREADS ?= 8

# $(call check_simulate,FILE_LIST,TOP,LOG,OPTIONS)
check_simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
check_gate_options = -nospecify

# UNIT BENCHES
# The estimator's unit bench in four states; the script fills in the file
# list, the top and the lane count.
FOUR_STATE_SIMULATOR := poppy sim -f {files} --top {top} -GESTIMATOR_LANES={lanes} --threads 4

.PHONY: unit-estimator-four-state
unit-estimator-four-state:
	FOUR_STATE_SIMULATOR='$(FOUR_STATE_SIMULATOR)' python3 tests/unit/estimator/run_estimator.py --simulator four-state --build build/estimator/four_state
