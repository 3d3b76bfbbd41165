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

# RELEASE 2.0 AGAINST 1.2
# The low-power RTL is proved against the signed-off RTL, each taken from
# its own design description. eqcheck reads word-level cells only in the
# golden, so the 2.0 side is gatesyn's design at its first bit-level stage,
# before any gate optimisation. scan_en stays free, because neither RTL has
# chains and the new gates take it as their test enable.
EQUIVALENCE_RELEASE_DIR ?= $(BUILD)/equivalence-2.0
EQUIVALENCE_RELEASE_INPUTS := $(EQUIVALENCE_RELEASE_DIR)/inputs
EQUIVALENCE_GOLDEN ?= $(E12)/design.json
EQUIVALENCE_CANDIDATE ?= $(E20)/design.json
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: equivalence-2.0

# RELEASE REFERENCES
$(EQUIVALENCE_RELEASE_INPUTS)/golden.v: $(EQUIVALENCE_GOLDEN) tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --findings $(@D)/golden.findings \
	  --threads $(THREADS) -o $@ $(call design_files,$<) \
	  > $(EQUIVALENCE_RELEASE_DIR)/golden.log 2>&1 || { tail -20 $(EQUIVALENCE_RELEASE_DIR)/golden.log; exit 1; }

$(EQUIVALENCE_RELEASE_INPUTS)/candidate.gates.v: $(EQUIVALENCE_CANDIDATE) tools/equivalence.mk
	@mkdir -p $(@D)
	rm -f $@
	gatesyn --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) \
	  --dump blast=$@ --stop-after blast $(call design_files,$<) \
	  > $(EQUIVALENCE_RELEASE_DIR)/candidate.log 2>&1 || { tail -20 $(EQUIVALENCE_RELEASE_DIR)/candidate.log; exit 1; }
	@test -s $@ || { echo "equivalence-2.0: synthesis wrote no gates"; exit 1; }

# GATED GOLDEN
# Each macro clock of 1.2 gets the 2.0 clock gate, enabled by the macro's
# own ce_in with scan_en as test enable.
$(EQUIVALENCE_RELEASE_INPUTS)/golden_gated.v: $(EQUIVALENCE_RELEASE_INPUTS)/golden.v \
  $(EQUIVALENCE_RELEASE_INPUTS)/candidate.gates.v tools/equivalence_gate.py
	python3 tools/equivalence_gate.py $< $@ --names-from $(@D)/candidate.gates.v \
	  --gate ICGx2_ASAP7_75t_R:CLK:ENA:SE:GCLK --test-enable scan_en \
	  --macro fakeram_256x128:clk:ce_in --macro fakeram7_64x256:clk:ce_in > $(@D)/gated_points.txt

# RELEASE PROOFS
# release compares 2.0 with 1.2 as written and must leave exactly the
# macro clock pins of tools/equivalence_release_points.txt different.
# release_gated compares 2.0 with the gated golden and must prove every
# point, those pins included.
# The pins are accepted because a macro with its gate closed misses an
# edge that 1.2 gave it, and a box hides what the macro does with that
# edge. The macro ignores an edge without ce_in, except that its model
# turns rd_out unknown, which 2.0 holds instead. A proof with the models
# in place of the boxes (golden_x: dont_care) found no relation in twenty
# minutes, because that unknown is stored in a register.
EQUIVALENCE_RELEASE_JOBS := release:golden.v release_gated:golden_gated.v

