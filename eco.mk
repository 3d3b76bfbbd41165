# RELEASES AFTER 1.0
# Each release is an ECO on the routed database of the one before it. Its
# RTL and test changes are patches in eco/RELEASE, applied to a copy of
# the sources under the build folder, and its layout scripts stand beside
# them. The tree itself keeps the frozen 1.0 design.
ECO_BUILD := $(BUILD)/eco
SOURCE_PATHS := rtl tb tests model design.json
PATCH = patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --forward -s

# Source copy
# $(call eco_source,RELEASE_DIR,BASE_FILES,BASE_COPY,PATCHES)
# BASE_COPY is the folder copied: the tree's paths for 1.1, the copy of the
# release before for the others.
define eco_source
$(1)/src.sum: $(2) FORCE
	$$(call stamp,$(2) $(4) scripts/eco_design.py,$(4))

$(1)/design.json: $(1)/src.sum
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r $(3) $(1)/src/
	for patch in $(4); do \
	  $(PATCH) -d $(1)/src < $$$$patch || { echo "eco: $$$$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(1)/src $$@
endef

# Synthesis of the patched RTL
# The file list follows the copy's design description, as the frozen
# design's follows its own.
# A release timed at a period of its own gives its functional constraints.
# A release with macros of its own gives the views' lists as ENV.
# $(call eco_synthesis,RELEASE_DIR[,SDC][,ENV])
define eco_synthesis
$(1)/synth/inputs.sum: $(1)/design.json FORCE
	$$(call stamp,$(1)/design.json $$$$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))') \
	  $(SDC_FILES) $(2) tools/synth.tcl tools/tools.mk,$(LIB_FILES) $(DONT_USE)$(if $(3), $(3)))

$(1)/synth/$(DESIGN).v: $(1)/synth/inputs.sum
	python3 -c 'import json; print("\n".join(json.load(open("$(1)/design.json"))["files"]))' > $(1)/synth/files.f
	$(3) $$(call synthesize,$(1)/synth/files.f,$(or $(2),$(SDC_FUNC)),$(1)/synth) || { tail -20 $(1)/synth/synth.log; exit 1; }
endef

# RELEASE 1.0 CHECK
# The frozen design, rebuilt from the tree, against the release run's
# checksums. The manifest is not compared.
.PHONY: release-1.0
release-1.0: $(VIEWS)
	python3 scripts/view_checksums.py compare $(FINAL_DIR) runs/release-1.0-views.sha256

# RELEASE 1.1
# The clip count goes into the 1.0 layout as a functional ECO. The patch
# holds the cones of the new and changed registers from the new netlist.
# The functional session lays it in with the spares and repairs it, the
# shift-mode session repairs hold of the new scan connections and fills,
# and a last session reports the functional timing of the new logic.
E11 := $(ECO_BUILD)/1.1
E11_SOURCE := $(E11)/src
E11_PATCHES := eco/1.1/rtl.patch eco/1.1/tests.patch
E11_TREE = $(shell find rtl tb tests model -type f | LC_ALL=C sort) design.json
$(eval $(call eco_source,$(E11),$(E11_TREE),$(SOURCE_PATHS),$(E11_PATCHES)))
$(eval $(call eco_synthesis,$(E11)))

E11_LAYOUT := $(E11)/function_eco
E11_SCRIPTS := eco/1.1/eco_patch.py eco/1.1/function_eco.tcl eco/1.1/function_eco_shift.tcl \
  eco/1.1/function_eco_report.tcl eco/1.1/spare_cells.tcl
E11_REPORTS := $(E11)/reports

$(E11_LAYOUT)/inputs.sum: $(E11)/synth/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(ROUTED_DB) $(FINAL_DIR)/$(DESIGN).v $(E11)/synth/$(DESIGN).v $(E11_SCRIPTS) $(FLOW_COMMON),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES))

