# egid build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# libraries: ASAP7 LVT at the slow corner, unpacked at run time
LIB_ARCHIVES := \
  asap7sc7p5t_AO_LVT_SS_nldm_211120 \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
  asap7sc7p5t_OA_LVT_SS_nldm_211120 \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120
LIB_FILES := $(LIB_ARCHIVES:%=$(BUILD)/lib/%.lib) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# the GDS merge, which a level with blocks of its own may replace
GDS_SCRIPT := flow/gds.py
GDS_OPTIONS :=

# the same libraries at the fast corner, for hold from the clock tree on
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

# Cells kept out of the design: the smallest drive strengths, whose dense pins
# congest the router; plain flip-flops without a scan twin; the scan
# flip-flops, which the floorplan swaps in itself.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF*

# Sign-off runs at the release bars, where nothing may stand open and the
# figures must agree with runs/signoff.csv. A run that renews the record
# gives SIGNOFF_OPTIONS=--record instead.
SIGNOFF_OPTIONS ?= --release

# levels
egid_tile_RTL := rtl/egid_pkg.sv rtl/egid_icg.sv rtl/egid_sync.sv \
  $(sort $(wildcard rtl/egid_tile*.sv))
egid_tile_SDC := constraints/egid_tile_func.sdc constraints/egid_tile_common.sdc
egid_tile_EARLY := $(BUILD)/signoff_early_tile
# A level's whole sign-off writes to the command's default folder, where the
# top's check of its hardened blocks looks for their runs.
egid_tile_SIGNOFF := $(BUILD)/signoff/egid_tile
egid_SIGNOFF := $(BUILD)/signoff/egid

FLOW_COMMON := flow/common.tcl flow/pins.tcl flow/dft.tcl flow/slices.tcl \
  $(PNR_TIMING_HOOK) $(PNR_STAGE_HOOK) tools/tools.mk
FLOW_SCENES := flow/scenes.tcl $(FAST_LIB_FILES)

.PHONY: all tile FORCE
all: tile
tile: egid_tile-gds

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# The platform's KLayout technology names its LEF by a path relative to the
# flow's folder, so the GDS merge reads a copy with the absolute path.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(firstword $(LEF_FILES))</lef-files>|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' $< > $@

# The kit's cell models name the RVT cells, so netlist simulations read a
# run-time copy under the LVT names that the layout uses.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
$(BUILD)/cells/asap7_lvt.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# A level's module and shift-mode constraints, which a level of another
# grade names itself; by default the level is its module.
level_top = $(or $($(1)_TOP),$(1))
level_shift_sdc = $(or $($(1)_SHIFT_SDC),constraints/$(1)_shift.sdc)
level_cells = $(or $($(1)_CELLS),$(BUILD)/cells/asap7_lvt.v)

# Rewrite a stage's digest only when the content of its inputs or its
# settings changes, so that a stage is redone on content and not on dates.
# Each make writes its own scratch file, since CI's groups can judge the
# same digest at once and one would remove the other's.
define digest
@mkdir -p $(@D)
@scratch=$$(mktemp $@.XXXXXX) && { echo '$(DIGEST_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$scratch && \
  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; echo "$(@F) changed"; fi
endef

# Run a layout stage of a level and keep its log. A level may name scripts
# of its own for its stages.
STAGE_SCRIPT = flow/$(STAGE).tcl
define layout_stage
@echo "== $(LEVEL) $(STAGE)"
@mkdir -p $(@D)
env LEVEL=$(LEVEL) LEVEL_BUILD=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" DONT_USE="$(DONT_USE)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES)" TIMING_HOOK=$(PNR_TIMING_HOOK) STAGE_HOOK=$(PNR_STAGE_HOOK) \
  $(PNR) $(STAGE_SCRIPT) 2>&1 | tee $(@D)/$(STAGE).log
endef

define level_rules
$(BUILD)/$(1)/%: LEVEL := $(1)
$(BUILD)/$(1)/%: DIGEST_SETTINGS = $(THREADS) $(DONT_USE) $(SYNTH_VERSION) $(PNR_VERSION)

$(BUILD)/$(1)/synth.digest: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $(LIB_FILES) FORCE
	$$(digest)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.digest
	@echo "== $(1) synth"
	env TOP=$(call level_top,$(1)) LEVEL_BUILD=$$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$$(LIB_FILES)" RTL_FILES="$$($(1)_RTL)" SDC_FILE=$$(firstword $$($(1)_SDC)) \
	  $(SYNTH) 2>&1 | tee $$(@D)/synth.log

$(BUILD)/$(1)/floorplan.digest: $(BUILD)/$(1)/synth.v flow/floorplan.tcl $(FLOW_COMMON) \
    flow/$(1)/config.tcl flow/$(1)/grid.tcl $$($(1)_SDC) FORCE
	$$(digest)

$(BUILD)/$(1)/floorplan.odb: STAGE := floorplan
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.digest
	$$(layout_stage)

$(BUILD)/$(1)/scan.digest: $(BUILD)/$(1)/floorplan.odb flow/scan.tcl $(FLOW_COMMON) \
    flow/$(1)/config.tcl $$($(1)_SDC) FORCE
	$$(digest)

$(BUILD)/$(1)/scan.odb: STAGE := scan
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.digest
	$$(layout_stage)

$(BUILD)/$(1)/place.digest: $(BUILD)/$(1)/scan.odb flow/place.tcl $(FLOW_COMMON) \
    flow/$(1)/config.tcl $$($(1)_SDC) FORCE
	$$(digest)

$(BUILD)/$(1)/place.odb: STAGE := place
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.digest
	$$(layout_stage)

