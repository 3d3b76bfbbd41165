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

.PHONY: all synth floorplan scan_swap global_place scan_stitch place register_copy cts global_route detailed_route fill eco final check-place early picture routed-picture versions clean FORCE
all: final eco-views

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
# A release with a layout of its own runs the same stages in its own
# folder, with a settings file that the flow reads after its own.
# A release timed at a period of its own gives its functional constraints
# as SDC.
# A release with macros of its own gives the views' lists as ENV, which
# goes into the stamps and in front of each session.
# $(call stage,NAME,STAMP_BEFORE,RESULT_BEFORE,INPUT_VARIABLE,DIR,SETTINGS,TARGET_SUFFIX,SCRIPTS[,SDC][,ENV])
define stage
$(5)/$(1)/inputs.sum: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_COMMON) $(6) $(8) $(9),$(THREADS) $(LIB_FILES) $(FAST_LIB_FILES)$(if $(10), $(10)))

$(5)/$(1)/$(DESIGN).odb: $(5)/$(1)/inputs.sum | $(3)
	@mkdir -p $(5)/reports
	$(10) $(4)=$(3) SDC=$(or $(9),$(SDC_FUNC)) REPORTS=$(5)/reports $(if $(6),FLOW_SETTINGS=$(6) FLOW_DIR=$(5)) \
	OUT_DB=$$@ OUT_DEF=$(5)/$(1)/$(DESIGN).def \
	$$(call layout,flow/$(1).tcl,$(5)/$(1)/$(1).log) || { tail -20 $(5)/$(1)/$(1).log; exit 1; }

$(1)$(7): $(5)/$(1)/$(DESIGN).odb
endef

