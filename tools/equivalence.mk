# EQUIVALENCE
# The placed netlist, with its scan flops, stitched chains and register
# copies, is proved against the RTL with scan_en held low. Only a proof
# passes: no answer within the budget fails as a difference does.
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_BUDGET ?= 600

.PHONY: equivalence

# REFERENCE
# The RTL as word-level cells, without the scan outputs that it ties low.
# It is written again whenever synthesis sees new sources.
$(EQUIVALENCE_INPUTS)/reference.v: $(SYNTH_DIR)/inputs.sum tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_INPUTS)/reference.findings --threads $(THREADS) -o $@ $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

# PLACED NETLISTS
# The whole netlist, the same without scan outputs, and a single netlist
# in which the loads of every register copy go back to its source.
$(EQUIVALENCE_INPUTS)/single.v: $(FLOW_DIR)/place/$(DESIGN).odb tools/equivalence.tcl
	@mkdir -p $(@D)
	IN_DB=$< PLACED_NETLIST=$(EQUIVALENCE_DIR)/$(DESIGN)_placed.v PROOF_NETLIST=$(EQUIVALENCE_INPUTS)/placed.v SINGLE_NETLIST=$@ \
	$(call layout,tools/equivalence.tcl,$(EQUIVALENCE_DIR)/netlist.log) || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	@grep 'register copies' $(EQUIVALENCE_DIR)/netlist.log

# HINTS
# The synthesis stages guide the search. eqcheck reads nothing beside or
# above its working folder, so they are copied below it.
$(EQUIVALENCE_INPUTS)/stages/ladder.txt: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(EQUIVALENCE_INPUTS)
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	@test -f $@ || { echo "equivalence: synthesis wrote no stages"; exit 1; }

# PROOFS
# rtl: the single netlist against the reference. copies: the single netlist
# against the placed one as golden, which holds where each copy powers up
# like its source. The other way round found no relation between the
# registers in ten minutes. eqcheck refuses a path through a symbolic link,
# so it runs in the real folder.
EQUIVALENCE_JOBS := rtl copies

equivalence: $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/single.v $(EQUIVALENCE_INPUTS)/stages/ladder.txt
	@liberty=$$(printf "'%s', " $(LIB_FILES)); \
	for job in $(EQUIVALENCE_JOBS); do \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence_$$job.yaml > $(EQUIVALENCE_DIR)/$$job.yaml || exit 1; \
	done
	@cd "$$(readlink -f $(EQUIVALENCE_DIR))" || exit 1; failed=0; \
	for job in $(EQUIVALENCE_JOBS); do \
	  rm -f $${job}_report.json; \
	  $(call prove,$$job.yaml) > $$job.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' $$job.out | sed "s/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /$$job: /"; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence: $$job ended with exit $$status (0 is a proof)"; failed=1; \
	  elif [ ! -s $${job}_report.json ]; then \
	    echo "equivalence: $$job wrote no report"; failed=1; \
	  fi; \
	done; \
	exit $$failed
