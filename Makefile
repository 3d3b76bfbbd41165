DESIGN := curassow_pdm
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

include tools/tools.mk

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
# Hold is timed at the fast corner from the clock tree on. The macros have
# one view, which serves both corners.
FAST_LIB_FILES := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Weak cells crowd the pins, and every flop needs a scan twin, so flops
# without one and latches stay out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* \
  DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
export PLATFORM_DIR LIB_FILES FAST_LIB_FILES LEF_FILES DONT_USE

# KLayout streams the GDS from the interpreter that holds its module.
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC_FILES) tools/tools.mk

.PHONY: all synth floorplan scan_swap global_place scan_stitch place register_copy cts global_route detailed_route fill eco eco_shift final ci-place early picture routed-picture versions clean FORCE
all: final

# CONTENT STAMPS
# A result is rebuilt when the sum of its inputs changes, not their dates:
# the stamp is rewritten only when the sum differs, and each stage's sum
# holds the stamp of the stage before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(LIB_FILES) $(DONT_USE))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sum
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call synthesize,$(SYNTH_DIR)/files.f,$(SDC_FUNC),$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_DIR)/$(DESIGN).v

# LAYOUT
# $(call stage,NAME,STAMP_BEFORE,RESULT_BEFORE,INPUT_VARIABLE)
define stage
$(FLOW_DIR)/$(1)/inputs.sum: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_COMMON),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES))

$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sum | $(3)
	@mkdir -p $(FLOW_DIR)/reports
	$(4)=$(3) SDC=$(SDC_FUNC) REPORTS=$(FLOW_DIR)/reports \
	OUT_DB=$$@ OUT_DEF=$(FLOW_DIR)/$(1)/$(DESIGN).def \
	$$(call layout,flow/$(1).tcl,$(FLOW_DIR)/$(1)/$(1).log) || { tail -20 $(FLOW_DIR)/$(1)/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_DIR)/inputs.sum,$(SYNTH_DIR)/$(DESIGN).v,NETLIST))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/floorplan/inputs.sum,$(FLOW_DIR)/floorplan/$(DESIGN).odb,IN_DB))
$(eval $(call stage,global_place,$(FLOW_DIR)/scan_swap/inputs.sum,$(FLOW_DIR)/scan_swap/$(DESIGN).odb,IN_DB))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place/inputs.sum,$(FLOW_DIR)/global_place/$(DESIGN).odb,IN_DB))
$(eval $(call stage,place,$(FLOW_DIR)/scan_stitch/inputs.sum,$(FLOW_DIR)/scan_stitch/$(DESIGN).odb,IN_DB))
$(eval $(call stage,register_copy,$(FLOW_DIR)/place/inputs.sum,$(FLOW_DIR)/place/$(DESIGN).odb,IN_DB))
$(eval $(call stage,cts,$(FLOW_DIR)/register_copy/inputs.sum,$(FLOW_DIR)/register_copy/$(DESIGN).odb,IN_DB))
$(eval $(call stage,global_route,$(FLOW_DIR)/cts/inputs.sum,$(FLOW_DIR)/cts/$(DESIGN).odb,IN_DB))
$(eval $(call stage,detailed_route,$(FLOW_DIR)/global_route/inputs.sum,$(FLOW_DIR)/global_route/$(DESIGN).odb,IN_DB))
$(eval $(call stage,fill,$(FLOW_DIR)/detailed_route/inputs.sum,$(FLOW_DIR)/detailed_route/$(DESIGN).odb,IN_DB))
$(eval $(call stage,eco,$(FLOW_DIR)/fill/inputs.sum,$(FLOW_DIR)/fill/$(DESIGN).odb,IN_DB))

# Hold in shift mode, in a session of its own, since a session times one
# mode.
$(FLOW_DIR)/eco_shift/inputs.sum: $(FLOW_DIR)/eco/inputs.sum FORCE
	$(call stamp,$(FLOW_DIR)/eco/inputs.sum flow/eco_shift.tcl $(FLOW_COMMON),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES))