# $(call stages,STAMP_BEFORE,NETLIST,DIR,SETTINGS,TARGET_SUFFIX,SCRIPTS[,SDC][,ENV])
define stages
$(call stage,floorplan,$(1),$(2),NETLIST,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,scan_swap,$(3)/floorplan/inputs.sum,$(3)/floorplan/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,global_place,$(3)/scan_swap/inputs.sum,$(3)/scan_swap/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,scan_stitch,$(3)/global_place/inputs.sum,$(3)/global_place/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,place,$(3)/scan_stitch/inputs.sum,$(3)/scan_stitch/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,register_copy,$(3)/place/inputs.sum,$(3)/place/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,cts,$(3)/register_copy/inputs.sum,$(3)/register_copy/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,global_route,$(3)/cts/inputs.sum,$(3)/cts/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,detailed_route,$(3)/global_route/inputs.sum,$(3)/global_route/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,fill,$(3)/detailed_route/inputs.sum,$(3)/detailed_route/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
$(call stage,eco,$(3)/fill/inputs.sum,$(3)/fill/$(DESIGN).odb,IN_DB,$(3),$(4),$(5),$(6),$(7),$(8))
endef

$(eval $(call stages,$(SYNTH_DIR)/inputs.sum,$(SYNTH_DIR)/$(DESIGN).v,$(FLOW_DIR),,,))


# HAND-OFF VIEWS
# The views go into a final folder, their logs and the timing model's
# constraints into a views folder beside it. The timing views come from
# constraints without the driving cell, which would count the slow
# library's buffer into every arc of the fast view. The hand-off
# constraints keep it, as sign-off reads them. Each release has its own
# routed database and folders, and one set of these rules.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_LIST := $(DESIGN).gds:GDS:all $(DESIGN).def:DEF:all $(DESIGN).lef:LEF:all $(DESIGN).v:netlist:all \
  $(DESIGN).slow.spef:SPEF:SS $(DESIGN).fast.spef:SPEF:FF $(DESIGN).slow.lib:Liberty:SS $(DESIGN).fast.lib:Liberty:FF \
  $(DESIGN).func.sdc:SDC:func $(DESIGN).shift.sdc:SDC:shift
view_files = $(foreach entry,$(VIEW_LIST),$(1)/$(firstword $(subst :, ,$(entry))))

# One session a corner, and one a mode for the constraints. A session that
# fails leaves none of its views behind.
# $(call view_session,ROUTED_DB,FINAL_DIR,VIEW_WORK,CORNER_OR_MODE,SETTINGS,OUTPUTS)
define view_session
@mkdir -p $(2) $(3)
IN_DB=$(1) OUT_DIR=$(2) $(5) \
$(call layout,flow/views.tcl,$(3)/$(4).log) || { tail -20 $(3)/$(4).log; rm -f $(6); exit 1; }
endef

# A release timed at a period of its own has its modes' constraints in a
# folder of its own; they source the common interface constraints.
# $(call hand_off_views,RELEASE,ROUTED_DB,ROUTED_DEF,FINAL_DIR,VIEW_WORK[,CONSTRAINTS_DIR][,ENV])
define hand_off_views
$(5)/model_interface.sdc: constraints/$(DESIGN)_interface.sdc
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(5)/model_func.sdc: $(or $(6),constraints)/$(DESIGN)_func.sdc $(5)/model_interface.sdc
	sed 's|constraints/$(DESIGN)_interface.sdc|$(5)/model_interface.sdc|' $$< > $$@
	grep -q 'source $(5)/model_interface.sdc' $$@

$(4)/$(DESIGN).def: $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@

$(4)/$(DESIGN).gds: $(4)/$(DESIGN).def scripts/stream_gds.py
	@mkdir -p $(5)
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY=fakeram \
	  $(PYTHON) scripts/stream_gds.py $$< $$@ $(DESIGN) > $(5)/gds.log 2>&1 || { tail $(5)/gds.log; exit 1; }

$(addprefix $(4)/$(DESIGN).,slow.lib slow.spef v lef) &: $(2) $(5)/model_func.sdc flow/views.tcl flow/config.tcl
	$$(call view_session,$(2),$(4),$(5),slow,$(7) SDC=$(5)/model_func.sdc CORNER=slow,$(addprefix $(4)/$(DESIGN).,slow.lib slow.spef v lef))

$(addprefix $(4)/$(DESIGN).,fast.lib fast.spef) &: $(2) $(5)/model_func.sdc flow/views.tcl flow/config.tcl
	$$(call view_session,$(2),$(4),$(5),fast,$(7) SDC=$(5)/model_func.sdc CORNER=fast,$(addprefix $(4)/$(DESIGN).,fast.lib fast.spef))

$(4)/$(DESIGN).%.sdc: $(or $(6),constraints)/$(DESIGN)_%.sdc $(SDC_FILES) $(4)/$(DESIGN).slow.spef \
  $(4)/$(DESIGN).fast.spef flow/views.tcl flow/config.tcl
	$$(call view_session,$(2),$(4),$(5),$$*,$(7) SDC=$$< MODE=$$*,$$@)

# The manifest is written at every run, so its commit is the tree's.
$(4)/manifest.txt: $(call view_files,$(4)) FORCE
	@commit=$$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- || echo +dirty); \
	{ echo "# $(DESIGN) release $(1) hand-off views at commit $$$$commit"; \
	  printf '%-24s %-8s %-6s %10s\n' file view scope bytes; \
	  for entry in $(VIEW_LIST); do \
	    file=$$$${entry%%:*}; scope=$$$${entry##*:}; view=$$$${entry#*:}; view=$$$${view%:*}; \
	    printf '%-24s %-8s %-6s %10d\n' $$$$file $$$$view $$$$scope $$$$(stat -c %s $(4)/$$$$file); \
	  done; } > $$@.new && mv $$@.new $$@
	@cat $$@
endef

# Release 1.0, the frozen design
FINAL_DIR := $(FLOW_DIR)/final
VIEW_WORK := $(FLOW_DIR)/views
ROUTED_DB := $(FLOW_DIR)/eco/$(DESIGN).odb
VIEWS := $(call view_files,$(FINAL_DIR))
MANIFEST := $(FINAL_DIR)/manifest.txt
$(eval $(call hand_off_views,1.0,$(ROUTED_DB),$(FLOW_DIR)/eco/$(DESIGN).def,$(FINAL_DIR),$(VIEW_WORK)))

.PHONY: views check-views interfaces
views: $(VIEWS) $(MANIFEST)
final: views

# VIEW CHECKS
# The views are checked as they stand and not built first, so that a
# missing one fails.
# $(call check_views,FINAL_DIR)
check_views = FINAL_DIR=$(1) DESIGN=$(DESIGN) VIEWS="$(call view_files,$(1))" MANIFEST=$(1)/manifest.txt \
  python3 scripts/check_views.py

check-views:
	@$(call check_views,$(FINAL_DIR))

# INTERFACE FIGURES
# Port slack, clock insertion and the window macros' figures from the
# routed database with the views' parasitics and constraints, one corner
# and mode a session. SAMPLE_IN_DELAY (ps) times the sample inputs in
# func mode at another budget, from a copy of the func constraints with
# that one figure changed, into a folder named after it.
# $(call interface_figures,ROUTED_DB,FINAL_DIR,INTERFACE_DIR[,ENV])
define interface_figures
mkdir -p $(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))
for mode in func shift; do \
  sdc=$(2)/$(DESIGN).$$mode.sdc; \
  if [ -n "$(SAMPLE_IN_DELAY)" ] && [ $$mode = func ]; then \
    sed 's/^set sample_in_delay .*/set sample_in_delay $(SAMPLE_IN_DELAY)/' $$sdc > $(3)-$(SAMPLE_IN_DELAY)/func.sdc; \
    test "$$(grep -c '^set sample_in_delay' $$sdc)" = 1 && grep -qx 'set sample_in_delay $(SAMPLE_IN_DELAY)' $(3)-$(SAMPLE_IN_DELAY)/func.sdc \
      || { echo "interfaces: $$sdc sets no single sample input delay"; exit 1; }; \
    sdc=$(3)-$(SAMPLE_IN_DELAY)/func.sdc; \
  fi; \
  for corner in slow fast; do \
    $(4) IN_DB=$(1) SDC=$$sdc SPEF=$(2)/$(DESIGN).$$corner.spef \
    MODE=$$mode CORNER=$$corner PART=$(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))/$$mode.$$corner.txt \
    $(call layout,scripts/report_interfaces.tcl,$(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))/$$mode.$$corner.log) \
      || { tail -20 $(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))/$$mode.$$corner.log; exit 1; }; \
  done; \