$(E11_LAYOUT)/$(DESIGN).odb: $(E11_LAYOUT)/inputs.sum
	@mkdir -p $(E11_REPORTS)
	python3 eco/1.1/eco_patch.py --synth $(E11)/synth/$(DESIGN).v --layout $(FINAL_DIR)/$(DESIGN).v \
	  --lef $(LEF_FILES) --out $(E11_LAYOUT)/patch.tcl > $(E11_LAYOUT)/patch.log 2>&1 || { cat $(E11_LAYOUT)/patch.log; exit 1; }
	IN_DB=$(ROUTED_DB) SDC=$(SDC_FUNC) ECO_PATCH=$(E11_LAYOUT)/patch.tcl REPORTS=$(E11_REPORTS) \
	  OUT_DB=$(E11_LAYOUT)/function.odb START_STATES=$(E11_LAYOUT)/start_states.txt \
	  $(call layout,eco/1.1/function_eco.tcl,$(E11_LAYOUT)/function_eco.log) || { tail -20 $(E11_LAYOUT)/function_eco.log; exit 1; }
	IN_DB=$(E11_LAYOUT)/function.odb SDC=$(SDC_SHIFT) REPORTS=$(E11_REPORTS) START_STATES=$(E11_LAYOUT)/start_states.txt \
	  OUT_DB=$@.new OUT_DEF=$(E11_LAYOUT)/$(DESIGN).def \
	  $(call layout,eco/1.1/function_eco_shift.tcl,$(E11_LAYOUT)/function_eco_shift.log) || { tail -20 $(E11_LAYOUT)/function_eco_shift.log; exit 1; }
	IN_DB=$@.new SDC=$(SDC_FUNC) REPORTS=$(E11_REPORTS) \
	  $(call layout,eco/1.1/function_eco_report.tcl,$(E11_LAYOUT)/function_eco_report.log) || { tail -20 $(E11_LAYOUT)/function_eco_report.log; exit 1; }
	mv $@.new $@
	@grep -h '^function_eco:' $(E11_LAYOUT)/*.log

E11_FINAL := $(E11)/final
E11_DB := $(E11_LAYOUT)/$(DESIGN).odb
$(eval $(call hand_off_views,1.1,$(E11_DB),$(E11_LAYOUT)/$(DESIGN).def,$(E11_FINAL),$(E11)/views))

.PHONY: function_eco views-1.1 release-1.1 check-views-1.1 interfaces-1.1
function_eco: $(E11_DB)
views-1.1: $(call view_files,$(E11_FINAL)) $(E11_FINAL)/manifest.txt
release-1.1: views-1.1
	python3 scripts/view_checksums.py compare $(E11_FINAL) runs/release-1.1-views.sha256
check-views-1.1:
	@$(call check_views,$(E11_FINAL))
interfaces-1.1: $(E11_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E11_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E11_DB),$(E11_FINAL),$(E11)/interfaces)

# Frozen check
# The sign-off's frozen check lists, under except, the cells that the ECO
# removed from the 1.0 layout, which it reads from the ECO's report. The
# file is committed and written again only by this target.
E11_FROZEN := eco/1.1/frozen.toml
.PHONY: frozen-config-1.1
frozen-config-1.1: $(E11_DB)
	@removed=$$(awk '$$1 == "removed" { printf "  \"%s\",\n", $$2 }' $(E11_REPORTS)/function_eco.txt); \
	test -n "$$removed" || { echo "frozen-config: the ECO report lists no removed cells"; exit 1; }; \
	{ echo "# Generated by make frozen-config-1.1 from the function ECO's report; do not edit."; \
	  echo "[frozen]"; \
	  echo "start = \"$(FINAL_DIR)/$(DESIGN).def\""; \
	  echo "keep = [\"placement\", \"pins\", \"pin_order\", \"outline\", \"ports\", \"clock_tree\"]"; \
	  echo "except = ["; \
	  echo "  \"u_clip_count.count*\","; \
	  echo "  \"u_derotator.g_lane*clip*\","; \
	  echo "  \"spare_c*_sdfhx1_*\","; \
	  printf '%s\n' "$$removed"; \
	  echo "]"; \
	  echo "reason = \"release 1.1 lays the clip count into the 1.0 layout: the new count and clip flag registers and the spare flops join the clock tree, and the gates of the old read multiplexer that went dead were removed\""; \
	} > $(E11_FROZEN)
	@echo "frozen-config: $$(grep -c '^  "' $(E11_FROZEN)) names under except in $(E11_FROZEN)"

# Masks
# The layers on which the ECO's GDS differs from its start's.
# $(call mask_changes,START_GDS,GDS,REPORT)
mask_changes = $(PYTHON) scripts/mask_changes.py $(1) $(2) --top $(DESIGN) \
  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp > $(3) 2>&1 || { tail -5 $(3); exit 1; }; \
  grep '^mask_changes\|^instances' $(3)

.PHONY: eco-masks-1.1
eco-masks-1.1: $(FINAL_DIR)/$(DESIGN).gds $(E11_FINAL)/$(DESIGN).gds
	@$(call mask_changes,$(FINAL_DIR)/$(DESIGN).gds,$(E11_FINAL)/$(DESIGN).gds,$(E11_LAYOUT)/masks.txt)

# RELEASE 1.2
# Read-and-clear of the clip count, as a metal-only ECO on the 1.1 layout
# with its spare cells. Its patches apply to a copy of the 1.1 sources.
E12 := $(ECO_BUILD)/1.2
E12_SOURCE := $(E12)/src
E12_PATCHES := eco/1.2/rtl.patch eco/1.2/tests.patch
$(eval $(call eco_source,$(E12),$(E11)/src.sum,$(addprefix $(E11_SOURCE)/,$(SOURCE_PATHS)),$(E12_PATCHES)))
$(eval $(call eco_synthesis,$(E12)))

$(E12)/src.sum: $(E11)/design.json

# Metal-only ECO
# The functional session wires the patch's roles onto free spares, clocks
# the spare flop and stitches it into a chain, and routes the changed nets
# again. The shift-mode session times the new scan connections and buffers
# them with spares if it must. The report session gives the new logic's
# slack and the changed clock leaf, on the result and on the 1.1 start.
E12_LAYOUT := $(E12)/metal_eco
E12_SCRIPTS := eco/1.2/metal_eco.tcl eco/1.2/metal_eco_shift.tcl eco/1.2/metal_eco_report.tcl eco/1.2/spare_patch.tcl
E12_REPORTS := $(E12)/reports
E12_DB := $(E12_LAYOUT)/$(DESIGN).odb
E12_LINKS := $(E12_LAYOUT)/scan_links.txt

$(E12_LAYOUT)/inputs.sum: $(E11_LAYOUT)/inputs.sum FORCE
	$(call stamp,$(E11_LAYOUT)/inputs.sum $(E12_SCRIPTS) $(FLOW_COMMON),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES))

$(E12_DB): $(E12_LAYOUT)/inputs.sum | $(E11_DB)
	@mkdir -p $(E12_REPORTS)
	IN_DB=$(E11_DB) SDC=$(SDC_FUNC) SPARE_PATCH=eco/1.2/spare_patch.tcl REPORTS=$(E12_REPORTS) SCAN_LINKS=$(E12_LINKS) \
	  OUT_DB=$(E12_LAYOUT)/function.odb OUT_DEF=$(E12_LAYOUT)/function.def \
	  $(call layout,eco/1.2/metal_eco.tcl,$(E12_LAYOUT)/metal_eco.log) || { tail -20 $(E12_LAYOUT)/metal_eco.log; exit 1; }
	IN_DB=$(E12_LAYOUT)/function.odb SDC=$(SDC_SHIFT) REPORTS=$(E12_REPORTS) SCAN_LINKS=$(E12_LINKS) \
	  OUT_DB=$@.new OUT_DEF=$(E12_LAYOUT)/$(DESIGN).def \
	  $(call layout,eco/1.2/metal_eco_shift.tcl,$(E12_LAYOUT)/metal_eco_shift.log) || { tail -20 $(E12_LAYOUT)/metal_eco_shift.log; exit 1; }
	IN_DB=$@.new SDC=$(SDC_FUNC) REPORTS=$(E12_REPORTS) REPORT_NAME=metal_eco_final SCAN_LINKS=$(E12_LINKS) \
	  $(call layout,eco/1.2/metal_eco_report.tcl,$(E12_LAYOUT)/metal_eco_report.log) || { tail -20 $(E12_LAYOUT)/metal_eco_report.log; exit 1; }
	IN_DB=$(E11_DB) SDC=$(SDC_FUNC) REPORTS=$(E12_REPORTS) REPORT_NAME=metal_eco_start SCAN_LINKS=$(E12_LINKS) \
	  $(call layout,eco/1.2/metal_eco_report.tcl,$(E12_LAYOUT)/metal_eco_start.log) || { tail -20 $(E12_LAYOUT)/metal_eco_start.log; exit 1; }
	mv $@.new $@
	@grep -h '^metal_eco[a-z_]*:' $(E12_LAYOUT)/*.log

E12_FINAL := $(E12)/final
$(eval $(call hand_off_views,1.2,$(E12_DB),$(E12_LAYOUT)/$(DESIGN).def,$(E12_FINAL),$(E12)/views))

.PHONY: metal_eco views-1.2 release-1.2 check-views-1.2 interfaces-1.2
metal_eco: $(E12_DB)
views-1.2: $(call view_files,$(E12_FINAL)) $(E12_FINAL)/manifest.txt
release-1.2: views-1.2
	python3 scripts/view_checksums.py compare $(E12_FINAL) runs/release-1.2-views.sha256
check-views-1.2:
	@$(call check_views,$(E12_FINAL))
interfaces-1.2: $(E12_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E12_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E12_DB),$(E12_FINAL),$(E12)/interfaces)

# Frozen check
# Base layers are kept as well: no cell comes, goes, moves or changes. The
# spare flop that becomes READ_CLEAR joins a clock leaf, so it stands under
# except; the file is written from the ECO's report.
E12_FROZEN := eco/1.2/frozen.toml
.PHONY: frozen-config-1.2
frozen-config-1.2: $(E12_DB)
	@flop=$$(awk '$$1 == "role" && $$2 == "read_clear_register" { print $$3 }' $(E12_REPORTS)/metal_eco.txt); \
	test -n "$$flop" || { echo "frozen-config: the ECO report names no spare flop"; exit 1; }; \
	{ echo "# Generated by make frozen-config-1.2 from the metal ECO's report; do not edit."; \
	  echo "[frozen]"; \
	  echo "start = \"$(E11_FINAL)/$(DESIGN).def\""; \
	  echo "keep = [\"base_layers\", \"placement\", \"pins\", \"pin_order\", \"outline\", \"ports\", \"clock_tree\"]"; \
	  echo "except = [\"$$flop\"]"; \
	  echo "reason = \"release 1.2 is wired in the metal layers alone; the spare flop $$flop becomes the READ_CLEAR register and joins a core_clk leaf, so the clock tree gains that sink\""; \
	} > $(E12_FROZEN)
	@echo "frozen-config: $(E12_FROZEN) names $$(grep -o 'spare_[a-z0-9_]*' $(E12_FROZEN) | head -1)"

.PHONY: eco-masks-1.2
eco-masks-1.2: $(E11_FINAL)/$(DESIGN).gds $(E12_FINAL)/$(DESIGN).gds
	@$(call mask_changes,$(E11_FINAL)/$(DESIGN).gds,$(E12_FINAL)/$(DESIGN).gds,$(E12_LAYOUT)/masks.txt)

# RELEASE 2.0
# The low-power revision: its RTL patch on the 1.2 sources and a new
# layout with the 1.2 outline, ports and pins. The bench is 1.2's.
E20 := $(ECO_BUILD)/2.0
E20_SOURCE := $(E20)/src
E20_PATCHES := eco/2.0/rtl.patch
$(eval $(call eco_source,$(E20),$(E12)/src.sum,$(addprefix $(E12_SOURCE)/,$(SOURCE_PATHS)),$(E20_PATCHES)))
$(eval $(call eco_synthesis,$(E20)))

$(E20)/src.sum: $(E12)/design.json

# Layout
# The whole flow runs again in the 2.0 folder, from the floorplan of the
# 1.2 layout and with the settings in eco/2.0/flow.tcl.
E20_FLOW := $(E20)/flow
E20_SETTINGS := eco/2.0/flow.tcl
E20_SCRIPTS := eco/1.1/spare_cells.tcl scripts/floorplan_def.py

$(E20_FLOW)/start/$(DESIGN).def: $(E12_FINAL)/$(DESIGN).def scripts/floorplan_def.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_def.py $< $@ --macro fakeram_256x128 --macro fakeram7_64x256

$(E20_FLOW)/start/inputs.sum: $(E20)/synth/inputs.sum $(E20_FLOW)/start/$(DESIGN).def FORCE
	$(call stamp,$(E20)/synth/inputs.sum $(E20_FLOW)/start/$(DESIGN).def,)

$(eval $(call stages,$(E20_FLOW)/start/inputs.sum,$(E20)/synth/$(DESIGN).v,$(E20_FLOW),$(E20_SETTINGS),-2.0,$(E20_SCRIPTS)))

E20_FINAL := $(E20)/final
E20_DB := $(E20_FLOW)/eco/$(DESIGN).odb
$(eval $(call hand_off_views,2.0,$(E20_DB),$(E20_FLOW)/eco/$(DESIGN).def,$(E20_FINAL),$(E20)/views))

.PHONY: views-2.0 release-2.0 check-views-2.0 interfaces-2.0
views-2.0: $(call view_files,$(E20_FINAL)) $(E20_FINAL)/manifest.txt
release-2.0: views-2.0
	python3 scripts/view_checksums.py compare $(E20_FINAL) runs/release-2.0-views.sha256
check-views-2.0:
	@$(call check_views,$(E20_FINAL))
interfaces-2.0: $(E20_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E20_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E20_DB),$(E20_FINAL),$(E20)/interfaces)

# RELEASE 3.0
# The 1.25 GHz speed grade: its RTL patch on the 2.0 sources, constraints
# of its own at 800 ps, and a new layout with the 2.0 outline, ports and
# pins. The bench is 2.0's; its test patch lays the clips case out for
# the 800 ps period. The solver start patch of 6.0 follows, with a test
# patch of 3.0's own, since the clips case differs.
E30 := $(ECO_BUILD)/3.0
E30_SOURCE := $(E30)/src
E30_PATCHES := eco/3.0/rtl.patch eco/3.0/tests.patch eco/6.0/rtl.patch eco/3.0/solver_tests.patch
E30_CONSTRAINTS := eco/3.0/constraints
E30_SDC_FUNC := $(E30_CONSTRAINTS)/$(DESIGN)_func.sdc
E30_SDC_SHIFT := $(E30_CONSTRAINTS)/$(DESIGN)_shift.sdc
$(eval $(call eco_source,$(E30),$(E20)/src.sum,$(addprefix $(E20_SOURCE)/,$(SOURCE_PATHS)),$(E30_PATCHES)))
# Synthesis at high effort, four builds from other seeds, of which the
# best by the estimate stands, as for 5.0: with the solver start, one build
# started the 2.0 outline at 54.8%, outside 54 +-0.5%.
$(eval $(call eco_synthesis,$(E30),$(E30_SDC_FUNC),SYNTH_EFFORT=high SYNTH_TRIES=4))

$(E30)/src.sum: $(E20)/design.json

# 2.0 with the solver start patch alone, the golden of the 3.0 proof
E20S := $(ECO_BUILD)/2.0-start
$(eval $(call eco_source,$(E20S),$(E20)/src.sum,$(addprefix $(E20_SOURCE)/,$(SOURCE_PATHS)),eco/6.0/rtl.patch))

$(E20S)/src.sum: $(E20)/design.json

# Layout
# The whole flow runs again in the 3.0 folder, from the floorplan of the
# 2.0 layout and with the settings in eco/3.0/flow.tcl.
E30_FLOW := $(E30)/flow
E30_SETTINGS := eco/3.0/flow.tcl
E30_SCRIPTS := eco/1.1/spare_cells.tcl scripts/floorplan_def.py

$(E30_FLOW)/start/$(DESIGN).def: $(E20_FINAL)/$(DESIGN).def scripts/floorplan_def.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_def.py $< $@ --macro fakeram_256x128 --macro fakeram7_64x256

$(E30_FLOW)/start/inputs.sum: $(E30)/synth/inputs.sum $(E30_FLOW)/start/$(DESIGN).def FORCE
	$(call stamp,$(E30)/synth/inputs.sum $(E30_FLOW)/start/$(DESIGN).def,)

$(eval $(call stages,$(E30_FLOW)/start/inputs.sum,$(E30)/synth/$(DESIGN).v,$(E30_FLOW),$(E30_SETTINGS),-3.0,$(E30_SCRIPTS),$(E30_SDC_FUNC)))

E30_FINAL := $(E30)/final
E30_DB := $(E30_FLOW)/eco/$(DESIGN).odb
$(eval $(call hand_off_views,3.0,$(E30_DB),$(E30_FLOW)/eco/$(DESIGN).def,$(E30_FINAL),$(E30)/views,$(E30_CONSTRAINTS)))

.PHONY: views-3.0 release-3.0 check-views-3.0 interfaces-3.0
views-3.0: $(call view_files,$(E30_FINAL)) $(E30_FINAL)/manifest.txt
release-3.0: views-3.0
	python3 scripts/view_checksums.py compare $(E30_FINAL) runs/release-3.0-views.sha256
check-views-3.0:
	@$(call check_views,$(E30_FINAL))
interfaces-3.0: $(E30_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E30_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E30_DB),$(E30_FINAL),$(E30)/interfaces)

# Phases of the clips case
# The bench, built once from a release's RTL, runs the clips case at every
# cfg_clk phase from 0 to 4,999 ps in 1 ps steps at each period of
# CLIPS_PERIODS, and fails unless every run passes. CLIPS_CASES takes the
# cases of another copy: 2.0's case at 800 ps fails, which is how the 3.0
# test patch came about.
# make clips-phases-RELEASE [CLIPS_CASES=build/eco/2.0/src/tests/cases]
CLIPS_PERIODS ?= 0.8 0.889
CLIPS_OUT = $(ECO_BUILD)/$*/clips_phases$(if $(CLIPS_CASES),-$(subst /,_,$(CLIPS_CASES)))
.PHONY: clips-phases-2.0 clips-phases-3.0
clips-phases-2.0 clips-phases-3.0: clips-phases-%: $(ECO_BUILD)/%/design.json
	rm -rf $(CLIPS_OUT) && mkdir -p $(CLIPS_OUT)
	printf '%s\n' '`define PDM_CASES "$(or $(CLIPS_CASES),$(ECO_BUILD)/$*/src/tests/cases)"' > $(CLIPS_OUT)/cases.v
	python3 scripts/clips_phases.py files $(ECO_BUILD)/$*/design.json $(ECO_BUILD)/$*/src $(CLIPS_OUT)/cases.v > $(CLIPS_OUT)/files.f
	$(call build_bench,$(CLIPS_OUT)/files.f,curassow_pdm_tb,$(CLIPS_OUT)) || { tail -20 $(CLIPS_OUT)/build.log; exit 1; }
	python3 scripts/clips_phases.py run --bench $(CLIPS_OUT)/obj/bench --periods "$(CLIPS_PERIODS)" \
	  --jobs $(THREADS) --out $(CLIPS_OUT)/report.txt