$(FLOW_DIR)/eco_shift/$(DESIGN).odb: $(FLOW_DIR)/eco_shift/inputs.sum | $(FLOW_DIR)/eco/$(DESIGN).odb
	IN_DB=$(FLOW_DIR)/eco/$(DESIGN).odb SDC=$(SDC_SHIFT) REPORTS=$(FLOW_DIR)/reports \
	OUT_DB=$@ OUT_DEF=$(FLOW_DIR)/eco_shift/$(DESIGN).def \
	$(call layout,flow/eco_shift.tcl,$(FLOW_DIR)/eco_shift/eco_shift.log) || { tail -20 $(FLOW_DIR)/eco_shift/eco_shift.log; exit 1; }

eco_shift: $(FLOW_DIR)/eco_shift/$(DESIGN).odb

# HAND-OFF VIEWS
# The views go into final/, their logs and the timing model's constraints
# into views/. The timing views come from constraints without the driving
# cell, which would count the slow library's buffer into every arc of the
# fast view. The hand-off constraints keep it, as sign-off reads them.
FINAL_DIR := $(FLOW_DIR)/final
VIEW_WORK := $(FLOW_DIR)/views
ROUTED_DB := $(FLOW_DIR)/function_eco/$(DESIGN).odb
MODEL_SDC := $(VIEW_WORK)/model_func.sdc
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_LIST := $(DESIGN).gds:GDS:all $(DESIGN).def:DEF:all $(DESIGN).lef:LEF:all $(DESIGN).v:netlist:all \
  $(DESIGN).slow.spef:SPEF:SS $(DESIGN).fast.spef:SPEF:FF $(DESIGN).slow.lib:Liberty:SS $(DESIGN).fast.lib:Liberty:FF \
  $(DESIGN).func.sdc:SDC:func $(DESIGN).shift.sdc:SDC:shift
VIEWS := $(foreach entry,$(VIEW_LIST),$(FINAL_DIR)/$(firstword $(subst :, ,$(entry))))
MANIFEST := $(FINAL_DIR)/manifest.txt

$(VIEW_WORK)/model_interface.sdc: constraints/$(DESIGN)_interface.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(MODEL_SDC): $(SDC_FUNC) $(VIEW_WORK)/model_interface.sdc
	sed 's|constraints/$(DESIGN)_interface.sdc|$(VIEW_WORK)/model_interface.sdc|' $< > $@
	grep -q 'source $(VIEW_WORK)/model_interface.sdc' $@

$(FINAL_DIR)/$(DESIGN).def: $(ROUTED_DB)
	@mkdir -p $(@D)
	cp $(ROUTED_DB:.odb=.def) $@

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def scripts/stream_gds.py
	@mkdir -p $(VIEW_WORK)
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY=fakeram \
	  $(PYTHON) scripts/stream_gds.py $< $@ $(DESIGN) > $(VIEW_WORK)/gds.log 2>&1 || { tail $(VIEW_WORK)/gds.log; exit 1; }

# One session a corner, and one a mode for the constraints. A session that
# fails leaves none of its views behind.
# $(call view_session,CORNER_OR_MODE,SETTINGS,OUTPUTS)
define view_session
@mkdir -p $(FINAL_DIR) $(VIEW_WORK)
IN_DB=$(ROUTED_DB) OUT_DIR=$(FINAL_DIR) $(2) \
$(call layout,flow/views.tcl,$(VIEW_WORK)/$(1).log) || { tail -20 $(VIEW_WORK)/$(1).log; rm -f $(3); exit 1; }
endef

SLOW_VIEWS := $(addprefix $(FINAL_DIR)/$(DESIGN).,slow.lib slow.spef v lef)
$(SLOW_VIEWS) &: $(ROUTED_DB) $(MODEL_SDC) flow/views.tcl flow/config.tcl
	$(call view_session,slow,SDC=$(MODEL_SDC) CORNER=slow,$(SLOW_VIEWS))