done
PARTS=$(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY)) TABLE=$(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))/interfaces.txt \
  IN_DB=$(1) VIEWS_DIR=$(2) SAMPLE_IN_DELAY=$(SAMPLE_IN_DELAY) tclsh scripts/report_interfaces.tcl
cat $(3)$(if $(SAMPLE_IN_DELAY),-$(SAMPLE_IN_DELAY))/interfaces.txt
endef

INTERFACE_DIR := $(FLOW_DIR)/interfaces
interfaces: $(ROUTED_DB) $(foreach view,slow.spef fast.spef func.sdc shift.sdc,$(FINAL_DIR)/$(DESIGN).$(view))
	@$(call interface_figures,$(ROUTED_DB),$(FINAL_DIR),$(INTERFACE_DIR))

# LATER RELEASES
include eco.mk
include eco/4.0/tests.mk
include eco/5.0/tests.mk
include eco/6.0/checks.mk

.PHONY: eco-views
# The 1.2 layout is wired from its spare patch, not from its synthesized
# netlist, so that netlist, which the equiv check reads, is built here.
eco-views: views-1.1 views-1.2 $(E12)/synth/$(DESIGN).v views-2.0 views-3.0 views-4.0 views-5.0 views-6.0

# CHECKS
# Each mode's constraints name only what exists and leave no endpoint
# untimed; the floorplan and the placed design keep to their targets.
CHECK = openroad -no_splash -exit
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN).def