equivalence-2.0: $(EQUIVALENCE_RELEASE_INPUTS)/golden_gated.v tools/equivalence_release.yaml tools/equivalence_release_points.txt
	@LC_ALL=C sort tools/equivalence_release_points.txt > $(EQUIVALENCE_RELEASE_DIR)/accepted.txt; \
	LC_ALL=C sort $(EQUIVALENCE_RELEASE_INPUTS)/gated_points.txt | cmp -s - $(EQUIVALENCE_RELEASE_DIR)/accepted.txt || \
	  { echo "equivalence-2.0: the gated macro clocks are not the listed points"; exit 1; }
	@liberty=$$(printf "'%s', " $(LIB_FILES)); \
	for entry in $(EQUIVALENCE_RELEASE_JOBS); do \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    -e "s|@NAME@|$${entry%%:*}|" -e "s|@GOLDEN@|$${entry#*:}|" \
	    tools/equivalence_release.yaml > $(EQUIVALENCE_RELEASE_DIR)/$${entry%%:*}.yaml || exit 1; \
	done
	@cd "$$(readlink -f $(EQUIVALENCE_RELEASE_DIR))" || exit 1; failed=0; \
	for entry in $(EQUIVALENCE_RELEASE_JOBS); do \
	  job=$${entry%%:*}; \
	  rm -f $${job}_report.json; \
	  $(call prove,$$job.yaml) > $$job.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|points that differ' $$job.out | sed "s/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /$$job: /"; \
	  if [ ! -s $${job}_report.json ]; then \
	    echo "equivalence-2.0: $$job wrote no report"; failed=1; continue; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["counted"]; \
	      print("%s: %d points proved, %d outputs and %d macro pins, stores %d and %d" % (sys.argv[2], \
	      r["comparison"]["compare_points_compared"], c["outputs_compared"], c["box_pins_compared"], *c["stores"]))' \
	      $${job}_report.json $$job; \
	  elif [ $$job = release ] && [ $$status -eq 1 ]; then \
	    python3 -c 'import json, sys; print("\n".join(p["golden"] for p in json.load(open(sys.argv[1]))["diagnosis"]["failing"]))' \
	      $${job}_report.json | LC_ALL=C sort > $${job}_points.txt; \
	    echo "$$job: points left, accepted as macro clocks gated by their own enable:"; sed 's/^/  /' $${job}_points.txt; \
	    cmp -s $${job}_points.txt accepted.txt || { echo "equivalence-2.0: $$job leaves other points than the listed ones"; failed=1; }; \
	  else \
	    echo "equivalence-2.0: $$job ended with exit $$status (0 is a proof)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# RELEASE 3.0 AGAINST 2.0
# The 3.0 RTL is proved against the 2.0 RTL with the solver start patch,
# the golden from gatesyn's ref and the candidate at its first bit-level
# stage, as in the 2.0 proof. 3.0 forms the CORDIC's sums ahead of their
# sign decisions, with the same registers and next states, so no point is
# accepted: all must be proved.
EQUIVALENCE_30_DIR ?= $(BUILD)/equivalence-3.0
EQUIVALENCE_30_INPUTS := $(EQUIVALENCE_30_DIR)/inputs
EQUIVALENCE_30_GOLDEN ?= $(E20S)/design.json
EQUIVALENCE_30_CANDIDATE ?= $(E30)/design.json

.PHONY: equivalence-3.0

# SOURCE SUMS
# Each side is built again when its description, a file that it lists or
# the description's path changes. A candidate given on the command line is
# often older than the netlist of the one before it, so dates alone would
# keep a stale netlist.
$(EQUIVALENCE_30_INPUTS)/golden.sum: $(EQUIVALENCE_30_GOLDEN) FORCE
	$(call stamp,$< $(call design_files,$<),$<)

$(EQUIVALENCE_30_INPUTS)/candidate.sum: $(EQUIVALENCE_30_CANDIDATE) FORCE
	$(call stamp,$< $(call design_files,$<),$<)

# 3.0 REFERENCES
$(EQUIVALENCE_30_INPUTS)/golden.v: $(EQUIVALENCE_30_INPUTS)/golden.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --findings $(@D)/golden.findings \
	  --threads $(THREADS) -o $@ $(call design_files,$(EQUIVALENCE_30_GOLDEN)) \
	  > $(EQUIVALENCE_30_DIR)/golden.log 2>&1 || { tail -20 $(EQUIVALENCE_30_DIR)/golden.log; exit 1; }

$(EQUIVALENCE_30_INPUTS)/candidate.gates.v: $(EQUIVALENCE_30_INPUTS)/candidate.sum tools/equivalence.mk
	rm -f $@
	gatesyn --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) \
	  --dump blast=$@ --stop-after blast $(call design_files,$(EQUIVALENCE_30_CANDIDATE)) \
	  > $(EQUIVALENCE_30_DIR)/candidate.log 2>&1 || { tail -20 $(EQUIVALENCE_30_DIR)/candidate.log; exit 1; }
	@test -s $@ || { echo "equivalence-3.0: synthesis wrote no gates"; exit 1; }

