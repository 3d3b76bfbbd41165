# CHECK SIMULATIONS
# Every run is four-state from an unknown start. Netlists take the kit's
# cell models without their timing checks.
CHECK_THREADS ?= 8

# $(call check_simulate,FILE_LIST,TOP,LOG,OPTIONS)
check_simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
check_gate_options = -nospecify

# $(call build_bench,FILE_LIST,TOP,OUT_DIR)
# The bench as one program, OUT_DIR/obj/bench, for many runs of one build,
# with the options of the bench check.
build_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(2) -f $(1) --Mdir $(3)/obj -o bench -j $(CHECK_THREADS) \
  > $(3)/build.log 2>&1

# UNIT BENCHES
# The estimator's unit bench in four states; the script fills in the file
# list, the top and the lane count.
FOUR_STATE_SIMULATOR := poppy sim -f {files} --top {top} -GESTIMATOR_LANES={lanes} --threads 4

.PHONY: unit-estimator-four-state
unit-estimator-four-state:
	FOUR_STATE_SIMULATOR='$(FOUR_STATE_SIMULATOR)' python3 tests/unit/estimator/run_estimator.py --simulator four-state --build build/estimator/four_state