check-place: $(FLOW_DIR)/place/$(DESIGN).odb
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
unit-picture: $(LAST_FINAL)/$(DESIGN).def flow/unit_picture.py
	LEF_FILES="$(E50_LEF_FILES)" $(PYTHON) flow/unit_picture.py $< $(UNIT_PICTURE) > $(FLOW_DIR)/unit_picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/unit_picture.log; exit 1; }
	convert $(UNIT_PICTURE) -colors 16 $(UNIT_PICTURE)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ECO_BUILD)


# SIGN-OFF
# Each release's whole sign-off run, then the project's own checks on its
# final layout and netlist, the check of its hand-off views and its
# interface figures. Each part reports; a target fails if any does.
include checks.mk

# A release is judged at the release bars; --record renews runs/signoff.csv.
SIGNOFF_ARGS ?= --release
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/$(DESIGN).def

# $(call release_signoff,CONFIG,NAME,FINAL_DIR,SYNTH_DIR,SOURCE_DIR,CHECKS_DIR,RELEASE,CHECK_SETTINGS[,FLOORPLAN_DEF])
define release_signoff
@status=0; \
signoff run $(1) $(SIGNOFF_ARGS) -j $(THREADS) --out $(BUILD)/signoff/$(2) || status=1; \
$(MAKE) --no-print-directory -f checks.mk own-checks SOURCE_DIR=$(5) CHECKS_DIR=$(6) SYNTH_DIR=$(4) \
  LAYOUT_DEF=$(3)/$(DESIGN).def FLOORPLAN_DEF=$(or $(9),$(FLOORPLAN_DEF)) SCAN_NETLIST=$(3)/$(DESIGN).v \
  GATE_NETLIST=$(3)/$(DESIGN).v SPEF=$(3)/$(DESIGN).slow.spef $(8) || status=1; \
$(MAKE) --no-print-directory check-views$(7) || status=1; \
$(MAKE) --no-print-directory interfaces$(7) || status=1; \
exit $$status
endef

# make signoff ends with the rebuild check of every release: its views
# against the checksums of its release run.
RELEASES := 1.0 1.1 1.2 2.0 3.0 4.0 5.0 6.0
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0 signoff-3.0 signoff-4.0 signoff-5.0 signoff-6.0 release-checks
signoff: $(addprefix signoff-,$(RELEASES))
	@$(MAKE) --no-print-directory release-checks

release-checks:
	@status=0; for release in $(RELEASES); do \
	  $(MAKE) --no-print-directory release-$$release || status=1; \
	done; exit $$status

signoff-1.0: views
	$(call release_signoff,signoff/$(DESIGN).toml,$(DESIGN),$(FINAL_DIR),$(SYNTH_DIR),.,$(BUILD)/checks,)

signoff-1.1: views-1.1
	$(call release_signoff,eco/1.1/$(DESIGN).toml,$(DESIGN)-1.1,$(E11_FINAL),$(E11)/synth,$(E11_SOURCE),$(E11)/checks,-1.1)

# The cfg reset run of 1.2 is part of its case clip_reads.
signoff-1.2: views-1.2 $(E12)/synth/$(DESIGN).v
	$(call release_signoff,eco/1.2/$(DESIGN).toml,$(DESIGN)-1.2,$(E12_FINAL),$(E12)/synth,$(E12_SOURCE),$(E12)/checks,-1.2,LATENCY_CASES="workload gaps reset_core clip_reads")

# Release 2.0 has its own floorplan, and its own check of the macro clock
# gates beside the others.
signoff-2.0: views-2.0 $(E20)/synth/$(DESIGN).v
	$(call release_signoff,eco/2.0/$(DESIGN).toml,$(DESIGN)-2.0,$(E20_FINAL),$(E20)/synth,$(E20_SOURCE),$(E20)/checks,-2.0,LATENCY_CASES="workload gaps reset_core clip_reads" OWN_CHECKS="scan known layout latency gates macro-clocks",$(E20_FLOW)/floorplan/$(DESIGN).def)

