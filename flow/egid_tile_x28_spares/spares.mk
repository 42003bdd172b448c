# Release 1.3: groups of spare cells in both levels of the grade, added as
# ECOs on their routed 1.2 databases. Both levels run the stage scripts of
# flow/egid_tile_x28_spares/ with their own settings in flow/LEVEL/; no 1.2
# cell moves or changes.

SPARES_FLOW := flow/egid_tile_x28_spares
SPARES_GROUP := $(SPARES_FLOW)/group.toml
SPARES_COMMON := flow/common.tcl $(SPARES_FLOW)/common.tcl $(PNR_TIMING_HOOK) $(PNR_STAGE_HOOK) tools/tools.mk

SPARES_TILE := $(BUILD)/egid_tile_x28_spares
SPARES_TOP := $(BUILD)/egid_x28_spares

# Each stage is a script of its own on the database of the one before:
# place the groups on the sites that the search found, tie their inputs
# and clock their flops, route the changed nets, fill, and finish.
# spares_level(level, 1.2 level, LEF files, libraries, fast libraries, settings files)
define spares_level
$(BUILD)/$(1)/%: private LEVEL := $(1)
$(BUILD)/$(1)/%: private DIGEST_SETTINGS = $(THREADS) $(DONT_USE) $(PNR_VERSION)
$(BUILD)/$(1)/%: private STAGE_SCRIPT = $(SPARES_FLOW)/$$(STAGE).tcl
$(BUILD)/$(1)/%: private LEF_FILES = $(3)
$(BUILD)/$(1)/%: private LIB_FILES = $(4)
$(BUILD)/$(1)/%: private FAST_LIB_FILES = $(5)
$(BUILD)/$(1)/%: private GDS_FILES = $(X28_GDS_FILES)

# the groups' places, found on the routed 1.2 layout
# The search reads the routed DEF that the 1.2 finish stage writes beside
# its database, which make knows by the database.
$(BUILD)/$(1)/groups.digest: $(BUILD)/$(2)/final.odb $(SPARES_FLOW)/find_groups.py $(SPARES_GROUP) \
    flow/$(1)/find.toml $(3) FORCE
	$$(digest)

$(BUILD)/$(1)/groups.txt: $(BUILD)/$(1)/groups.digest
	@echo "== $(1) groups"
	python3 $(SPARES_FLOW)/find_groups.py --def $(BUILD)/$(2)/final.def --lef $(3) --group $(SPARES_GROUP) \
	  --settings flow/$(1)/find.toml --out $$@.new 2>&1 | tee $$(@D)/groups.log
	mv $$@.new $$@

$(BUILD)/$(1)/place.digest: $(BUILD)/$(2)/final.odb $(BUILD)/$(1)/groups.txt $(SPARES_FLOW)/place.tcl \
    $(SPARES_COMMON) $(6) FORCE
	$$(digest)

$(BUILD)/$(1)/tie.digest: $(BUILD)/$(1)/place.odb $(SPARES_FLOW)/tie.tcl flow/egid/clock.tcl \
    $(SPARES_COMMON) $(6) $$($(2)_SDC) FORCE
	$$(digest)

$(BUILD)/$(1)/route.digest: $(BUILD)/$(1)/tie.odb $(SPARES_FLOW)/route.tcl $(SPARES_COMMON) $(6) $$($(2)_SDC) FORCE
	$$(digest)

$(BUILD)/$(1)/fill.digest: $(BUILD)/$(1)/route.odb $(SPARES_FLOW)/fill.tcl $(SPARES_COMMON) $(6) FORCE
	$$(digest)

$(BUILD)/$(1)/final.digest: $(BUILD)/$(1)/fill.odb $(SPARES_FLOW)/finish.tcl flow/scenes.tcl flow/egid/clock.tcl \
    $(SPARES_COMMON) $(6) $$($(2)_SDC) $$($(2)_SHIFT_SDC) $(5) FORCE
	$$(digest)