# 3.0 PROOF
# The 2.0 job, but with the clock gates compared as cells, since both RTLs
# instantiate the same gates. Registers stay free because the candidate's
# first stage has already dropped constant registers and joined equal ones,
# and a pairing one to one ended undecided on those.
equivalence-3.0: $(EQUIVALENCE_30_INPUTS)/golden.v $(EQUIVALENCE_30_INPUTS)/candidate.gates.v tools/equivalence_release.yaml
	@liberty=$$(printf "'%s', " $(LIB_FILES)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  -e 's|@NAME@|release|' -e 's|@GOLDEN@|golden.v|' -e 's|^clock_gates: .*|clock_gates: as_cells|' \
	  tools/equivalence_release.yaml > $(EQUIVALENCE_30_DIR)/release.yaml
	@cd "$$(readlink -f $(EQUIVALENCE_30_DIR))" || exit 1; \
	rm -f release_report.json; \
	$(call prove,release.yaml) > release.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|points that differ' release.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equivalence-3.0: /'; \
	if [ ! -s release_report.json ]; then \
	  echo "equivalence-3.0: the proof ended with exit $$status and wrote no report"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  python3 -c 'import json, sys; failing = json.load(open(sys.argv[1])).get("diagnosis", {}).get("failing", []); \
	    sys.stdout.write("".join("equivalence-3.0: differs at %s (golden %s)\n" % (p["candidate"], p["golden"]) for p in failing))' \
	    release_report.json; \
	  echo "equivalence-3.0: the proof ended with exit $$status (0 is a proof)"; exit 1; \
	fi; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["counted"]; \
	  print("equivalence-3.0: %d points proved, %d outputs and %d macro pins, stores %d and %d" % ( \
	  r["comparison"]["compare_points_compared"], c["outputs_compared"], c["box_pins_compared"], *c["stores"]))' \
	  release_report.json

# RELEASE 4.0 AGAINST 2.0
# The 4.0 RTL is proved against the 2.0 RTL as in the 3.0 proof, but with
# pdm_delay_buffer cut out of both sides as a black box with the same
# ports. Its inputs are compare points and its outputs are free inputs
# paired by name, so every point outside the buffer must be proved. The
# points inside it are left out: its registers, its macro pins and the
# gates of its macro and pair-register clocks. 4.0 lays the buffer's state
# out anew, two macros of row pairs in place of four of single rows, so no
# register or macro pin of one side has a partner in the other. The
# buffer's equality with 2.0's is shown by its own unit bench instead.
# The 256 x 256 macro's library is given to both sides.
EQUIVALENCE_40_DIR ?= $(BUILD)/equivalence-4.0
EQUIVALENCE_40_INPUTS := $(EQUIVALENCE_40_DIR)/inputs
EQUIVALENCE_40_GOLDEN ?= $(E20)/design.json
EQUIVALENCE_40_CANDIDATE ?= $(E40)/design.json
EQUIVALENCE_40_BOX := pdm_delay_buffer
EQUIVALENCE_40_LIB_FILES := $(LIB_FILES) $(LIB_DIR)/fakeram7_256x256.lib

.PHONY: equivalence-4.0

# SOURCE SUMS
$(EQUIVALENCE_40_INPUTS)/golden.sum: $(EQUIVALENCE_40_GOLDEN) FORCE
	$(call stamp,$< $(call design_files,$<),$< $(EQUIVALENCE_40_BOX) $(EQUIVALENCE_40_LIB_FILES))

$(EQUIVALENCE_40_INPUTS)/candidate.sum: $(EQUIVALENCE_40_CANDIDATE) FORCE
	$(call stamp,$< $(call design_files,$<),$< $(EQUIVALENCE_40_BOX) $(EQUIVALENCE_40_LIB_FILES))

# 4.0 REFERENCES
# Each side must keep the buffer as a box, or the proof would compare
# nothing of it and still pass.
$(EQUIVALENCE_40_INPUTS)/golden.v: $(EQUIVALENCE_40_INPUTS)/golden.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_40_LIB_FILES)) --blackbox $(EQUIVALENCE_40_BOX) \
	  --findings $(@D)/golden.findings --threads $(THREADS) -o $@ $(call design_files,$(EQUIVALENCE_40_GOLDEN)) \
	  > $(EQUIVALENCE_40_DIR)/golden.log 2>&1 || { tail -20 $(EQUIVALENCE_40_DIR)/golden.log; exit 1; }
	@grep -qw '$(EQUIVALENCE_40_BOX)' $@.boxes || { echo "equivalence-4.0: the golden has no box $(EQUIVALENCE_40_BOX)"; exit 1; }