# Release 3.0 is timed at 800 ps by its own constraints, and its benches
# run at that period.
signoff-3.0: views-3.0 $(E30)/synth/$(DESIGN).v
	$(call release_signoff,eco/3.0/$(DESIGN)-3.0.toml,$(DESIGN)-3.0,$(E30_FINAL),$(E30)/synth,$(E30_SOURCE),$(E30)/checks,-3.0,LATENCY_CASES="workload gaps reset_core clip_reads" LATENCY_CASE_PLUSARGS=clip_reads:+cfg_phase_ps=1847 LATENCY_PLUSARGS=+period_ns=0.8 SDC_FUNC=$(E30_SDC_FUNC) OWN_CHECKS="scan known layout latency gates macro-clocks",$(E30_FLOW)/floorplan/$(DESIGN).def)

# Release 4.0 has two delay macros in place of four banks, so its macro
# clock check, its copied selects and its libraries are its own.
E40_CHECKS := LATENCY_CASES="workload gaps reset_core clip_reads" SDC_FUNC=$(E40_SDC_FUNC) \
  OWN_CHECKS="scan known layout latency gates macro-clocks" MACRO_CLOCK_TB=eco/4.0/tests/macro_clock_tb.sv \
  LIB_FILES="$(E40_LIB_FILES)" LEF_FILES="$(E40_LEF_FILES)" SRAM_MODELS="$(E40_SRAM_MODELS)" \
  COPY_REGISTERS='$(E40_COPY_REGISTERS)' COPY_REGISTER_BITS=$(E40_COPY_REGISTER_BITS)

signoff-4.0: views-4.0 $(E40)/synth/$(DESIGN).v
	$(call release_signoff,eco/4.0/$(DESIGN)-4.0.toml,$(DESIGN)-4.0,$(E40_FINAL),$(E40)/synth,$(E40_SOURCE),$(E40)/checks,-4.0,$(E40_CHECKS),$(E40_FLOW)/floorplan/$(DESIGN).def)

# Release 5.0 has one window macro in place of two, so its macro clock
# check and its floorplan are its own; the rest is 4.0's.
E50_CHECKS := LATENCY_CASES="workload gaps reset_core clip_reads" SDC_FUNC=$(E50_SDC_FUNC) \
  OWN_CHECKS="scan known layout latency gates macro-clocks" MACRO_CLOCK_TB=eco/5.0/tests/macro_clock_tb.sv \
  LIB_FILES="$(E50_LIB_FILES)" LEF_FILES="$(E50_LEF_FILES)" SRAM_MODELS="$(E50_SRAM_MODELS)" \
  COPY_REGISTERS='$(E40_COPY_REGISTERS)' COPY_REGISTER_BITS=$(E40_COPY_REGISTER_BITS)

signoff-5.0: views-5.0 $(E50)/synth/$(DESIGN).v
	$(call release_signoff,eco/5.0/$(DESIGN)-5.0.toml,$(DESIGN)-5.0,$(E50_FINAL),$(E50)/synth,$(E50_SOURCE),$(E50)/checks,-5.0,$(E50_CHECKS),$(E50_FLOW)/floorplan/$(DESIGN).def)

# Release 6.0 is 5.0 in a tall slot, so its layout check takes the slot's
# aspect ratio and pin edges; the rest is 5.0's.
E60_CHECKS := $(E50_CHECKS) SRAM_MODELS="$(E60_SRAM_MODELS)" SLOT_SETTINGS=eco/6.0/slot.tcl

signoff-6.0: views-6.0 $(E60_NETLIST)
	$(call release_signoff,eco/6.0/$(DESIGN)-6.0.toml,$(DESIGN)-6.0,$(E60_FINAL),$(E60)/synth,$(E60_SOURCE),$(E60)/checks,-6.0,$(E60_CHECKS),$(E60_FLOW)/floorplan/$(DESIGN).def)