# RELEASE 4.0
# The 1.125 GHz block with its delay buffer in two 256 x 256 macros: its
# RTL patch on the 2.0 sources, its test patch with the new macro's model,
# constraints of its own that derate the new macro as the others, and a
# new layout with the 2.0 outline, ports and pins. The bench is 2.0's.
E40 := $(ECO_BUILD)/4.0
E40_SOURCE := $(E40)/src
E40_PATCHES := eco/4.0/rtl.patch eco/4.0/tests.patch
E40_CONSTRAINTS := eco/4.0/constraints
E40_SDC_FUNC := $(E40_CONSTRAINTS)/$(DESIGN)_func.sdc
E40_SDC_SHIFT := $(E40_CONSTRAINTS)/$(DESIGN)_shift.sdc
E40_MACRO := fakeram7_256x256
E40_LIB_FILES := $(LIB_FILES) $(LIB_DIR)/$(E40_MACRO).lib
E40_FAST_LIB_FILES := $(FAST_LIB_FILES) $(LIB_DIR)/$(E40_MACRO).lib
E40_LEF_FILES := $(LEF_FILES) $(PLATFORM_DIR)/lef/$(E40_MACRO).lef
E40_SRAM_MODELS := $(E40_SOURCE)/tb/models/fakeram7_256x256.sv $(E40_SOURCE)/tb/models/fakeram7_64x256.sv
# The bank-read select of the capture register and the row select of the
# output register are the 4.0 buffer's single-register selects, which the
# flow copies as it does the coefficients.
E40_COPY_REGISTERS := u_coeff\.coef_[ab]|u_ingress\.capture_lane|u_delay_buffer\.read_select|u_delay_buffer\.row_select
E40_COPY_REGISTER_BITS := 44
E40_ENV := SDC_READ_DIR=$(CURDIR)/constraints LIB_FILES="$(E40_LIB_FILES)" FAST_LIB_FILES="$(E40_FAST_LIB_FILES)" LEF_FILES="$(E40_LEF_FILES)"
$(eval $(call eco_source,$(E40),$(E20)/src.sum,$(addprefix $(E20_SOURCE)/,$(SOURCE_PATHS)),$(E40_PATCHES)))
$(eval $(call eco_synthesis,$(E40),$(E40_SDC_FUNC),$(E40_ENV)))