$(EQUIVALENCE_40_INPUTS)/candidate.gates.v: $(EQUIVALENCE_40_INPUTS)/candidate.sum tools/equivalence.mk
	rm -f $@
	gatesyn --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_40_LIB_FILES)) --blackbox $(EQUIVALENCE_40_BOX) --threads $(THREADS) \
	  --dump blast=$@ --stop-after blast $(call design_files,$(EQUIVALENCE_40_CANDIDATE)) \
	  > $(EQUIVALENCE_40_DIR)/candidate.log 2>&1 || { tail -20 $(EQUIVALENCE_40_DIR)/candidate.log; exit 1; }
	@test -s $@ || { echo "equivalence-4.0: synthesis wrote no gates"; exit 1; }
	@grep -qw '^ *$(EQUIVALENCE_40_BOX)' $@ || { echo "equivalence-4.0: the candidate has no box $(EQUIVALENCE_40_BOX)"; exit 1; }

# 4.0 PROOF
# The 3.0 job, with the clock gates outside the buffer compared as cells.
equivalence-4.0: $(EQUIVALENCE_40_INPUTS)/golden.v $(EQUIVALENCE_40_INPUTS)/candidate.gates.v tools/equivalence_release.yaml
	@liberty=$$(printf "'%s', " $(EQUIVALENCE_40_LIB_FILES)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  -e 's|@NAME@|release|' -e 's|@GOLDEN@|golden.v|' -e 's|^clock_gates: .*|clock_gates: as_cells|' \
	  tools/equivalence_release.yaml > $(EQUIVALENCE_40_DIR)/release.yaml
	@cd "$$(readlink -f $(EQUIVALENCE_40_DIR))" || exit 1; \
	rm -f release_report.json; \
	$(call prove,release.yaml) > release.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|points that differ' release.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equivalence-4.0: /'; \
	if [ ! -s release_report.json ]; then \
	  echo "equivalence-4.0: the proof ended with exit $$status and wrote no report"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  python3 -c 'import json, sys; failing = json.load(open(sys.argv[1])).get("diagnosis", {}).get("failing", []); \
	    sys.stdout.write("".join("equivalence-4.0: differs at %s (golden %s)\n" % (p["candidate"], p["golden"]) for p in failing))' \
	    release_report.json; \
	  echo "equivalence-4.0: the proof ended with exit $$status (0 is a proof)"; exit 1; \
	fi; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["counted"]; \
	  print("equivalence-4.0: %d points proved, %d outputs and %d macro and buffer pins, stores %d and %d" % ( \
	  r["comparison"]["compare_points_compared"], c["outputs_compared"], c["box_pins_compared"], *c["stores"]))' \
	  release_report.json

# RELEASE 4.0 PLACED NETLIST
# The 1.0 proofs (rtl and copies) on the 4.0 placement: its placed netlist,
# with scan flops, stitched chains and the copies of the coefficients and
# the buffer's selects, against its own RTL with the 256 x 256 macro's
# library. CI runs it on the release under work.
EQUIVALENCE_P40_DIR ?= $(BUILD)/equivalence-placed-4.0
EQUIVALENCE_P40_INPUTS := $(EQUIVALENCE_P40_DIR)/inputs

.PHONY: equivalence-placed-4.0

$(EQUIVALENCE_P40_INPUTS)/reference.sum: $(E40)/design.json FORCE
	$(call stamp,$< $(call design_files,$<),$(EQUIVALENCE_40_LIB_FILES))

$(EQUIVALENCE_P40_INPUTS)/reference.v: $(EQUIVALENCE_P40_INPUTS)/reference.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_40_LIB_FILES)) --remove-port scan_out \
	  --findings $(@D)/reference.findings --threads $(THREADS) -o $@ $(call design_files,$(E40)/design.json) \
	  > $(EQUIVALENCE_P40_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_P40_DIR)/reference.log; exit 1; }

