# CHECK SIMULATIONS
# Every run is four-state from an unknown start. Netlists take the kit's
# cell models without their timing checks.
CHECK_THREADS ?= 8

# $(call check_simulate,FILE_LIST,TOP,LOG,OPTIONS)
check_simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
check_gate_options = -nospecify