FAST_VIEWS := $(addprefix $(FINAL_DIR)/$(DESIGN).,fast.lib fast.spef)
$(FAST_VIEWS) &: $(ROUTED_DB) $(MODEL_SDC) flow/views.tcl flow/config.tcl
	$(call view_session,fast,SDC=$(MODEL_SDC) CORNER=fast,$(FAST_VIEWS))

$(FINAL_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN)_%.sdc $(SDC_FILES) $(FINAL_DIR)/$(DESIGN).slow.spef \
  $(FINAL_DIR)/$(DESIGN).fast.spef flow/views.tcl flow/config.tcl
	$(call view_session,$*,SDC=$< MODE=$*,$@)

# The manifest is written at every run, so its commit is the tree's.
$(MANIFEST): $(VIEWS) FORCE
	@commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo +dirty); \
	{ echo "# $(DESIGN) hand-off views at commit $$commit"; \
	  printf '%-24s %-8s %-6s %10s\n' file view scope bytes; \
	  for entry in $(VIEW_LIST); do \
	    file=$${entry%%:*}; scope=$${entry##*:}; view=$${entry#*:}; view=$${view%:*}; \
	    printf '%-24s %-8s %-6s %10d\n' $$file $$view $$scope $$(stat -c %s $(FINAL_DIR)/$$file); \
	  done; } > $@.new && mv $@.new $@
	@cat $@

.PHONY: views check-views interfaces
views: $(VIEWS) $(MANIFEST)
final: views

# VIEW CHECKS
# The views are checked as they stand and not built first, so that a
# missing one fails.
check-views:
	@FINAL_DIR=$(FINAL_DIR) DESIGN=$(DESIGN) VIEWS="$(VIEWS)" MANIFEST=$(MANIFEST) \
	  python3 scripts/check_views.py

# INTERFACE FIGURES
# Port slack, clock insertion and the window macros' figures from the
# routed database with the views' parasitics and constraints, one corner
# and mode a session.
INTERFACE_DIR := $(FLOW_DIR)/interfaces
interfaces: $(ROUTED_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(FINAL_DIR)/$(DESIGN).$(view))
	@mkdir -p $(INTERFACE_DIR)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    IN_DB=$(ROUTED_DB) SDC=$(FINAL_DIR)/$(DESIGN).$$mode.sdc SPEF=$(FINAL_DIR)/$(DESIGN).$$corner.spef \
	    MODE=$$mode CORNER=$$corner PART=$(INTERFACE_DIR)/$$mode.$$corner.txt \
	    $(call layout,scripts/report_interfaces.tcl,$(INTERFACE_DIR)/$$mode.$$corner.log) \
	      || { tail -20 $(INTERFACE_DIR)/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	PARTS=$(INTERFACE_DIR) TABLE=$(INTERFACE_DIR)/interfaces.txt IN_DB=$(ROUTED_DB) VIEWS_DIR=$(FINAL_DIR) \
	  tclsh scripts/report_interfaces.tcl
	@cat $(INTERFACE_DIR)/interfaces.txt

# CHECKS
# Each mode's constraints name only what exists and leave no endpoint
# untimed; the floorplan and the placed design keep to their targets.
CHECK = openroad -no_splash -exit
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN).def

ci-place: $(FLOW_DIR)/place/$(DESIGN).odb
	DEF=$(PLACED_DEF) SDC=$(SDC_FUNC) MODE=func $(CHECK) scripts/check_constraints.tcl > $(FLOW_DIR)/check_func.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(FLOW_DIR)/check_func.log; exit 1; }
	DEF=$(PLACED_DEF) SDC=$(SDC_SHIFT) MODE=shift $(CHECK) scripts/check_constraints.tcl > $(FLOW_DIR)/check_shift.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(FLOW_DIR)/check_shift.log; exit 1; }
	STAGE=floorplan DEF=$(FLOW_DIR)/floorplan/$(DESIGN).def $(CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	STAGE=place DEF=$(PLACED_DEF) $(CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_place.log 2>&1 \
	  || { grep -E 'FAIL|check_' $(FLOW_DIR)/check_place.log; exit 1; }
	grep -h 'check_' $(FLOW_DIR)/check_*.log

early: $(FLOW_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# PICTURE
# The viewer draws in full colour; sixteen colours keep the file small.
PICTURE := runs/$(DESIGN)_placed.png
picture: $(FLOW_DIR)/place/$(DESIGN).odb
	DEF=$(PLACED_DEF) PNG=$(CURDIR)/$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(PICTURE) -colors 16 $(PICTURE)

ROUTED_PICTURE := runs/$(DESIGN)_routed.png
routed-picture: $(FINAL_DIR)/$(DESIGN).def
	DEF=$< PNG=$(CURDIR)/$(ROUTED_PICTURE) ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1
	convert $(ROUTED_PICTURE) -colors 16 $(ROUTED_PICTURE)

# Cells coloured by unit under the outlined macros, with a legend. The
# drawing has fewer than sixteen colours, so the reduction keeps them all.
UNIT_PICTURE := runs/$(DESIGN)_floorplan.png
.PHONY: unit-picture
unit-picture: $(FINAL_DIR)/$(DESIGN).def flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py $< $(UNIT_PICTURE) > $(FLOW_DIR)/unit_picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/unit_picture.log; exit 1; }
	convert $(UNIT_PICTURE) -colors 16 $(UNIT_PICTURE)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# SIGN-OFF
# The whole sign-off run, then the project's own checks on the final
# layout and netlist, the check of the hand-off views and the interface
# figures. Each part reports; the target fails if any does.
include checks.mk

SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
# A release is judged at the release bars; --record renews runs/signoff.csv.
SIGNOFF_ARGS ?= --release
FINAL_CHECKS = LAYOUT_DEF=$(FINAL_DIR)/$(DESIGN).def FLOORPLAN_DEF=$(START_BUILD)/flow/floorplan/$(DESIGN).def SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
  GATE_NETLIST=$(FINAL_DIR)/$(DESIGN).v SPEF=$(FINAL_DIR)/$(DESIGN).slow.spef

.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory -f checks.mk own-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory interfaces || status=1; \
	exit $$status

# RELEASE 1.0 START
# Release 1.1 starts from the 1.0 database rebuilt from committed files.
# The 1.0 source comes from git when its commit is in the history, and
# otherwise from the committed copy, because CI clones are shallow. The
# tree must equal its table, and the rebuilt views the release run's.
RELEASE_COMMIT := 439fabc
RELEASE_NAME := $(DESIGN)-1.0
RELEASE_PATHS := Makefile checks.mk design.json constraints flow rtl scripts tools
RELEASE_SOURCE := release/$(RELEASE_NAME)-source.tar.gz
RELEASE_TREE_SUMS := runs/release-1.0-tree.sha256
RELEASE_VIEW_SUMS := runs/release-1.0-views.sha256
START_DIR := $(BUILD)/start
START_SOURCE := $(START_DIR)/source
START_TREE := $(START_SOURCE)/$(RELEASE_NAME)
START_BUILD := $(START_DIR)/build
START_DB := $(START_BUILD)/flow/eco/$(DESIGN).odb
START_DEF := $(START_BUILD)/flow/final/$(DESIGN).def
# A layout run repeats exactly only at the thread count it was made with.
START_THREADS := 8

# sha256 of every file below the current folder
tree_sums = find . ! -type d -printf '%P\n' | LC_ALL=C sort | xargs -r -d '\n' sha256sum

.PHONY: release-source start-source start

# Source copy
# The archive is written in the build folder and moved, because git
# archive empties its output file when the commit is missing.
release-source:
	@mkdir -p $(dir $(RELEASE_SOURCE)) $(BUILD)
	git archive --format=tar.gz --prefix=$(RELEASE_NAME)/ -o $(BUILD)/release-source.tar.gz $(RELEASE_COMMIT) $(RELEASE_PATHS)
	rm -rf $(BUILD)/release-source && mkdir -p $(BUILD)/release-source
	tar -xzf $(BUILD)/release-source.tar.gz -C $(BUILD)/release-source
	{ echo "# Generated by make release-source from git archive $(RELEASE_COMMIT), the sha256 of every file of the release 1.0 source"; \
	  cd $(BUILD)/release-source && $(tree_sums); } > $(RELEASE_TREE_SUMS).new
	mv $(BUILD)/release-source.tar.gz $(RELEASE_SOURCE)
	mv $(RELEASE_TREE_SUMS).new $(RELEASE_TREE_SUMS)

# Source tree
# A new tree also clears the start's build folder, so that a change of
# source is rebuilt from empty, as the release run was.
$(START_DIR)/inputs.sum: FORCE
	$(call stamp,$(RELEASE_SOURCE) $(RELEASE_TREE_SUMS) $(RELEASE_VIEW_SUMS),$(RELEASE_COMMIT) $(RELEASE_PATHS) $(START_THREADS))

$(START_DIR)/tree.sha256: $(START_DIR)/inputs.sum
	rm -rf $(START_SOURCE) $(START_BUILD) $@ && mkdir -p $(START_SOURCE)
	@if git merge-base --is-ancestor $(RELEASE_COMMIT) HEAD 2>/dev/null; then \
	  echo "start: 1.0 source from git archive $(RELEASE_COMMIT)"; \
	  git archive --prefix=$(RELEASE_NAME)/ -o $(START_DIR)/source.tar $(RELEASE_COMMIT) $(RELEASE_PATHS) \
	    && tar -xf $(START_DIR)/source.tar -C $(START_SOURCE); \
	else \
	  echo "start: $(RELEASE_COMMIT) is not in this checkout's history, 1.0 source from $(RELEASE_SOURCE)"; \
	  tar -xzf $(RELEASE_SOURCE) -C $(START_SOURCE); \
	fi
	@cd $(START_SOURCE) && $(tree_sums) > $(abspath $@).new
	@test -s $@.new || { echo "start: the 1.0 source tree is empty"; exit 1; }
	@grep -v '^#' $(RELEASE_TREE_SUMS) | diff - $@.new > $(START_DIR)/tree.diff \
	  || { echo "start: the 1.0 tree differs from $(RELEASE_TREE_SUMS) (<: table only, >: tree only)"; \
	       cat $(START_DIR)/tree.diff; exit 1; }
	@mv $@.new $@
	@echo "start: $$(wc -l < $@) files equal to $(RELEASE_TREE_SUMS)"

start-source: $(START_DIR)/tree.sha256

# Rebuild and compare
# The 1.0 Makefile names the commit in its manifest from git, so the
# enclosing checkout is hidden from it. The manifest is not compared.
start: $(START_DIR)/tree.sha256
	GIT_CEILING_DIRECTORIES=$$(cd $(START_SOURCE) && pwd -P) \
	  $(MAKE) -C $(START_TREE) views BUILD=$(abspath $(START_BUILD)) THREADS=$(START_THREADS) \
	  > $(START_DIR)/views.log 2>&1 || { tail -20 $(START_DIR)/views.log; exit 1; }
	python3 scripts/view_checksums.py compare $(START_BUILD)/flow/final $(RELEASE_VIEW_SUMS)

# RELEASE 1.1 ECO
# The clip count goes into the 1.0 layout as a functional ECO. The patch
# holds the cones of the new and changed registers from the new netlist.
# The functional session lays it in with the spares and repairs it, the
# shift-mode session repairs hold of the new scan connections and fills,
# and a last session reports the functional timing of the new logic.
ECO_DIR := $(FLOW_DIR)/function_eco
ECO_SCRIPTS := flow/eco_patch.py flow/function_eco.tcl flow/function_eco_shift.tcl flow/function_eco_report.tcl flow/spare_cells.tcl
ECO_REPORTS := $(FLOW_DIR)/reports

$(ECO_DIR)/inputs.sum: $(SYNTH_DIR)/$(DESIGN).v start FORCE
	$(call stamp,$(START_DEF) $(SYNTH_DIR)/$(DESIGN).v $(ECO_SCRIPTS) $(FLOW_COMMON),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES))

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sum
	@mkdir -p $(ECO_REPORTS)
	python3 flow/eco_patch.py --synth $(SYNTH_DIR)/$(DESIGN).v --layout $(START_BUILD)/flow/final/$(DESIGN).v \
	  --lef $(LEF_FILES) --out $(ECO_DIR)/patch.tcl > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	IN_DB=$(START_DB) SDC=$(SDC_FUNC) ECO_PATCH=$(ECO_DIR)/patch.tcl REPORTS=$(ECO_REPORTS) \
	  OUT_DB=$(ECO_DIR)/function.odb START_STATES=$(ECO_DIR)/start_states.txt \
	  $(call layout,flow/function_eco.tcl,$(ECO_DIR)/function_eco.log) || { tail -20 $(ECO_DIR)/function_eco.log; exit 1; }
	IN_DB=$(ECO_DIR)/function.odb SDC=$(SDC_SHIFT) REPORTS=$(ECO_REPORTS) START_STATES=$(ECO_DIR)/start_states.txt \
	  OUT_DB=$@.new OUT_DEF=$(ECO_DIR)/$(DESIGN).def \
	  $(call layout,flow/function_eco_shift.tcl,$(ECO_DIR)/function_eco_shift.log) || { tail -20 $(ECO_DIR)/function_eco_shift.log; exit 1; }
	IN_DB=$@.new SDC=$(SDC_FUNC) REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/function_eco_report.tcl,$(ECO_DIR)/function_eco_report.log) || { tail -20 $(ECO_DIR)/function_eco_report.log; exit 1; }
	mv $@.new $@
	@grep -h '^function_eco:' $(ECO_DIR)/*.log

.PHONY: function_eco
function_eco: $(ECO_DIR)/$(DESIGN).odb

# FROZEN CHECK
# The sign-off's frozen check lists, under except, the cells that the ECO
# removed from the 1.0 layout, which it reads from the ECO's report. The
# file is committed and written again only by this target.
FROZEN_CONFIG := signoff/$(DESIGN).frozen.toml
.PHONY: frozen-config
frozen-config: $(ECO_DIR)/$(DESIGN).odb
	@removed=$$(awk '$$1 == "removed" { printf "  \"%s\",\n", $$2 }' $(ECO_REPORTS)/function_eco.txt); \
	test -n "$$removed" || { echo "frozen-config: the ECO report lists no removed cells"; exit 1; }; \
	{ echo "# Generated by make frozen-config from the function ECO's report; do not edit."; \
	  echo "[frozen]"; \
	  echo "start = \"$(START_DEF)\""; \
	  echo "keep = [\"placement\", \"pins\", \"pin_order\", \"outline\", \"ports\", \"clock_tree\"]"; \
	  echo "except = ["; \
	  echo "  \"u_clip_count.count*\","; \
	  echo "  \"u_derotator.g_lane*clip*\","; \
	  echo "  \"spare_c*_sdfhx1_*\","; \
	  printf '%s\n' "$$removed"; \
	  echo "]"; \
	  echo "reason = \"release 1.1 lays the clip count into the 1.0 layout: the new count and clip flag registers and the spare flops join the clock tree, and the gates of the old read multiplexer that went dead were removed\""; \
	} > $(FROZEN_CONFIG)
	@echo "frozen-config: $$(grep -c '^  "' $(FROZEN_CONFIG)) names under except in $(FROZEN_CONFIG)"

# MASKS
# The layers on which the ECO's GDS differs from the 1.0 start's.
.PHONY: eco-masks
eco-masks: $(FINAL_DIR)/$(DESIGN).gds
	$(PYTHON) flow/mask_changes.py $(START_BUILD)/flow/final/$(DESIGN).gds $< --top $(DESIGN) \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_DIR)/masks.txt 2>&1 || { tail -5 $(ECO_DIR)/masks.txt; exit 1; }
	@grep '^mask_changes\|^instances' $(ECO_DIR)/masks.txt