$(EQUIVALENCE_P40_INPUTS)/single.v: $(E40_FLOW)/place/$(DESIGN).odb tools/equivalence.tcl
	@mkdir -p $(@D)
	IN_DB=$< PLACED_NETLIST=$(EQUIVALENCE_P40_DIR)/$(DESIGN)_placed.v PROOF_NETLIST=$(@D)/placed.v SINGLE_NETLIST=$@ \
	$(call layout,tools/equivalence.tcl,$(EQUIVALENCE_P40_DIR)/netlist.log) || { tail -20 $(EQUIVALENCE_P40_DIR)/netlist.log; exit 1; }
	@grep 'register copies' $(EQUIVALENCE_P40_DIR)/netlist.log

$(EQUIVALENCE_P40_INPUTS)/stages/ladder.txt: $(E40)/synth/$(DESIGN).v
	@mkdir -p $(EQUIVALENCE_P40_INPUTS)
	rm -rf $(EQUIVALENCE_P40_INPUTS)/stages
	cp -r $(E40)/synth/stages $(EQUIVALENCE_P40_INPUTS)/stages
	@test -f $@ || { echo "equivalence-placed-4.0: synthesis wrote no stages"; exit 1; }

equivalence-placed-4.0: $(EQUIVALENCE_P40_INPUTS)/reference.v $(EQUIVALENCE_P40_INPUTS)/single.v $(EQUIVALENCE_P40_INPUTS)/stages/ladder.txt
	@liberty=$$(printf "'%s', " $(EQUIVALENCE_40_LIB_FILES)); \
	for job in $(EQUIVALENCE_JOBS); do \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence_$$job.yaml > $(EQUIVALENCE_P40_DIR)/$$job.yaml || exit 1; \
	done
	@cd "$$(readlink -f $(EQUIVALENCE_P40_DIR))" || exit 1; failed=0; \
	for job in $(EQUIVALENCE_JOBS); do \
	  rm -f $${job}_report.json; \
	  $(call prove,$$job.yaml) > $$job.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' $$job.out | sed "s/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /placed-4.0 $$job: /"; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence-placed-4.0: $$job ended with exit $$status (0 is a proof)"; failed=1; \
	  elif [ ! -s $${job}_report.json ]; then \
	    echo "equivalence-placed-4.0: $$job wrote no report"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# RELEASE 5.0 PLACED NETLIST
# The same proofs on the 5.0 placement, against the 5.0 RTL with the
# libraries of its three macros. CI runs it on the release under work.
EQUIVALENCE_P50_DIR ?= $(BUILD)/equivalence-placed-5.0
EQUIVALENCE_P50_INPUTS := $(EQUIVALENCE_P50_DIR)/inputs

.PHONY: equivalence-placed-5.0

$(EQUIVALENCE_P50_INPUTS)/reference.sum: $(E50)/design.json FORCE
	$(call stamp,$< $(call design_files,$<),$(EQUIVALENCE_50_LIB_FILES))

$(EQUIVALENCE_P50_INPUTS)/reference.v: $(EQUIVALENCE_P50_INPUTS)/reference.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_50_LIB_FILES)) --remove-port scan_out \
	  --findings $(@D)/reference.findings --threads $(THREADS) -o $@ $(call design_files,$(E50)/design.json) \
	  > $(EQUIVALENCE_P50_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_P50_DIR)/reference.log; exit 1; }

$(EQUIVALENCE_P50_INPUTS)/single.v: $(E50_FLOW)/place/$(DESIGN).odb tools/equivalence.tcl
	@mkdir -p $(@D)
	IN_DB=$< PLACED_NETLIST=$(EQUIVALENCE_P50_DIR)/$(DESIGN)_placed.v PROOF_NETLIST=$(@D)/placed.v SINGLE_NETLIST=$@ \
	$(call layout,tools/equivalence.tcl,$(EQUIVALENCE_P50_DIR)/netlist.log) || { tail -20 $(EQUIVALENCE_P50_DIR)/netlist.log; exit 1; }
	@grep 'register copies' $(EQUIVALENCE_P50_DIR)/netlist.log

$(EQUIVALENCE_P50_INPUTS)/stages/ladder.txt: $(E50)/synth/$(DESIGN).v
	@mkdir -p $(EQUIVALENCE_P50_INPUTS)
	rm -rf $(EQUIVALENCE_P50_INPUTS)/stages
	cp -r $(E50)/synth/stages $(EQUIVALENCE_P50_INPUTS)/stages
	@test -f $@ || { echo "equivalence-placed-5.0: synthesis wrote no stages"; exit 1; }

