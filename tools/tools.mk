# TOOL COMMANDS
# Every command line of the synthesis, layout, simulation and equivalence
# tools stands here; the Makefile and the scripts name none of them.
THREADS ?= 8

# $(call synthesize,FILE_LIST,SDC,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB_FILE)
prove = eqcheck --config $(1)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