$(E40)/src.sum: $(E20)/design.json

# Layout
# The whole flow runs again in the 4.0 folder, from the outline, pins and
# window macros of the 2.0 layout, with the two delay macros placed by
# eco/4.0/floorplan_def.py, and with the settings in eco/4.0/flow.tcl.
# Those have stood unchanged since the 1.0 floorplan, whose window DEF is
# the same file as 2.0's, so the floorplan is read from there and CI lays
# out 4.0 without the releases between. The frozen check holds 4.0 to the
# 2.0 layout itself.
# E40_TRY runs a trial placement in a folder of its own.
E40_PLACEMENT ?= facing
E40_TRY ?=
E40_FLOW := $(E40)/flow$(if $(E40_TRY),-$(E40_TRY))
E40_SETTINGS := eco/4.0/flow.tcl
E40_SCRIPTS := eco/1.1/spare_cells.tcl scripts/floorplan_def.py eco/4.0/floorplan_def.py

$(E40_FLOW)/start/$(DESIGN).def: $(FLOW_DIR)/floorplan/$(DESIGN).odb scripts/floorplan_def.py eco/4.0/floorplan_def.py $(E40)/synth/$(DESIGN).v FORCE
	@mkdir -p $(@D)
	python3 scripts/floorplan_def.py $(FLOW_DIR)/floorplan/$(DESIGN).def $(@D)/window.def --macro fakeram7_64x256
	python3 eco/4.0/floorplan_def.py $(@D)/window.def $@.new --netlist $(E40)/synth/$(DESIGN).v \
	  --lef $(PLATFORM_DIR)/lef/$(E40_MACRO).lef --placement $(E40_PLACEMENT) --report $(@D)/pins_over_macros.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E40_FLOW)/start/inputs.sum: $(E40)/synth/inputs.sum $(E40_FLOW)/start/$(DESIGN).def FORCE
	$(call stamp,$(E40)/synth/inputs.sum $(E40_FLOW)/start/$(DESIGN).def,)