equivalence-placed-5.0: $(EQUIVALENCE_P50_INPUTS)/reference.v $(EQUIVALENCE_P50_INPUTS)/single.v $(EQUIVALENCE_P50_INPUTS)/stages/ladder.txt
	@liberty=$$(printf "'%s', " $(EQUIVALENCE_50_LIB_FILES)); \
	for job in $(EQUIVALENCE_JOBS); do \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence_$$job.yaml > $(EQUIVALENCE_P50_DIR)/$$job.yaml || exit 1; \
	done
	@cd "$$(readlink -f $(EQUIVALENCE_P50_DIR))" || exit 1; failed=0; \
	for job in $(EQUIVALENCE_JOBS); do \
	  rm -f $${job}_report.json; \
	  $(call prove,$$job.yaml) > $$job.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' $$job.out | sed "s/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /placed-5.0 $$job: /"; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence-placed-5.0: $$job ended with exit $$status (0 is a proof)"; failed=1; \
	  elif [ ! -s $${job}_report.json ]; then \
	    echo "equivalence-placed-5.0: $$job wrote no report"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# RELEASE 6.0 PLACED NETLIST
# The same proofs on the 6.0 placement in the tall slot, against the 6.0
# RTL. CI runs it on the release under work.
EQUIVALENCE_P60_DIR ?= $(BUILD)/equivalence-placed-6.0
EQUIVALENCE_P60_INPUTS := $(EQUIVALENCE_P60_DIR)/inputs

.PHONY: equivalence-placed-6.0

$(EQUIVALENCE_P60_INPUTS)/reference.sum: $(E60)/design.json FORCE
	$(call stamp,$< $(call design_files,$<),$(EQUIVALENCE_50_LIB_FILES))

$(EQUIVALENCE_P60_INPUTS)/reference.v: $(EQUIVALENCE_P60_INPUTS)/reference.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_50_LIB_FILES)) --remove-port scan_out \
	  --findings $(@D)/reference.findings --threads $(THREADS) -o $@ $(call design_files,$(E60)/design.json) \
	  > $(EQUIVALENCE_P60_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_P60_DIR)/reference.log; exit 1; }

$(EQUIVALENCE_P60_INPUTS)/single.v: $(E60_FLOW)/place/$(DESIGN).odb tools/equivalence.tcl
	@mkdir -p $(@D)
	IN_DB=$< PLACED_NETLIST=$(EQUIVALENCE_P60_DIR)/$(DESIGN)_placed.v PROOF_NETLIST=$(@D)/placed.v SINGLE_NETLIST=$@ \
	$(call layout,tools/equivalence.tcl,$(EQUIVALENCE_P60_DIR)/netlist.log) || { tail -20 $(EQUIVALENCE_P60_DIR)/netlist.log; exit 1; }
	@grep 'register copies' $(EQUIVALENCE_P60_DIR)/netlist.log

$(EQUIVALENCE_P60_INPUTS)/stages/ladder.txt: $(E60)/synth/$(DESIGN).v
	@mkdir -p $(EQUIVALENCE_P60_INPUTS)
	rm -rf $(EQUIVALENCE_P60_INPUTS)/stages
	cp -r $(E60)/synth/stages $(EQUIVALENCE_P60_INPUTS)/stages
	@test -f $@ || { echo "equivalence-placed-6.0: synthesis wrote no stages"; exit 1; }

equivalence-placed-6.0: $(EQUIVALENCE_P60_INPUTS)/reference.v $(EQUIVALENCE_P60_INPUTS)/single.v $(EQUIVALENCE_P60_INPUTS)/stages/ladder.txt
	@liberty=$$(printf "'%s', " $(EQUIVALENCE_50_LIB_FILES)); \
	for job in $(EQUIVALENCE_JOBS); do \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	    tools/equivalence_$$job.yaml > $(EQUIVALENCE_P60_DIR)/$$job.yaml || exit 1; \
	done
	@cd "$$(readlink -f $(EQUIVALENCE_P60_DIR))" || exit 1; failed=0; \
	for job in $(EQUIVALENCE_JOBS); do \
	  rm -f $${job}_report.json; \
	  $(call prove,$$job.yaml) > $$job.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' $$job.out | sed "s/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /placed-6.0 $$job: /"; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence-placed-6.0: $$job ended with exit $$status (0 is a proof)"; failed=1; \
	  elif [ ! -s $${job}_report.json ]; then \
	    echo "equivalence-placed-6.0: $$job wrote no report"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# RELEASE 5.0 AGAINST 4.0
