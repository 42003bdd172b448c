# Releases 1.1.1 to 1.4.1: the held cluster stream's timeout on the routed
# 1.1, 1.2, 1.3 and 1.4 tops

# Each change runs in a folder of its own below its release's build, so
# that the released layout stays buildable beside it. The stages are those
# of release 1.6: move the table's pins, cut the moved pins' old branches,
# route the changed nets on M2 to M4, and finish. A top without spares
# first gets the two cells on filler sites.
# timeout_change(level, folder, flow folder, release's top, views, cell
# GDS, tile GDS, settings, modes' constraints, cells or not, release)
define timeout_change
$(1)_COMMON := flow/common.tcl $(3)/config.tcl $(8) $(PNR_TIMING_HOOK) $(PNR_STAGE_HOOK) tools/tools.mk \
  $$($(5)_LEF_FILES) $$($(5)_LIB_FILES)
$(2)/%: private LEVEL := $(3:flow/%=%)
$(2)/%: private DIGEST_SETTINGS = $$(THREADS) $$(DONT_USE) $$(SYNTH_VERSION) $$(PNR_VERSION)
$(2)/%: private LEF_FILES = $$($(5)_LEF_FILES)
$(2)/%: private LIB_FILES = $$($(5)_LIB_FILES)
$(2)/%: private FAST_LIB_FILES = $$($(5)_FAST_LIB_FILES)
$(2)/%: private STAGE_SCRIPT = $$(firstword $$(wildcard flow/timeout/$$(STAGE).tcl $(TIMEOUT_FLOW)/$$(STAGE).tcl) $(SCORES_FLOW)/$$(STAGE).tcl)
$(2)/%: export ECO_HOOK := $(PNR_ECO_HOOK)

ifeq ($(10),cells)
$(2)/cells/cells.digest: $(4)/final.odb flow/timeout/cells.tcl $$($(1)_COMMON) FORCE
	$$(digest)

$(2)/cells/final.odb: STAGE := cells
$(2)/cells/final.odb: $(2)/cells/cells.digest
	$$(layout_stage)

$(1)_START := $(2)/cells/final.odb
else
$(1)_START := $(4)/final.odb
endif

$(2)/connect.digest: $$($(1)_START) $(SCORES_FLOW)/connect.tcl $(3)/pins.txt $$($(1)_COMMON) FORCE
	$$(digest)

$(2)/connect.odb: STAGE := connect
$(2)/connect.odb: $(2)/connect.digest
	$$(layout_stage)

$(2)/cut.def: $(2)/connect.odb $(SCORES_FLOW)/cut_branches.py $$($(5)_LEF_FILES)
	@echo "== $(1) cut"
	python3 $(SCORES_FLOW)/cut_branches.py --def $(2)/connect.def --lef $$($(5)_LEF_FILES) \
	  --moved $(2)/moved_pins.txt --held "$(SCORES_HELD_LAYERS)" --out $$@.new \
	  --report $(2)/cut_branches.txt 2>&1 | tee $(2)/cut.log
	mv $$@.new $$@

$(2)/route.digest: $(2)/cut.def $(TIMEOUT_FLOW)/route.tcl $(PNR_ECO_HOOK) tools/eco.mk $$($(1)_COMMON) FORCE
	$$(digest)

$(2)/route.odb: STAGE := route
$(2)/route.odb: $(2)/route.digest
	$$(layout_stage)

$(2)/final.digest: $(2)/route.odb $(SCORES_FLOW)/finish.tcl flow/scenes.tcl $$($(1)_COMMON) $(9) \
    $$($(5)_FAST_LIB_FILES) FORCE
	$$(digest)

$(2)/final.odb: STAGE := finish
$(2)/final.odb: $(2)/final.digest
	$$(layout_stage)