$(eval $(call stages,$(E40_FLOW)/start/inputs.sum,$(E40)/synth/$(DESIGN).v,$(E40_FLOW),$(E40_SETTINGS),-4.0,$(E40_SCRIPTS),$(E40_SDC_FUNC),$(E40_ENV)))

E40_FINAL := $(E40)/final
E40_DB := $(E40_FLOW)/eco/$(DESIGN).odb
$(eval $(call hand_off_views,4.0,$(E40_DB),$(E40_FLOW)/eco/$(DESIGN).def,$(E40_FINAL),$(E40)/views,$(E40_CONSTRAINTS),$(E40_ENV)))

.PHONY: views-4.0 release-4.0 check-views-4.0 interfaces-4.0
views-4.0: $(call view_files,$(E40_FINAL)) $(E40_FINAL)/manifest.txt
release-4.0: views-4.0
	python3 scripts/view_checksums.py compare $(E40_FINAL) runs/release-4.0-views.sha256
check-views-4.0:
	@$(E40_ENV) $(call check_views,$(E40_FINAL))
interfaces-4.0: $(E40_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E40_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E40_DB),$(E40_FINAL),$(E40)/interfaces,$(E40_ENV))


# RELEASE 5.0
# Release 4.0 with its area recovered: the moment and pilot windows in one
# 256 x 128 macro, its RTL patch on the 4.0 sources. The bench, the models
# and the constraints are 4.0's.
E50 := $(ECO_BUILD)/5.0
E50_SOURCE := $(E50)/src
E50_PATCHES := eco/5.0/rtl.patch
E50_CONSTRAINTS := $(E40_CONSTRAINTS)
E50_SDC_FUNC := $(E40_SDC_FUNC)
E50_SDC_SHIFT := $(E40_SDC_SHIFT)
E50_LIB_FILES := $(E40_LIB_FILES)
E50_FAST_LIB_FILES := $(E40_FAST_LIB_FILES)
E50_LEF_FILES := $(E40_LEF_FILES)
E50_SRAM_MODELS := $(E50_SOURCE)/tb/models/fakeram7_256x256.sv $(E50_SOURCE)/tb/models/fakeram_256x128.sv
E50_ENV := $(E40_ENV)
$(eval $(call eco_source,$(E50),$(E40)/src.sum,$(addprefix $(E40_SOURCE)/,$(SOURCE_PATHS)),$(E50_PATCHES)))
# Synthesis at high effort, four builds from other seeds, of which the
# best by the estimate stands: 1.9% less cell area than one build.
$(eval $(call eco_synthesis,$(E50),$(E50_SDC_FUNC),$(E50_ENV) SYNTH_EFFORT=high SYNTH_TRIES=4))