# The 5.0 RTL is proved against the 4.0 RTL as in the 4.0 proof, with the
# window path (pdm_moments, pdm_pilot_sums and pdm_window_ctrl) cut out of
# both sides as black boxes. eqcheck pairs a box only with one of the same
# module and pins, and 5.0 has changed these units' ports, so each box gets
# the ports that both releases declare alike, and the other connections of
# the box instances are cut from both netlists (tools/equivalence_boxes.py,
# which stops where such a pin drives anything but another cut pin). Every
# point outside the window path must then be proved: the outputs, the
# registers, the delay macros' pins and the shared box inputs. The shared
# box outputs (est_clk_en, solve_start, fill, win_add, win_sub, win_keep,
# pilot_close and the moment and pilot sums) are free inputs paired by name.
# Left out are the registers inside the boxes, the window macros with their
# pins and clock gates, which lie inside the boxes on both sides, and the
# pins of one side only: 4.0's macro controls and update and close strobes,
# 5.0's word strobes and window words, all of which run only between the
# boxes, and 5.0's scan_en into the window control. The window path's
# equality with 4.0's, solve_start and fill included, is shown by the window
# unit bench instead. Every macro library is given to both sides.
EQUIVALENCE_50_DIR ?= $(BUILD)/equivalence-5.0
EQUIVALENCE_50_INPUTS := $(EQUIVALENCE_50_DIR)/inputs
EQUIVALENCE_50_GOLDEN ?= $(E40)/design.json
EQUIVALENCE_50_CANDIDATE ?= $(E50)/design.json
EQUIVALENCE_50_BOXES := pdm_moments pdm_pilot_sums pdm_window_ctrl
EQUIVALENCE_50_LIB_FILES := $(EQUIVALENCE_40_LIB_FILES)

.PHONY: equivalence-5.0

# SOURCE SUMS
$(EQUIVALENCE_50_INPUTS)/golden.sum: $(EQUIVALENCE_50_GOLDEN) FORCE
	$(call stamp,$< $(call design_files,$<),$< $(EQUIVALENCE_50_BOXES) $(EQUIVALENCE_50_LIB_FILES))

$(EQUIVALENCE_50_INPUTS)/candidate.sum: $(EQUIVALENCE_50_CANDIDATE) FORCE
	$(call stamp,$< $(call design_files,$<),$< $(EQUIVALENCE_50_BOXES) $(EQUIVALENCE_50_LIB_FILES))

# 5.0 REFERENCES
# Each side must keep all three boxes. The candidate's reference is written
# for the ports of its boxes alone.
$(EQUIVALENCE_50_INPUTS)/golden.v: $(EQUIVALENCE_50_INPUTS)/golden.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_50_LIB_FILES)) $(addprefix --blackbox ,$(EQUIVALENCE_50_BOXES)) \
	  --findings $(@D)/golden.findings --threads $(THREADS) -o $@ $(call design_files,$(EQUIVALENCE_50_GOLDEN)) \
	  > $(EQUIVALENCE_50_DIR)/golden.log 2>&1 || { tail -20 $(EQUIVALENCE_50_DIR)/golden.log; exit 1; }
	@for box in $(EQUIVALENCE_50_BOXES); do \
	  grep -qw "$$box" $@.boxes || { echo "equivalence-5.0: the golden has no box $$box"; exit 1; }; \
	done

$(EQUIVALENCE_50_INPUTS)/candidate.v: $(EQUIVALENCE_50_INPUTS)/candidate.sum tools/equivalence.mk
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_50_LIB_FILES)) $(addprefix --blackbox ,$(EQUIVALENCE_50_BOXES)) \
	  --findings $(@D)/candidate.findings --threads $(THREADS) -o $@ $(call design_files,$(EQUIVALENCE_50_CANDIDATE)) \
	  > $(EQUIVALENCE_50_DIR)/candidate_ref.log 2>&1 || { tail -20 $(EQUIVALENCE_50_DIR)/candidate_ref.log; exit 1; }
	@for box in $(EQUIVALENCE_50_BOXES); do \
	  grep -qw "$$box" $@.boxes || { echo "equivalence-5.0: the candidate has no box $$box"; exit 1; }; \
	done