$(BUILD)/$(1)/cts.digest: $(BUILD)/$(1)/place.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_SCENES) \
    flow/$(1)/config.tcl $$($(1)_SDC) $(call level_shift_sdc,$(1)) FORCE
	$$(digest)

$(BUILD)/$(1)/cts.odb: STAGE := cts
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.digest
	$$(layout_stage)

$(BUILD)/$(1)/route.digest: $(BUILD)/$(1)/cts.odb flow/route.tcl $(FLOW_COMMON) $(FLOW_SCENES) \
    flow/$(1)/config.tcl $$($(1)_SDC) $(call level_shift_sdc,$(1)) FORCE
	$$(digest)

$(BUILD)/$(1)/route.odb: STAGE := route
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.digest
	$$(layout_stage)

$(BUILD)/$(1)/eco.digest: $(BUILD)/$(1)/route.odb flow/eco.tcl $(FLOW_COMMON) $(FLOW_SCENES) \
    flow/$(1)/config.tcl $$($(1)_SDC) $(call level_shift_sdc,$(1)) FORCE
	$$(digest)

$(BUILD)/$(1)/eco.odb: STAGE := eco
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.digest
	$$(layout_stage)

$(BUILD)/$(1)/final.digest: $(BUILD)/$(1)/eco.odb flow/finish.tcl $(FLOW_COMMON) $(FLOW_SCENES) \
    flow/$(1)/config.tcl $$($(1)_SDC) $(call level_shift_sdc,$(1)) FORCE
	$$(digest)

$(BUILD)/$(1)/final.odb: STAGE := finish
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.digest
	$$(layout_stage)

# merge the cells' layouts into the routed design
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(BUILD)/klayout.lyt
	@echo "== $(1) gds"
	klayout -zz -r $$(GDS_SCRIPT) -rd tech=$(BUILD)/klayout.lyt -rd lefs="$$(LEF_FILES)" \
	  -rd layout_def=$$(@D)/final.def -rd cells="$$(GDS_FILES)" $$(GDS_OPTIONS) -rd top=$(call level_top,$(1)) \
	  -rd out=$$@ 2>&1 | tee $$(@D)/gds.log

# equivalence of the synthesized and the placed netlist with the RTL
.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/place.odb $(LIB_FILES)
	$$(call equiv_check,$(1),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/equiv_synth)
	$$(call equiv_check,$(1),$(BUILD)/$(1)/place.v,$(BUILD)/$(1)/equiv_place)

# hold the layout to the floorplan and scan targets
.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/place.odb
	@for stage in floorplan place; do \
	  echo "== $(1) layout check, $$$$stage"; \
	  env LEVEL=$(1) STAGE=$$$$stage DEF=$(BUILD)/$(1)/$$$$stage.def LEF_FILES="$$(LEF_FILES)" \
	    openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB' || exit 1; \
	done

# sign-off's early judgement of constraints and taps on the placed layout
.PHONY: $(1)-early
$(1)-early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def \
	  --out $$($(1)_EARLY) -j $(THREADS)

# what CI runs on every landing
.PHONY: $(1)-ci
$(1)-ci: $(1)-place $(1)-check $(1)-equiv $(1)-early

# hold the finished layout to the floorplan, scan and slice targets, with
# its utilization and SLVT share
.PHONY: $(1)-final-check
$(1)-final-check: $(BUILD)/$(1)/final.odb
	@echo "== $(1) layout check, final"
	env LEVEL=$(1) STAGE=final DEF=$(BUILD)/$(1)/final.def LEF_FILES="$$(LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

# shift random bits through both scan chains of the final netlist
.PHONY: $(1)-shift
$(1)-shift: $(BUILD)/$(1)/final.odb $(call level_cells,$(1)) tb/$(call level_top,$(1))_shift_tb.sv
	@echo "== $(1) scan shift"
	$(SIM_NETLIST) $(call level_cells,$(1)) $(BUILD)/$(1)/final.v tb/$(call level_top,$(1))_shift_tb.sv \
	  --top $(call level_top,$(1))_shift_tb +flops=$$$$(grep -c '^ *SDFH' $(BUILD)/$(1)/final.v) 2>&1 | tee $(BUILD)/$(1)/shift.log

# a picture of the finished layout
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/final.def LEF_FILES="$$(LEF_FILES)" PNG=$$@ \
	  RESOLUTION=0.25 openroad -exit -no_splash scripts/layout_picture.tcl

# the whole sign-off of the finished layout; four jobs keep its memory in
# check at this size
.PHONY: $(1)-signoff
$(1)-signoff: $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1).toml --out $$($(1)_SIGNOFF) -j 4 $(SIGNOFF_OPTIONS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(eval $(call level_rules,egid_tile))

include flow/egid/egid.mk

include scripts/checks.mk
include scripts/pin_order.mk
include scripts/handoff.mk

# The ECO reads the variables of the checks above in its prerequisites.
include flow/egid_floor/egid_floor.mk

# the 1.122 GHz grade of both levels
include flow/egid_x28/egid_x28.mk

# project checks of the grade
include scripts/checks_x28.mk

# release 1.3: spare groups in both grade levels
include flow/egid_tile_x28_spares/spares.mk
include scripts/checks_spares.mk
include flow/egid_x28_scores/egid_x28_scores.mk
include scripts/checks_scores.mk

# Release 1.5: memory clock gating, as a power ECO on the routed 1.4 top
include flow/egid_x28_gated/egid_x28_gated.mk
include scripts/function_gated.mk
include scripts/checks_gated.mk
include scripts/function_timeout.mk

# Releases 1.1.1 to 1.4.1: the cluster timeout of 1.6 on the earlier tops
include flow/timeout/timeout.mk
include scripts/checks_timeout.mk