$(foreach stage,place tie route fill,$(BUILD)/$(1)/$(stage).odb): $(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.digest
	$$(layout_stage)

$(BUILD)/$(1)/place.odb: STAGE := place
$(BUILD)/$(1)/tie.odb: STAGE := tie
$(BUILD)/$(1)/route.odb: STAGE := route
$(BUILD)/$(1)/fill.odb: STAGE := fill
$(BUILD)/$(1)/final.odb: STAGE := finish
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.digest
	$$(layout_stage)

.PHONY: $(1)-groups $(1)-place $(1)-tie $(1)-route $(1)-fill $(1)-final $(1)-gds
$(1)-groups: $(BUILD)/$(1)/groups.txt
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-tie: $(BUILD)/$(1)/tie.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-fill: $(BUILD)/$(1)/fill.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds

# signoff/$(1)_removed_fillers.txt lists the fillers that the ECO removed.
# $(1)-fillers writes it after a change of the groups, and
# $(1)-fillers-check holds the committed list to the build.
.PHONY: $(1)-fillers $(1)-fillers-check
$(1)-fillers: $(BUILD)/$(1)/final.odb flow/egid_floor/frozen_fillers.py
	python3 flow/egid_floor/frozen_fillers.py --level $(1) $(BUILD)/$(1)/removed_fillers.txt \
	  signoff/$(1)_removed_fillers.txt

$(1)-fillers-check: $(BUILD)/$(1)/final.odb flow/egid_floor/frozen_fillers.py
	python3 flow/egid_floor/frozen_fillers.py --level $(1) --check $(BUILD)/$(1)/removed_fillers.txt \
	  signoff/$(1)_removed_fillers.txt
endef

# spares tile
SPARES_TILE_SETTINGS := flow/egid_tile_x28_spares/config.tcl flow/egid_tile_x28/config.tcl flow/egid_tile/config.tcl
$(eval $(call spares_level,egid_tile_x28_spares,egid_tile_x28,$(X28_LEF_FILES),$(X28_LIB_FILES),\
  $(X28_FAST_LIB_FILES),$(SPARES_TILE_SETTINGS)))

$(SPARES_TILE)/final.gds: $(SPARES_TILE)/final.odb flow/gds.py $(BUILD)/klayout.lyt
	@echo "== egid_tile_x28_spares gds"
	klayout -zz -r flow/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$(X28_LEF_FILES)" \
	  -rd layout_def=$(@D)/final.def -rd cells="$(X28_GDS_FILES)" -rd top=egid_tile \
	  -rd out=$@ 2>&1 | tee $(@D)/gds.log

# spares tile views
# The spares top reads the spares tile by its abstract and timing views, one
# corner in each session, as for the grade. The abstract must equal the
# grade tile's, so that the top's routes over and to the tiles hold.
SPARES_TILE_VIEWS := $(SPARES_TILE)/views
SPARES_TILE_LEF := $(SPARES_TILE_VIEWS)/egid_tile.lef
SPARES_TILE_CHAINS := $(SPARES_TILE_VIEWS)/egid_tile_chains.txt

$(SPARES_TILE_VIEWS)/views.digest: $(SPARES_TILE)/final.odb flow/views.tcl flow/common.tcl \
    $(SPARES_TILE_SETTINGS) $(X28_TILE_VIEWS_SDC) $(PNR_VIEWS_HOOK) FORCE
	$(digest)

define spares_tile_view
$(SPARES_TILE_VIEWS)/egid_tile_$(1).lib $(2) &: $(SPARES_TILE_VIEWS)/views.digest $(call x28_view_libs,$(1))
	@echo "== egid_tile_x28_spares views at $(1)"
	env LEVEL=egid_tile_x28_spares LEVEL_BUILD=$(SPARES_TILE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEF_FILES="$(X28_LEF_FILES)" LIB_FILES="$(call x28_view_libs,$(1))" DONT_USE="$(DONT_USE)" \
	  CORNER=$(1) VIEWS_SOURCE=final VIEWS_SDC=$(X28_TILE_VIEWS_SDC) \
	  VIEWS_HOOK=$(PNR_VIEWS_HOOK) $(PNR) flow/views.tcl 2>&1 | tee $(SPARES_TILE_VIEWS)/views_$(1).log
endef

$(eval $(call spares_tile_view,SS,$(SPARES_TILE_LEF) $(SPARES_TILE_CHAINS)))
$(eval $(call spares_tile_view,TT))
$(eval $(call spares_tile_view,FF))

SPARES_TILE_VIEW_FILES := $(SPARES_TILE_LEF) $(SPARES_TILE_CHAINS) $(SPARES_TILE_VIEWS)/egid_tile_SS.lib \
  $(SPARES_TILE_VIEWS)/egid_tile_TT.lib $(SPARES_TILE_VIEWS)/egid_tile_FF.lib

.PHONY: egid_tile_x28_spares-views egid_tile_x28_spares-lef-check
egid_tile_x28_spares-views: $(SPARES_TILE_VIEW_FILES)

# the spares tile's abstract against the grade tile's
egid_tile_x28_spares-lef-check: $(SPARES_TILE_LEF) $(X28_TILE_LEF)
	@echo "== egid_tile_x28_spares abstract against the grade tile's"
	cmp $(X28_TILE_LEF) $(SPARES_TILE_LEF)
	@echo "abstract: equal"

# spares top
# The spares top starts from the routed grade top and reads the spares tile
# by its views in the place of the grade tile.
egid_x28_spares_LEF_FILES := $(X28_LEF_FILES) $(SPARES_TILE_LEF) $(MACRO_LEFS)
egid_x28_spares_LIB_FILES := $(X28_LIB_FILES) $(SPARES_TILE_VIEWS)/egid_tile_SS.lib $(MACRO_LIBS)
egid_x28_spares_FAST_LIB_FILES := $(X28_FAST_LIB_FILES) $(SPARES_TILE_VIEWS)/egid_tile_FF.lib $(MACRO_LIBS)
SPARES_TOP_SETTINGS := flow/egid_x28_spares/config.tcl flow/egid_x28/config.tcl flow/egid/config.tcl \
  $(SPARES_TILE_VIEW_FILES)
$(eval $(call spares_level,egid_x28_spares,egid_x28,$(egid_x28_spares_LEF_FILES),$(egid_x28_spares_LIB_FILES),\
  $(egid_x28_spares_FAST_LIB_FILES),$(SPARES_TOP_SETTINGS)))

# The top's GDS takes each tile's from the spares tile's own GDS.
$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.odb flow/egid/gds.py $(BUILD)/klayout.lyt $(SPARES_TILE)/final.gds
	@echo "== egid_x28_spares gds"
	klayout -zz -r flow/egid/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$(egid_x28_spares_LEF_FILES)" \
	  -rd layout_def=$(@D)/final.def -rd cells="$(X28_GDS_FILES)" -rd blocks="$(SPARES_TILE)/final.gds" \
	  -rd empty="$(MACRO_NAMES)" -rd top=egid -rd out=$@ 2>&1 | tee $(@D)/gds.log

# sign-off of both levels; the top's reads the spares tile's run
.PHONY: egid_tile_x28_spares-signoff egid_x28_spares-signoff
egid_tile_x28_spares-signoff: $(SPARES_TILE)/final.gds $(X28_TILE)/synth.v
	signoff run signoff/egid_tile_x28_spares.toml --out $(BUILD)/signoff/egid_tile_x28_spares -j 4 $(SIGNOFF_OPTIONS)

egid_x28_spares-signoff: $(SPARES_TOP)/final.gds $(X28_TOP)/synth.v $(SPARES_TILE_VIEW_FILES)
	signoff run signoff/egid_x28_spares.toml --out $(BUILD)/signoff/egid_x28_spares -j 4 $(SIGNOFF_OPTIONS)

# Both spares levels keep the grade's modules.
egid_tile_x28_spares_TOP := egid_tile
egid_x28_spares_TOP := egid

# a picture of each spares level with its groups marked
$(SPARES_TILE)/spares.png: $(SPARES_TILE)/final.odb scripts/spares_picture.py scripts/window_picture.py
	python3 scripts/spares_picture.py --def $(SPARES_TILE)/final.def --lef $(X28_LEF_FILES) \
	  --groups $(SPARES_TILE)/groups.txt --scale 8 --title egid_tile_x28_spares --out $(SPARES_TILE)/spares.svg
	convert $(SPARES_TILE)/spares.svg $@

$(SPARES_TOP)/spares.png: $(SPARES_TOP)/final.odb scripts/spares_picture.py scripts/window_picture.py
	python3 scripts/spares_picture.py --def $(SPARES_TOP)/final.def --lef $(egid_x28_spares_LEF_FILES) \
	  --groups $(SPARES_TOP)/groups.txt --scale 4 --title egid_x28_spares --out $(SPARES_TOP)/spares.svg
	convert $(SPARES_TOP)/spares.svg $@

.PHONY: spares-pictures
spares-pictures: $(SPARES_TILE)/spares.png $(SPARES_TOP)/spares.png

# The spares ECO reads the routed 1.2 levels, and 1.3 must stay a drop-in
# for the released 1.2, so both rebuilt 1.2 DEFs must equal, byte for byte,
# those of the 1.2 release run, whose digests runs/release_1_2_def.sha256
# keeps.
.PHONY: release-1.2-check
release-1.2-check: $(X28_TILE)/final.odb $(X28_TOP)/final.odb runs/release_1_2_def.sha256
	@echo "== routed 1.2 DEFs against the 1.2 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_2_def.sha256