# POWER BREAKDOWN
# The power check alone on a release, then its power split by part, unit,
# Vt class, register and macro. A note keeps its Plan section when it is
# written again. Release 2.0's note reads its release run.
.PHONY: power-breakdown-1.2 power-breakdown-2.0 power-breakdown-3.0 power-breakdown-4.0
POWER_RUN_NOTE ?= It is the release run of make signoff-2.0.
POWER_RUN_NOTE_3.0 ?= It is the release run of make signoff-3.0.
POWER_RUN_NOTE_4.0 ?= It is the release run of make signoff-4.0.
power-breakdown-1.2: views-1.2 $(E12)/synth/$(DESIGN).v
	signoff run eco/1.2/$(DESIGN).toml --only power --out $(BUILD)/signoff/power-1.2
	python3 scripts/power_breakdown.py $(BUILD)/signoff/power-1.2 $(E12_FINAL)/$(DESIGN).v \
	  --config eco/1.2/$(DESIGN).toml --work $(BUILD)/power/power-1.2 --release 1.2 \
	  --source "It is a run of the power check alone at commit $$(git rev-parse --short HEAD)." \
	  --out runs/power.rst

power-breakdown-2.0: views-2.0
	test -f $(BUILD)/signoff/$(DESIGN)-2.0/report.json || { echo "power-breakdown: run make signoff-2.0 first"; exit 1; }
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(DESIGN)-2.0 $(E20_FINAL)/$(DESIGN).v \
	  --config eco/2.0/$(DESIGN).toml --work $(BUILD)/power/power-2.0 --release 2.0 \
	  --source "$(POWER_RUN_NOTE)" \
	  --out runs/power-2.0.rst

power-breakdown-3.0: views-3.0
	test -f $(BUILD)/signoff/$(DESIGN)-3.0/report.json || { echo "power-breakdown: run make signoff-3.0 first"; exit 1; }
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(DESIGN)-3.0 $(E30_FINAL)/$(DESIGN).v \
	  --config eco/3.0/$(DESIGN)-3.0.toml --work $(BUILD)/power/power-3.0 --release 3.0 \
	  --source "$(POWER_RUN_NOTE_3.0)" \
	  --out runs/power-3.0.rst

power-breakdown-4.0: views-4.0
	test -f $(BUILD)/signoff/$(DESIGN)-4.0/report.json || { echo "power-breakdown: run make signoff-4.0 first"; exit 1; }
	$(E40_ENV) python3 scripts/power_breakdown.py $(BUILD)/signoff/$(DESIGN)-4.0 $(E40_FINAL)/$(DESIGN).v \
	  --config eco/4.0/$(DESIGN)-4.0.toml --work $(BUILD)/power/power-4.0 --release 4.0 \
	  --source "$(POWER_RUN_NOTE_4.0)" \
	  --out runs/power-4.0.rst

# 4.0 AGAINST 2.0
# Power and drop of both releases side by side from their sign-off runs,
# with the own check beside them, and the slack at the pins that 4.0 moved:
# the scan pins over the delay macros in shift mode, and the window
# macros' pins in func mode; and where the routes of those scan pins run. Run after make signoff-2.0, signoff-4.0 and
# power-check-2.0 and -4.0 of the same build.
SCAN_OVER_MACROS := scan_(in|out)\[(7|8|11|12|13)\]
.PHONY: power-compare-4.0 pin-slack-4.0
power-compare-4.0:
	python3 scripts/power_compare.py \
	  2.0=$(BUILD)/signoff/$(DESIGN)-2.0,$(E20_FINAL)/$(DESIGN).v,eco/2.0/$(DESIGN).toml,$(BUILD)/power_check/2.0/power_check.log \
	  4.0=$(BUILD)/signoff/$(DESIGN)-4.0,$(E40_FINAL)/$(DESIGN).v,eco/4.0/$(DESIGN)-4.0.toml,$(BUILD)/power_check/4.0/power_check.log \
	  --work $(BUILD)/power/compare-4.0 --threads $(THREADS) $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef $(E40_MACRO).lef) \
	  --out $(BUILD)/power/compare-4.0.rst

pin-slack-4.0:
	python3 scripts/pin_slack.py $(BUILD)/signoff/$(DESIGN)-4.0 --mode shift --each --group 'scan=$(SCAN_OVER_MACROS)'
	python3 scripts/pin_slack.py $(BUILD)/signoff/$(DESIGN)-4.0 --group 'moments_window=u_moments\.u_window\.u_macro/.*' \
	  --group 'pilot_window=u_pilot_sums\.u_window\.u_macro/.*'
	python3 scripts/port_routes.py $(E40_FINAL)/$(DESIGN).def '$(SCAN_OVER_MACROS)' \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef $(E40_MACRO).lef)