$(EQUIVALENCE_50_INPUTS)/candidate.gates.v: $(EQUIVALENCE_50_INPUTS)/candidate.sum tools/equivalence.mk
	rm -f $@
	gatesyn --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_50_LIB_FILES)) $(addprefix --blackbox ,$(EQUIVALENCE_50_BOXES)) --threads $(THREADS) \
	  --dump blast=$@ --stop-after blast $(call design_files,$(EQUIVALENCE_50_CANDIDATE)) \
	  > $(EQUIVALENCE_50_DIR)/candidate.log 2>&1 || { tail -20 $(EQUIVALENCE_50_DIR)/candidate.log; exit 1; }
	@test -s $@ || { echo "equivalence-5.0: synthesis wrote no gates"; exit 1; }
	@for box in $(EQUIVALENCE_50_BOXES); do \
	  grep -qw "^ *$$box" $@ || { echo "equivalence-5.0: the candidate has no box $$box"; exit 1; }; \
	done

# SHARED BOX PORTS
# boxes.txt lists the shared ports of each box and every pin left out.
$(EQUIVALENCE_50_INPUTS)/common.boxes: $(EQUIVALENCE_50_INPUTS)/golden.v $(EQUIVALENCE_50_INPUTS)/candidate.v \
  $(EQUIVALENCE_50_INPUTS)/candidate.gates.v tools/equivalence_boxes.py
	rm -f $@
	python3 tools/equivalence_boxes.py --golden $(@D)/golden.v --golden-boxes $(@D)/golden.v.boxes \
	  --candidate $(@D)/candidate.gates.v --candidate-boxes $(@D)/candidate.v.boxes \
	  --boxes-out $@.new --golden-out $(@D)/golden.boxed.v --candidate-out $(@D)/candidate.boxed.v \
	  > $(EQUIVALENCE_50_DIR)/boxes.txt || exit 1
	mv $@.new $@

# 5.0 PROOF
# The 4.0 job on the cut netlists and the shared boxes.
equivalence-5.0: $(EQUIVALENCE_50_INPUTS)/common.boxes tools/equivalence_release.yaml
	@liberty=$$(printf "'%s', " $(EQUIVALENCE_50_LIB_FILES)); \
	sed -e "s|@LIBERTY@|$${liberty%, }|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  -e 's|@NAME@|release|' -e 's|@GOLDEN@|golden.boxed.v|' -e 's|inputs/candidate.gates.v|inputs/candidate.boxed.v|' \
	  -e 's|inputs/golden.v.boxes|inputs/common.boxes|g' -e 's|^clock_gates: .*|clock_gates: as_cells|' \
	  tools/equivalence_release.yaml > $(EQUIVALENCE_50_DIR)/release.yaml
	@grep -qF "['inputs/golden.boxed.v', 'inputs/common.boxes']" $(EQUIVALENCE_50_DIR)/release.yaml && \
	  grep -qF "['inputs/candidate.boxed.v', 'inputs/common.boxes']" $(EQUIVALENCE_50_DIR)/release.yaml || \
	  { echo "equivalence-5.0: the job does not read the cut netlists with the shared boxes"; exit 1; }
	@echo "equivalence-5.0: $$(grep -c '^left out:' $(EQUIVALENCE_50_DIR)/boxes.txt) box ports of one side left out (boxes.txt)"
	@cd "$$(readlink -f $(EQUIVALENCE_50_DIR))" || exit 1; \
	rm -f release_report.json; \
	$(call prove,release.yaml) > release.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|points that differ' release.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equivalence-5.0: /'; \
	if [ ! -s release_report.json ]; then \
	  echo "equivalence-5.0: the proof ended with exit $$status and wrote no report"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  python3 -c 'import json, sys; failing = json.load(open(sys.argv[1])).get("diagnosis", {}).get("failing", []); \
	    sys.stdout.write("".join("equivalence-5.0: differs at %s (golden %s)\n" % (p["candidate"], p["golden"]) for p in failing))' \
	    release_report.json; \
	  echo "equivalence-5.0: the proof ended with exit $$status (0 is a proof)"; exit 1; \
	fi; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["counted"]; \
	  print("equivalence-5.0: %d points proved, %d outputs and %d macro and box pins, stores %d and %d" % ( \
	  r["comparison"]["compare_points_compared"], c["outputs_compared"], c["box_pins_compared"], *c["stores"]))' \
	  release_report.json