$(E50)/src.sum: $(E40)/design.json

# Layout
# The whole flow runs again in the 5.0 folder. eco/5.0/floorplan_start.tcl
# sets the smaller outline from 5.0's synthesized cells, places the three
# macros and lays the pins anew in the edge order of the 1.0 floorplan,
# which 2.0 and 4.0 kept. E50_WINDOW puts the window macro north or south;
# E50_TRY runs a trial in a folder of its own.
E50_WINDOW ?= north
E50_TRY ?=
E50_FLOW := $(E50)/flow$(if $(E50_TRY),-$(E50_TRY))
E50_SETTINGS := eco/5.0/flow.tcl
E50_SCRIPTS := eco/1.1/spare_cells.tcl eco/5.0/floorplan_start.tcl eco/5.0/pin_order.py
E50_FLOW_ENV := $(E50_ENV) WINDOW_PLACE=$(E50_WINDOW)

$(E50_FLOW)/start/start.sum: $(E50)/synth/inputs.sum $(FLOW_DIR)/floorplan/inputs.sum FORCE
	$(call stamp,$(E50)/synth/inputs.sum $(FLOW_DIR)/floorplan/inputs.sum $(E50_SETTINGS) $(E50_SCRIPTS) $(FLOW_COMMON),$(E50_FLOW_ENV))