$(2)/final.gds: $(2)/final.odb flow/egid/gds.py $(BUILD)/klayout.lyt $(7)
	@echo "== $(1) gds"
	klayout -zz -r flow/egid/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$$($(5)_LEF_FILES)" \
	  -rd layout_def=$$(@D)/final.def -rd cells="$(6)" -rd blocks="$(7)" \
	  -rd empty="$(MACRO_NAMES)" -rd top=egid -rd out=$$@ 2>&1 | tee $$(@D)/gds.log

.PHONY: $(1)-connect $(1)-cut $(1)-route $(1)-final $(1)-gds
$(1)-connect: $(2)/connect.odb
$(1)-cut: $(2)/cut.def
$(1)-route: $(2)/route.odb
$(1)-final: $(2)/final.odb
$(1)-gds: $(2)/final.gds

# the change's routing against its release's, and the timing of every pin
# of the changed nets on both
$(2)/routing_changes.txt: $(2)/final.odb scripts/compare_routing.py
	python3 scripts/compare_routing.py $(4)/final.def $(2)/final.def --held "$(SCORES_HELD_LAYERS)" --out $$@

$(2)/touched_pins.txt: $(2)/routing_changes.txt
	awk '/^net / { sub(":", "", $$$$2); print $$$$2 }' $$< | grep -v '^$$$$' > $$@.nets
	python3 -c "import re,sys; nets=set(open('$$@.nets').read().split()); text=open('$(2)/final.def').read(); \
	  body=text[text.index('\nNETS '):text.index('END NETS')]; \
	  [print(inst.replace('\\\\', '') + '/' + pin) for m in re.finditer(r'\n\s*- (\S+)((?:(?!\n\s*- ).)*)', body, re.S) \
	   if m.group(1) in nets for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', m.group(2).split('+')[0])]" > $$@
	rm $$@.nets

# The release's top lacks the cells that a change adds, so its run reads
# only the pins of cells that it has.
$(2)/touched_pins_before.txt: $(2)/touched_pins.txt $(4)/final.odb
	python3 -c "import re; text=open('$(4)/final.def').read(); \
	  names=set(re.findall(r'\n\s*- (\S+) ', text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')])); \
	  [print(line.strip()) for line in open('$$<') if line.split('/')[0] in {name.replace('\\\\', '') for name in names}]" > $$@

$(2)/touched_before.txt: DB = $(4)/final.odb
$(2)/touched_before.txt: PINS = $(2)/touched_pins_before.txt
$(2)/touched_before.txt: $(2)/touched_pins_before.txt
$(2)/touched_after.txt: DB = $(2)/final.odb
$(2)/touched_after.txt: PINS = $(2)/touched_pins.txt
$(2)/touched_before.txt $(2)/touched_after.txt: $(2)/touched_%.txt: $(2)/final.odb $(2)/touched_pins.txt \
    $(SCORES_FLOW)/touched.tcl $$($(1)_COMMON) $(9)
	@echo "== $(1) pins of the change's nets on $$(DB)"
	env LEVEL=$(3:flow/%=%) LEVEL_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEF_FILES="$$($(5)_LEF_FILES)" LIB_FILES="$$($(5)_LIB_FILES)" \
	  FAST_LIB_FILES="$$($(5)_FAST_LIB_FILES)" DONT_USE="$(DONT_USE)" TIMING_HOOK=$(PNR_TIMING_HOOK) \
	  STAGE_HOOK=$(PNR_STAGE_HOOK) DB=$$(DB) PINS=$$(PINS) OUT=$$@ \
	  $(PNR) $(SCORES_FLOW)/touched.tcl > $(2)/touched_$$*.log 2>&1 || { tail -n 5 $(2)/touched_$$*.log; exit 1; }
	@cat $$@

.PHONY: $(1)-touched
$(1)-touched: $(2)/touched_before.txt $(2)/touched_after.txt

# a picture of the change's window with the cut and added wires marked
$(2)/change.png: $(2)/routing_changes.txt scripts/change_picture.py $(3)/pins.txt
	python3 scripts/change_picture.py --def $(2)/final.def --lef $$($(5)_LEF_FILES) --changes $$< \
	  --mark $$$$(awk '!/^#/ && NF { print $$$$1 }' $(3)/pins.txt | sort -u) \
	  --title "$(1), release $(11): the change's window (run timeout_mends)" --scale 60 --out $(2)/change.svg
	convert -font DejaVu-Sans $(2)/change.svg $$@

