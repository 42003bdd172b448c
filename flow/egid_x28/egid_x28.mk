# Release 1.2: the 1.122 GHz grade of both levels, egid_tile_x28 and
# egid_x28. Each runs the 1.x stage scripts with its own level settings in
# flow/LEVEL/, its own clock, and the LVT, SLVT and RVT libraries, so that
# the 1.x builds, which read only LVT, do not change.

# libraries of all three threshold voltages, LVT first
X28_VTS := LVT SLVT RVT
X28_LIB_FILES := $(foreach vt,$(X28_VTS),\
  $(patsubst %,$(BUILD)/lib/%.lib,$(subst _LVT_,_$(vt)_,$(LIB_ARCHIVES))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
X28_FAST_LIB_FILES := $(subst _SS_,_FF_,$(X28_LIB_FILES))
X28_LEF_FILES := $(firstword $(LEF_FILES)) \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
X28_GDS_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Netlist simulations read the kit's cell models under all three names.
$(BUILD)/cells/asap7_all.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	{ cat $^; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^; } > $@

# grade tile
egid_tile_x28_TOP := egid_tile
egid_tile_x28_RTL := $(egid_tile_RTL)
egid_tile_x28_SDC := constraints/egid_tile_x28_func.sdc constraints/egid_tile_common.sdc
egid_tile_x28_SHIFT_SDC := constraints/egid_tile_x28_shift.sdc
egid_tile_x28_CELLS := $(BUILD)/cells/asap7_all.v
egid_tile_x28_EARLY := $(BUILD)/signoff_early_tile_x28
egid_tile_x28_SIGNOFF := $(BUILD)/signoff/egid_tile_x28

X28_TILE := $(BUILD)/egid_tile_x28
$(X28_TILE)/%: private LIB_FILES = $(X28_LIB_FILES)
$(X28_TILE)/%: private FAST_LIB_FILES = $(X28_FAST_LIB_FILES)
$(X28_TILE)/%: private LEF_FILES = $(X28_LEF_FILES)
$(X28_TILE)/%: private GDS_FILES = $(X28_GDS_FILES)
X28_TILE_TARGETS := $(addprefix egid_tile_x28-,check final-check equiv early shift signoff)
$(X28_TILE_TARGETS): private LIB_FILES = $(X28_LIB_FILES)
$(X28_TILE_TARGETS): private LEF_FILES = $(X28_LEF_FILES)

$(eval $(call level_rules,egid_tile_x28))

# The grade's settings source the 1.x tile's, and every stage reads the
# three libraries.
X28_STAGES := synth floorplan scan place cts route eco final
$(X28_STAGES:%=$(X28_TILE)/%.digest): $(X28_LIB_FILES) $(X28_FAST_LIB_FILES) $(X28_LEF_FILES) \
  flow/egid_tile/config.tcl flow/egid_tile/grid.tcl

# grade tile views
# The grade's top reads the grade's tile by its abstract and timing views,
# cut from its routed database, one corner in each session, as for 1.x.
X28_TILE_VIEWS_SOURCE ?= final
X28_TILE_VIEWS := $(X28_TILE)/views
X28_TILE_LEF := $(X28_TILE_VIEWS)/egid_tile.lef
X28_TILE_CHAINS := $(X28_TILE_VIEWS)/egid_tile_chains.txt
X28_TILE_VIEWS_SDC := constraints/egid_tile_x28_views.sdc
x28_view_libs = $(subst _SS_,_$(1)_,$(X28_LIB_FILES))

$(X28_TILE_VIEWS)/views.digest: $(X28_TILE)/$(X28_TILE_VIEWS_SOURCE).odb flow/views.tcl \
    flow/common.tcl flow/egid_tile_x28/config.tcl flow/egid_tile/config.tcl $(X28_TILE_VIEWS_SDC) \
    $(PNR_VIEWS_HOOK) FORCE
	$(digest)

define x28_tile_view
$(X28_TILE_VIEWS)/egid_tile_$(1).lib $(2) &: $(X28_TILE_VIEWS)/views.digest $(call x28_view_libs,$(1))
	@echo "== egid_tile_x28 views at $(1)"
	env LEVEL=egid_tile_x28 LEVEL_BUILD=$(X28_TILE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEF_FILES="$(X28_LEF_FILES)" LIB_FILES="$(call x28_view_libs,$(1))" DONT_USE="$(DONT_USE)" \
	  CORNER=$(1) VIEWS_SOURCE=$(X28_TILE_VIEWS_SOURCE) VIEWS_SDC=$(X28_TILE_VIEWS_SDC) \
	  VIEWS_HOOK=$(PNR_VIEWS_HOOK) $(PNR) flow/views.tcl 2>&1 | tee $(X28_TILE_VIEWS)/views_$(1).log
endef

$(eval $(call x28_tile_view,SS,$(X28_TILE_LEF) $(X28_TILE_CHAINS)))
$(eval $(call x28_tile_view,TT))
$(eval $(call x28_tile_view,FF))

X28_TILE_VIEW_FILES := $(X28_TILE_LEF) $(X28_TILE_CHAINS) $(X28_TILE_VIEWS)/egid_tile_SS.lib \
  $(X28_TILE_VIEWS)/egid_tile_TT.lib $(X28_TILE_VIEWS)/egid_tile_FF.lib

.PHONY: egid_tile_x28-views
egid_tile_x28-views: $(X28_TILE_VIEW_FILES)

# grade top
# The top of the grade is release 1.1's function, synthesized whole from
# the patched copy of the RTL that make writes from eco/, with the grade's
# tile as a black box read by its views.
egid_x28_TOP := egid
egid_x28_RTL = $(egid_floor_RTL)
egid_x28_SDC := constraints/egid_x28_func.sdc constraints/egid_common.sdc
egid_x28_SHIFT_SDC := constraints/egid_x28_shift.sdc
egid_x28_CELLS := $(BUILD)/cells/asap7_all.v
egid_x28_EARLY := $(BUILD)/signoff_early_top_x28
egid_x28_SIGNOFF := $(BUILD)/signoff/egid_x28
egid_x28_BLACKBOXES := egid_tile
egid_x28_TIED_INPUTS := u_tile_*/scan_in
egid_x28_LEF_FILES := $(X28_LEF_FILES) $(X28_TILE_LEF) $(MACRO_LEFS)
egid_x28_LIB_FILES := $(X28_LIB_FILES) $(X28_TILE_VIEWS)/egid_tile_SS.lib $(MACRO_LIBS)
egid_x28_FAST_LIB_FILES := $(X28_FAST_LIB_FILES) $(X28_TILE_VIEWS)/egid_tile_FF.lib $(MACRO_LIBS)

# The patched sources exist once make has written them.
$(egid_floor_RTL): $(FLOOR_SOURCE)/done ;

X28_TOP := $(BUILD)/egid_x28
$(X28_TOP)/%: private LEF_FILES = $(egid_x28_LEF_FILES)
$(X28_TOP)/%: private LIB_FILES = $(egid_x28_LIB_FILES)
$(X28_TOP)/%: private FAST_LIB_FILES = $(egid_x28_FAST_LIB_FILES)
$(X28_TOP)/%: private GDS_FILES = $(X28_GDS_FILES)
$(X28_TOP)/floorplan.odb $(X28_TOP)/scan.odb $(X28_TOP)/place.odb: \
  private STAGE_SCRIPT = flow/egid/$(STAGE).tcl
X28_TOP_TARGETS := $(addprefix egid_x28-,check final-check equiv early shift signoff)
$(X28_TOP_TARGETS): private LEF_FILES = $(egid_x28_LEF_FILES)
$(X28_TOP_TARGETS): private LIB_FILES = $(egid_x28_LIB_FILES)

$(eval $(call level_rules,egid_x28))

egid_x28-early: $(X28_TILE_VIEW_FILES)

# inputs that the generic rules do not list: the 1.x top's settings, which
# the grade's source, its stage scripts, and the grade tile's views
$(X28_STAGES:%=$(X28_TOP)/%.digest): $(X28_LIB_FILES) $(X28_FAST_LIB_FILES) $(X28_LEF_FILES) \
  flow/egid/config.tcl flow/egid/grid.tcl flow/egid/pass_pin_order.txt
$(X28_TOP)/synth.digest: $(FLOOR_SOURCE)/done $(X28_TILE_VIEWS)/egid_tile_SS.lib $(MACRO_LIBS)
$(X28_TOP)/floorplan.digest: flow/egid/floorplan.tcl flow/egid/pins.tcl \
  flow/egid/passthrough.tcl $(X28_TILE_LEF) $(MACRO_LEFS)
$(X28_TOP)/scan.digest: flow/egid/scan.tcl flow/egid/chains.tcl $(X28_TILE_CHAINS)
$(X28_TOP)/place.digest: flow/egid/place.tcl flow/scenes.tcl $(egid_x28_SHIFT_SDC) \
  $(egid_x28_FAST_LIB_FILES)
$(X28_TOP)/cts.digest: flow/egid/clock_tree.tcl flow/egid/clock.tcl
$(X28_TOP)/route.digest: flow/egid/route_clock.tcl flow/egid_x28/route_clock.tcl flow/egid/clock.tcl
$(X28_TOP)/eco.digest: flow/egid_x28/eco_clock.tcl flow/egid/clock.tcl

# The top's GDS takes each tile's from the grade tile's own GDS.
$(X28_TOP)/final.gds: private GDS_SCRIPT = flow/egid/gds.py
$(X28_TOP)/final.gds: private GDS_OPTIONS = -rd blocks="$(X28_TILE)/final.gds" \
  -rd empty="$(MACRO_NAMES)"
$(X28_TOP)/final.gds: flow/egid/gds.py $(X28_TILE)/final.gds

# The grade changes scripts that the 1.x levels share, so the rebuilt 1.1
# ECO top must still equal, byte for byte, the routed DEF of the 1.1
# release run, whose digest runs/release_1_1_def.sha256 keeps. The 1.0
# levels are held by release-1.0-check.
.PHONY: release-1.1-check
release-1.1-check: $(FLOOR)/final.odb runs/release_1_1_def.sha256
	@echo "== routed 1.1 DEF against the 1.1 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_1_def.sha256

# grid trials
# Rebuild the placed top's grid with other settings and route it globally,
# for example: make egid_x28-grid-trial TRIAL=rows8
# GRID_FILE=flow/egid/grid.tcl GRID_SETTINGS="mesh_m8_width 1.6"
# ROUTE_ADJUSTMENTS="M6 0.25". Each trial writes its congestion report and
# DEF to its own folder under trials/.
TRIAL ?= trial
GRID_FILE ?= flow/egid_x28/grid.tcl
GRID_SETTINGS ?=
ROUTE_ADJUSTMENTS ?=
TRIAL_THREADS := 4

.PHONY: egid_x28-grid-trial
egid_x28-grid-trial: $(X28_TOP)/place.odb scripts/grid_trial.tcl $(GRID_FILE)
	@mkdir -p $(X28_TOP)/trials/$(TRIAL)
	env LEVEL=egid_x28 LEVEL_BUILD=$(X28_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TRIAL_THREADS) \
	  LEF_FILES="$(egid_x28_LEF_FILES)" LIB_FILES="$(egid_x28_LIB_FILES)" DONT_USE="$(DONT_USE)" \
	  FAST_LIB_FILES="$(egid_x28_FAST_LIB_FILES)" TIMING_HOOK=$(PNR_TIMING_HOOK) STAGE_HOOK=$(PNR_STAGE_HOOK) \
	  GRID_FILE=$(GRID_FILE) GRID_SETTINGS="$(GRID_SETTINGS)" ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" \
	  OUT_DIR=$(X28_TOP)/trials/$(TRIAL) $(PNR) scripts/grid_trial.tcl > $(X28_TOP)/trials/$(TRIAL)/trial.log 2>&1 \
	  || { tail -n 5 $(X28_TOP)/trials/$(TRIAL)/trial.log; exit 1; }
	@grep -A10 'Final congestion report' $(X28_TOP)/trials/$(TRIAL)/trial.log | grep -E '^(M6|Total) '

# The grade top's sign-off reads the grade tile's timing views at every corner.
egid_x28-signoff: $(X28_TILE_VIEW_FILES)