$(E50_FLOW)/start/$(DESIGN).def: $(E50_FLOW)/start/start.sum | $(E50)/synth/$(DESIGN).v $(FLOW_DIR)/floorplan/$(DESIGN).odb
	python3 eco/5.0/pin_order.py $(FLOW_DIR)/floorplan/$(DESIGN).def $(@D)/pins.order
	$(E50_FLOW_ENV) NETLIST=$(E50)/synth/$(DESIGN).v SDC=$(E50_SDC_FUNC) FLOW_SETTINGS=$(E50_SETTINGS) FLOW_DIR=$(E50_FLOW) \
	  PIN_ORDER=$(@D)/pins.order OUT_DEF=$@.new \
	  $(call layout,eco/5.0/floorplan_start.tcl,$(@D)/start.log) || { tail -20 $(@D)/start.log; exit 1; }
	@grep '^floorplan:' $(@D)/start.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E50_FLOW)/start/inputs.sum: $(E50)/synth/inputs.sum $(E50_FLOW)/start/$(DESIGN).def FORCE
	$(call stamp,$(E50)/synth/inputs.sum $(E50_FLOW)/start/$(DESIGN).def,)

$(eval $(call stages,$(E50_FLOW)/start/inputs.sum,$(E50)/synth/$(DESIGN).v,$(E50_FLOW),$(E50_SETTINGS),-5.0,$(E50_SCRIPTS),$(E50_SDC_FUNC),$(E50_FLOW_ENV)))

E50_FINAL := $(E50)/final
E50_DB := $(E50_FLOW)/eco/$(DESIGN).odb
$(eval $(call hand_off_views,5.0,$(E50_DB),$(E50_FLOW)/eco/$(DESIGN).def,$(E50_FINAL),$(E50)/views,$(E50_CONSTRAINTS),$(E50_ENV)))

.PHONY: views-5.0 release-5.0 check-views-5.0 interfaces-5.0
views-5.0: $(call view_files,$(E50_FINAL)) $(E50_FINAL)/manifest.txt
release-5.0: views-5.0
	python3 scripts/view_checksums.py compare $(E50_FINAL) runs/release-5.0-views.sha256
check-views-5.0:
	@$(E50_ENV) $(call check_views,$(E50_FINAL))
interfaces-5.0: $(E50_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E50_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E50_DB),$(E50_FINAL),$(E50)/interfaces,$(E50_ENV))

# Figures of a try at global route: the worst setup slack into and out of
# each macro kind and the sample ports, with the whole design's setup and
# hold.
.PHONY: try-figures-5.0
try-figures-5.0: $(E50_FLOW)/global_route/$(DESIGN).odb
	$(E50_FLOW_ENV) IN_DB=$< SDC=$(E50_SDC_FUNC) REPORTS=$(E50_FLOW)/reports FLOW_SETTINGS=$(E50_SETTINGS) FLOW_DIR=$(E50_FLOW) \
	  $(call layout,eco/5.0/try_figures.tcl,$(E50_FLOW)/try_figures.log) || { tail -5 $(E50_FLOW)/try_figures.log; exit 1; }
	@grep '^try_figures:' $(E50_FLOW)/try_figures.log


