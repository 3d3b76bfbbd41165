# EQUIVALENCE
# The placed netlist, with its scan flops and stitched chains, is proved
# against the RTL with scan_en held low. Only a proof passes: no answer
# within the budget fails as a difference does.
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

# PLACED NETLIST
$(EQUIVALENCE_INPUTS)/$(DESIGN).v: $(FLOW_DIR)/place/$(DESIGN).odb tools/equivalence.tcl
	@mkdir -p $(@D)
	IN_DB=$< PLACED_NETLIST=$(EQUIVALENCE_DIR)/$(DESIGN)_placed.v PROOF_NETLIST=$@ \
	$(call layout,tools/equivalence.tcl,$(EQUIVALENCE_DIR)/netlist.log) || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }

# HINTS
# The synthesis stages guide the search. eqcheck reads nothing beside or
# above its working folder, so they are copied below it.
$(EQUIVALENCE_INPUTS)/stages/ladder.txt: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(EQUIVALENCE_INPUTS)
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	@test -f $@ || { echo "equivalence: synthesis wrote no stages"; exit 1; }

# PROOF
# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder.
equivalence: $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/$(DESIGN).v $(EQUIVALENCE_INPUTS)/stages/ladder.txt
	liberty=$$(printf "'%s', " $(LIB_FILES)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	rm -f $(EQUIVALENCE_DIR)/report.json
	@cd "$$(readlink -f $(EQUIVALENCE_DIR))" && { $(call prove,job.yaml) > prove.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' prove.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
	  if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with exit $$status (0 is a proof)"; exit 1; fi; \
	  test -s report.json || { echo "equivalence: eqcheck wrote no report"; exit 1; }; }