.PHONY: $(1)-picture
$(1)-picture: $(2)/change.png

# A later change must start from the released layout, whose DEF digest
# runs/release_$(subst .,_,$(11))_def.sha256 keeps.
.PHONY: release-$(11)-check
release-$(11)-check: $(2)/final.odb runs/release_$(subst .,_,$(11))_def.sha256
	@echo "== routed $(11) DEF against the $(11) release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_$(subst .,_,$(11))_def.sha256
endef

# release 1.1.1 on the 1.1 top, with the 1.0 tile
$(eval $(call timeout_change,egid_floor_timeout,$(FLOOR)/timeout,flow/egid_floor/timeout,$(FLOOR),egid,\
  $(GDS_FILES),$(BUILD)/egid_tile/final.gds,flow/egid/config.tcl $(TILE_VIEW_FILES),\
  $(egid_SDC) constraints/egid_shift.sdc,cells,1.1.1))

# release 1.2.1 on the grade top, with the grade tile
$(eval $(call timeout_change,egid_x28_timeout,$(X28_TOP)/timeout,flow/egid_x28/timeout,$(X28_TOP),egid_x28,\
  $(X28_GDS_FILES),$(X28_TILE)/final.gds,flow/egid_x28/config.tcl flow/egid/config.tcl $(X28_TILE_VIEW_FILES),\
  $(egid_x28_SDC) $(egid_x28_SHIFT_SDC),cells,1.2.1))

# releases 1.3.1 and 1.4.1 on the spares tops, with the spares tile
$(eval $(call timeout_change,egid_x28_spares_timeout,$(SPARES_TOP)/timeout,flow/egid_x28_spares/timeout,$(SPARES_TOP),egid_x28_spares,\
  $(X28_GDS_FILES),$(SPARES_TILE)/final.gds,$(SPARES_TOP_SETTINGS),\
  $(egid_x28_SDC) $(egid_x28_SHIFT_SDC),spares,1.3.1))
$(eval $(call timeout_change,egid_x28_scores_timeout,$(SCORES)/timeout,flow/egid_x28_scores/timeout,$(SCORES),egid_x28_spares,\
  $(X28_GDS_FILES),$(SPARES_TILE)/final.gds,$(SCORES_SETTINGS),\
  $(egid_x28_SDC) $(egid_x28_SHIFT_SDC),spares,1.4.1))

# the whole sign-off of each change, which reads its tile's run, against
# the mended RTL's synthesis
egid_floor_timeout_SIGNOFF_INPUTS := $(FLOOR)/timeout/final.gds $(FLOOR)/timeout/synth.v $(TILE_VIEW_FILES)
egid_x28_timeout_SIGNOFF_INPUTS := $(X28_TOP)/timeout/final.gds $(X28_TOP)/timeout/synth.v $(X28_TILE_VIEW_FILES)
egid_x28_spares_timeout_SIGNOFF_INPUTS := $(SPARES_TOP)/timeout/final.gds $(X28_TOP)/timeout/synth.v \
  $(SPARES_TILE_VIEW_FILES)
egid_x28_scores_timeout_SIGNOFF_INPUTS := $(SCORES)/timeout/final.gds $(SCORES)/timeout/synth.v \
  $(SPARES_TILE_VIEW_FILES)
TIMEOUT_LEVELS := egid_floor_timeout egid_x28_timeout egid_x28_spares_timeout egid_x28_scores_timeout

define timeout_signoff
.PHONY: $(1)-signoff
$(1)-signoff: $$($(1)_SIGNOFF_INPUTS)
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j 4 $$(SIGNOFF_OPTIONS)
endef

$(foreach level,$(TIMEOUT_LEVELS),$(eval $(call timeout_signoff,$(level))))