# RELEASE 6.0
# Release 5.0 for a tall slot: 5.0's sources with the solver start patch
# and its test patch, synthesized as 5.0 is, and laid out anew in an
# outline of 1:1.5 with 5.0's pins turned a quarter clockwise.
# eco/6.0/turn_pins.py turns the pin order of 5.0's final layout, and
# eco/6.0/floorplan_start.tcl sets the outline and places the macros as
# the stacked column or the facing pair (E60_PLACE). E60_TRY runs a trial
# in a folder of its own.
E60 := $(ECO_BUILD)/6.0
E60_SOURCE := $(E60)/src
E60_PATCHES := eco/6.0/rtl.patch eco/6.0/tests.patch
E60_CONSTRAINTS := $(E50_CONSTRAINTS)
E60_SDC_FUNC := $(E50_SDC_FUNC)
E60_SDC_SHIFT := $(E50_SDC_SHIFT)
E60_LIB_FILES := $(E50_LIB_FILES)
E60_FAST_LIB_FILES := $(E50_FAST_LIB_FILES)
E60_LEF_FILES := $(E50_LEF_FILES)
E60_SRAM_MODELS := $(E60_SOURCE)/tb/models/fakeram7_256x256.sv $(E60_SOURCE)/tb/models/fakeram_256x128.sv
E60_ENV := $(E50_ENV)
$(eval $(call eco_source,$(E60),$(E50)/src.sum,$(addprefix $(E50_SOURCE)/,$(SOURCE_PATHS)),$(E60_PATCHES)))
$(eval $(call eco_synthesis,$(E60),$(E60_SDC_FUNC),$(E60_ENV) SYNTH_EFFORT=high SYNTH_TRIES=4))

$(E60)/src.sum: $(E50)/design.json

E60_NETLIST := $(E60)/synth/$(DESIGN).v
E60_PLACE ?= pair
E60_TRY ?=
E60_FLOW := $(E60)/flow$(if $(E60_TRY),-$(E60_TRY))
E60_SETTINGS := eco/6.0/flow.tcl
E60_SCRIPTS := eco/1.1/spare_cells.tcl eco/6.0/floorplan_start.tcl eco/5.0/pin_order.py eco/6.0/turn_pins.py
E60_FLOW_ENV := $(E60_ENV) MACRO_PLACE=$(E60_PLACE)
E60_PIN_SOURCE := $(E50_FINAL)/$(DESIGN).def

$(E60_FLOW)/start/start.sum: $(E60)/synth/inputs.sum $(E60_PIN_SOURCE) FORCE
	$(call stamp,$(E60)/synth/inputs.sum $(E60_PIN_SOURCE) $(E60_SETTINGS) $(E60_SCRIPTS) $(FLOW_COMMON),$(E60_FLOW_ENV))

$(E60_FLOW)/start/$(DESIGN).def: $(E60_FLOW)/start/start.sum | $(E60_NETLIST)
	python3 eco/5.0/pin_order.py $(E60_PIN_SOURCE) $(@D)/pins-5.0.order
	python3 eco/6.0/turn_pins.py $(@D)/pins-5.0.order $(@D)/pins.order
	$(E60_FLOW_ENV) NETLIST=$(E60_NETLIST) SDC=$(E60_SDC_FUNC) FLOW_SETTINGS=$(E60_SETTINGS) FLOW_DIR=$(E60_FLOW) \
	  PIN_ORDER=$(@D)/pins.order OUT_DEF=$@.new \
	  $(call layout,eco/6.0/floorplan_start.tcl,$(@D)/start.log) || { tail -20 $(@D)/start.log; exit 1; }
	@grep '^floorplan:' $(@D)/start.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E60_FLOW)/start/inputs.sum: $(E60)/synth/inputs.sum $(E60_FLOW)/start/$(DESIGN).def FORCE
	$(call stamp,$(E60)/synth/inputs.sum $(E60_FLOW)/start/$(DESIGN).def,)

$(eval $(call stages,$(E60_FLOW)/start/inputs.sum,$(E60_NETLIST),$(E60_FLOW),$(E60_SETTINGS),-6.0,$(E60_SCRIPTS),$(E60_SDC_FUNC),$(E60_FLOW_ENV)))

E60_FINAL := $(E60)/final
E60_DB := $(E60_FLOW)/eco/$(DESIGN).odb
$(eval $(call hand_off_views,6.0,$(E60_DB),$(E60_FLOW)/eco/$(DESIGN).def,$(E60_FINAL),$(E60)/views,$(E60_CONSTRAINTS),$(E60_ENV)))

.PHONY: views-6.0 release-6.0 check-views-6.0 interfaces-6.0 try-figures-6.0
views-6.0: $(call view_files,$(E60_FINAL)) $(E60_FINAL)/manifest.txt
release-6.0: views-6.0
	python3 scripts/view_checksums.py compare $(E60_FINAL) runs/release-6.0-views.sha256
check-views-6.0:
	@$(E60_ENV) $(call check_views,$(E60_FINAL))
interfaces-6.0: $(E60_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(E60_FINAL)/$(DESIGN).$(view))
	@$(call interface_figures,$(E60_DB),$(E60_FINAL),$(E60)/interfaces,$(E60_ENV))

try-figures-6.0: $(E60_FLOW)/global_route/$(DESIGN).odb
	$(E60_FLOW_ENV) IN_DB=$< SDC=$(E60_SDC_FUNC) REPORTS=$(E60_FLOW)/reports FLOW_SETTINGS=$(E60_SETTINGS) FLOW_DIR=$(E60_FLOW) \
	  $(call layout,eco/6.0/try_figures.tcl,$(E60_FLOW)/try_figures.log) || { tail -5 $(E60_FLOW)/try_figures.log; exit 1; }
	@grep '^try_figures:' $(E60_FLOW)/try_figures.log

LAST_FINAL := $(E60_FINAL)