# 5.0 AGAINST 4.0
# Power and drop of both releases side by side from their sign-off runs,
# and the cell area of each by kind and unit against its synthesized
# netlist and its sign-off figure. Run after make signoff-4.0,
# signoff-5.0, power-check-4.0 and power-check-5.0 of the same build.
AREA_LEF_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: power-breakdown-5.0 power-compare-5.0 area-breakdown-4.0 area-breakdown-5.0
POWER_RUN_NOTE_5.0 ?= It is the release run of make signoff-5.0.
power-breakdown-5.0: views-5.0
	test -f $(BUILD)/signoff/$(DESIGN)-5.0/report.json || { echo "power-breakdown: run make signoff-5.0 first"; exit 1; }
	$(E50_ENV) python3 scripts/power_breakdown.py $(BUILD)/signoff/$(DESIGN)-5.0 $(E50_FINAL)/$(DESIGN).v \
	  --config eco/5.0/$(DESIGN)-5.0.toml --work $(BUILD)/power/power-5.0 --release 5.0 \
	  --source "$(POWER_RUN_NOTE_5.0)" \
	  --out runs/power-5.0.rst

power-compare-5.0:
	python3 scripts/power_compare.py \
	  4.0=$(BUILD)/signoff/$(DESIGN)-4.0,$(E40_FINAL)/$(DESIGN).v,eco/4.0/$(DESIGN)-4.0.toml,$(BUILD)/power_check/4.0/power_check.log \
	  5.0=$(BUILD)/signoff/$(DESIGN)-5.0,$(E50_FINAL)/$(DESIGN).v,eco/5.0/$(DESIGN)-5.0.toml,$(BUILD)/power_check/5.0/power_check.log \
	  --work $(BUILD)/power/compare-5.0 --threads $(THREADS) $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef $(E40_MACRO).lef) \
	  --out $(BUILD)/power/compare-5.0.rst

# 6.0 AGAINST 5.0
# The same tables for the tall slot, after make signoff-5.0, signoff-6.0,
# power-check-5.0 and power-check-6.0 of the same build. 6.0's synthesized
# netlist is 5.0's.
.PHONY: power-compare-6.0 area-breakdown-6.0
power-compare-6.0:
	python3 scripts/power_compare.py \
	  5.0=$(BUILD)/signoff/$(DESIGN)-5.0,$(E50_FINAL)/$(DESIGN).v,eco/5.0/$(DESIGN)-5.0.toml,$(BUILD)/power_check/5.0/power_check.log \
	  6.0=$(BUILD)/signoff/$(DESIGN)-6.0,$(E60_FINAL)/$(DESIGN).v,eco/6.0/$(DESIGN)-6.0.toml,$(BUILD)/power_check/6.0/power_check.log \
	  --work $(BUILD)/power/compare-6.0 --threads $(THREADS) $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef $(E40_MACRO).lef) \
	  --out $(BUILD)/power/compare-6.0.rst

area-breakdown-6.0:
	@mkdir -p $(BUILD)/area-6.0
	python3 scripts/area_breakdown.py --synth $(E60_NETLIST) --final $(E60_FINAL)/$(DESIGN).def \
	  --lef $(AREA_LEF_FILES) $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef $(E40_MACRO).lef) \
	  --report $(BUILD)/signoff/$(DESIGN)-6.0/report.json --out $(BUILD)/area-6.0/breakdown.txt --cells $(BUILD)/area-6.0/cells.tsv

area-breakdown-4.0 area-breakdown-5.0: area-breakdown-%:
	@mkdir -p $(BUILD)/area-$*
	python3 scripts/area_breakdown.py --synth $(ECO_BUILD)/$*/synth/$(DESIGN).v --final $(ECO_BUILD)/$*/final/$(DESIGN).def \
	  --lef $(AREA_LEF_FILES) $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef $(E40_MACRO).lef) \
	  --report $(BUILD)/signoff/$(DESIGN)-$*/report.json --out $(BUILD)/area-$*/breakdown.txt --cells $(BUILD)/area-$*/cells.tsv

# POWER AND DROP CHECK
# Stands in for the sign-off power and drop checks where they cannot run:
# the routed DEF with its slow SPEF (one set of RC rules serves both
# corners) at the typical corner, on the workload activity of the
# release's sign-off run, with the macros' fixed power of the limits, and
# the static drop of each rail fed over its top straps.
# make power-check-RELEASE
POWER_CHECK_DIR = $(BUILD)/power_check/$*
POWER_LIMIT_4.0 := 42.3
POWER_LIMIT_5.0 := 41.0
POWER_LIMIT_6.0 := 41.0
.PHONY: power-check-2.0 power-check-4.0 power-check-5.0 power-check-6.0
power-check-2.0 power-check-4.0 power-check-5.0 power-check-6.0: power-check-%:
	@mkdir -p $(POWER_CHECK_DIR)
	@test -f $(BUILD)/signoff/$(DESIGN)-$*/activity/activity.tcl || { echo "power-check: no workload activity; run make signoff-$* first"; exit 1; }
	DEF=$(ECO_BUILD)/$*/final/$(DESIGN).def SPEF=$(ECO_BUILD)/$*/final/$(DESIGN).slow.spef \
	  SDC=$(if $(filter 4.0 5.0 6.0,$*),$(E40_SDC_FUNC),$(SDC_FUNC)) ACTIVITY=$(BUILD)/signoff/$(DESIGN)-$*/activity/activity.tcl \
	  TT_LIB_FILES="$(TT_LIB_FILES)" LEF_FILES="$(E40_LEF_FILES)" MACRO_MW="$(MACRO_MW)" DROP_LIMIT_PCT=3.0 WORK=$(POWER_CHECK_DIR) \
	  $(if $(POWER_LIMIT_$*),POWER_LIMIT_MW=$(POWER_LIMIT_$*)) \
	  $(CHECK) scripts/power_check.tcl > $(POWER_CHECK_DIR)/power_check.log 2>&1; status=$$?; \
	  grep '^power_check:' $(POWER_CHECK_DIR)/power_check.log; \
	  grep -q '^power_check: \(PASS\|FAIL\)$$' $(POWER_CHECK_DIR)/power_check.log || { tail -5 $(POWER_CHECK_DIR)/power_check.log; exit 1; }; \
	  exit $$status

# POWER ESTIMATE
# A database before routing, with wires estimated from placement, on the
# activity file of a sign-off power run of that database (ACTIVITY); the
# run stops at extraction, after the activity is written. The macros'
# fixed power of the limits is added.
TT_LIB_FILES = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x256.lib
MACRO_MW = fakeram_256x128 2.5 fakeram7_64x256 1.2 fakeram7_256x256 5.0
ESTIMATE_DEF ?= $(E20_FLOW)/cts/$(DESIGN).def
ESTIMATE_SDC ?= $(SDC_FUNC)
ACTIVITY ?=

.PHONY: power-estimate
power-estimate:
	@test -f "$(ESTIMATE_DEF)" && test -f "$(ACTIVITY)" || { echo "power-estimate: needs ESTIMATE_DEF and ACTIVITY files"; exit 1; }
	DEF=$(ESTIMATE_DEF) ACTIVITY=$(ACTIVITY) TT_LIB_FILES="$(TT_LIB_FILES)" LEF_FILES="$(E40_LEF_FILES)" \
	  SDC=$(ESTIMATE_SDC) MACRO_MW="$(MACRO_MW)" $(CHECK) scripts/power_estimate.tcl > $(BUILD)/power_estimate.log 2>&1 \
	  || { tail -5 $(BUILD)/power_estimate.log; exit 1; }
	@grep '^power_estimate:' $(BUILD)/power_estimate.log
