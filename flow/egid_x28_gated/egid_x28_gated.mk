# Release 1.5: memory clock gating, as a power ECO on the routed 1.4 top

# patched sources
# The level's copy takes exactly the sources of 1.4 (the 1.0 sources, eco/
# and eco/scores/), then eco/gated/ (release 1.5) and eco/timeout/ (release
# 1.6). The bench is 1.4's.
GATED := $(BUILD)/egid_x28_gated
GATED_SOURCE := $(GATED)/source
GATED_PATCHES := $(sort $(wildcard eco/gated/*.patch)) $(sort $(wildcard eco/timeout/*.patch))
GATED_FLOW := flow/egid_x28_gated

# Release 1.6 is a metal-only change on the routed 1.5 top, in a folder of
# its own, so that the 1.5 layout stays buildable beside it.
TIMEOUT := $(GATED)/timeout
TIMEOUT_FLOW := $(GATED_FLOW)/timeout

$(GATED_SOURCE)/source.digest: $(FLOOR_PATCHES) $(SCORES_PATCHES) $(GATED_PATCHES) $(FLOOR_ORIGINALS) FORCE
	$(digest)

$(GATED_SOURCE)/done: $(GATED_SOURCE)/source.digest
	@echo "== egid_x28_gated patched sources"
	rm -rf $(GATED_SOURCE)/rtl $(GATED_SOURCE)/model $(GATED_SOURCE)/tb $(GATED_SOURCE)/tests $(GATED_SOURCE)/macros
	mkdir -p $(GATED_SOURCE)/tests
	cp -r rtl model tb macros $(GATED_SOURCE)/
	cp -r tests/cases $(GATED_SOURCE)/tests/
	for patch in $(FLOOR_PATCHES) $(SCORES_PATCHES) $(GATED_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(GATED_SOURCE) < $$patch || exit 1; \
	done
	cd $(GATED_SOURCE) && python3 model/gen_cases.py > gen_cases.log
	touch $@

.PHONY: egid_x28_gated-source
egid_x28_gated-source: $(GATED_SOURCE)/done

# synthesis
# The level's RTL, that of 1.6, synthesized with the grade's settings, is
# what sign-off's equivalence check compares with the changed netlist.
GATED_RTL = $(egid_floor_RTL:$(FLOOR_SOURCE)/%=$(GATED_SOURCE)/%)
$(GATED_RTL): $(GATED_SOURCE)/done ;

$(GATED)/%: private DIGEST_SETTINGS = $(THREADS) $(DONT_USE) $(SYNTH_VERSION) $(PNR_VERSION)

$(GATED)/synth.digest: $(GATED_RTL) $(egid_x28_SDC) tools/synth.tcl $(egid_x28_LIB_FILES) FORCE
	$(digest)

$(GATED)/synth.v: $(GATED)/synth.digest
	@echo "== egid_x28_gated synth"
	env TOP=egid LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(egid_x28_LIB_FILES)" RTL_FILES="$(GATED_RTL)" SDC_FILE=$(firstword $(egid_x28_SDC)) \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: egid_x28_gated-synth
egid_x28_gated-synth: $(GATED)/synth.v

# The 1.5 top keeps the grade top's module.
egid_x28_gated_TOP := egid

# layout stages
# The ECO runs on the routed 1.4 top, with the spares tile's views, as a
# stage each: put the gates in place of the memories' leaf drivers, route
# the touched nets, and finish.
GATED_SETTINGS := $(GATED_FLOW)/config.tcl $(SCORES_SETTINGS)
GATED_COMMON := flow/common.tcl $(GATED_FLOW)/common.tcl $(PNR_TIMING_HOOK) $(PNR_STAGE_HOOK) tools/tools.mk \
  $(GATED_SETTINGS) $(egid_x28_spares_LEF_FILES) $(egid_x28_spares_LIB_FILES) $(egid_x28_spares_FAST_LIB_FILES) \
  $(egid_x28_SDC) $(egid_x28_SHIFT_SDC)
$(GATED)/%: private LEVEL := egid_x28_gated
$(GATED)/%: private LEF_FILES = $(egid_x28_spares_LEF_FILES)
$(GATED)/%: private LIB_FILES = $(egid_x28_spares_LIB_FILES)
$(GATED)/%: private FAST_LIB_FILES = $(egid_x28_spares_FAST_LIB_FILES)
$(GATED)/%: private STAGE_SCRIPT = $(GATED_FLOW)/$(STAGE).tcl

$(GATED)/gates.digest: $(SCORES)/final.odb $(GATED_FLOW)/gates.tcl $(GATED_COMMON) FORCE
	$(digest)

$(GATED)/gates.odb: STAGE := gates
$(GATED)/gates.odb: $(GATED)/gates.digest
	$(layout_stage)

$(GATED)/route.digest: $(GATED)/gates.odb $(GATED_FLOW)/route.tcl $(GATED_COMMON) FORCE
	$(digest)

$(GATED)/route.odb: STAGE := route
$(GATED)/route.odb: $(GATED)/route.digest
	$(layout_stage)

$(GATED)/final.digest: $(GATED)/route.odb $(GATED_FLOW)/finish.tcl flow/scenes.tcl $(GATED_COMMON) FORCE
	$(digest)

$(GATED)/final.odb: STAGE := finish
$(GATED)/final.odb: $(GATED)/final.digest
	$(layout_stage)

# The top's GDS takes each tile's from the spares tile's own GDS.
$(GATED)/final.gds: $(GATED)/final.odb flow/egid/gds.py $(BUILD)/klayout.lyt $(SPARES_TILE)/final.gds
	@echo "== egid_x28_gated gds"
	klayout -zz -r flow/egid/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$(egid_x28_spares_LEF_FILES)" \
	  -rd layout_def=$(@D)/final.def -rd cells="$(X28_GDS_FILES)" -rd blocks="$(SPARES_TILE)/final.gds" \
	  -rd empty="$(MACRO_NAMES)" -rd top=egid -rd out=$@ 2>&1 | tee $(@D)/gds.log

.PHONY: egid_x28_gated-gates egid_x28_gated-route egid_x28_gated-final egid_x28_gated-gds
egid_x28_gated-gates: $(GATED)/gates.odb
egid_x28_gated-route: $(GATED)/route.odb
egid_x28_gated-final: $(GATED)/final.odb
egid_x28_gated-gds: $(GATED)/final.gds $(TIMEOUT)/final.gds

# the whole sign-off of the level, the 1.6 top, which reads the spares
# tile's run
.PHONY: egid_x28_gated-signoff
egid_x28_gated-signoff: $(TIMEOUT)/final.gds $(GATED)/synth.v $(SPARES_TILE_VIEW_FILES)
	signoff run signoff/egid_x28_gated.toml --out $(BUILD)/signoff/egid_x28_gated -j 4 $(SIGNOFF_OPTIONS)

# memory paths before and after the change, for the ECO's record
define gated_memory_paths
$(GATED)/memory_paths_$(1).txt: $(2) $(GATED_FLOW)/memory_paths.tcl $(GATED_COMMON)
	@echo "== egid_x28_gated memory paths on $(2)"
	env LEVEL=egid_x28_gated LEVEL_BUILD=$(GATED) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEF_FILES="$(egid_x28_spares_LEF_FILES)" LIB_FILES="$(egid_x28_spares_LIB_FILES)" \
	  FAST_LIB_FILES="$(egid_x28_spares_FAST_LIB_FILES)" DONT_USE="$(DONT_USE)" TIMING_HOOK=$(PNR_TIMING_HOOK) \
	  STAGE_HOOK=$(PNR_STAGE_HOOK) DB=$(2) OUT=$$@ \
	  $(PNR) $(GATED_FLOW)/memory_paths.tcl > $(GATED)/memory_paths_$(1).log 2>&1 || { tail -n 5 $(GATED)/memory_paths_$(1).log; exit 1; }
	@cat $$@
endef
$(eval $(call gated_memory_paths,1_4,$(SCORES)/final.odb))
$(eval $(call gated_memory_paths,1_5,$(GATED)/final.odb))

.PHONY: egid_x28_gated-memory-paths
egid_x28_gated-memory-paths: $(GATED)/memory_paths_1_4.txt $(GATED)/memory_paths_1_5.txt

# The ECO reads the routed 1.4 top, and 1.5 must stay a drop-in for the
# released 1.4, so the rebuilt 1.4 DEF must equal, byte for byte, that of
# the 1.4 release run, whose digest runs/release_1_4_def.sha256 keeps.
.PHONY: release-1.4-check
release-1.4-check: $(SCORES)/final.odb runs/release_1_4_def.sha256
	@echo "== routed 1.4 DEF against the 1.4 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_4_def.sha256

# a picture of the spine with the gates and the resized stage drivers
$(GATED)/spine.png: $(GATED)/final.odb scripts/gates_picture.py
	python3 scripts/gates_picture.py --def $(GATED)/final.def --lef $(egid_x28_spares_LEF_FILES) \
	  --gates $(GATED)/gates.txt --drivers $(GATED)/changed_drivers.txt --rows 84 130 --scale 4 \
	  --title "egid_x28_gated: the spine with the memory clock gates (red) and resized stage drivers (orange), run gated_eco_1_5" \
	  --out $(GATED)/spine.svg
	convert -font DejaVu-Sans $(GATED)/spine.svg $@

.PHONY: egid_x28_gated-picture
egid_x28_gated-picture: $(GATED)/spine.png

# A later change on the routed 1.5 top must start from the released 1.5
# layout, whose DEF digest runs/release_1_5_def.sha256 keeps.
.PHONY: release-1.5-check
release-1.5-check: $(GATED)/final.odb runs/release_1_5_def.sha256
	@echo "== routed 1.5 DEF against the 1.5 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_5_def.sha256

# release 1.6
# The cluster event timeout also runs while the cluster port's ready is
# low, made as a metal-only change on the routed 1.5 top with spare cells.
# The stages are those of release 1.4's change: move the table's pins, cut
# the moved pins' old branches, route the new branches on M2 to M4, and
# finish. Routing has a script of its own, which holds the old nets' new
# branches to M2 to M4 too.
TIMEOUT_COMMON := flow/common.tcl $(TIMEOUT_FLOW)/config.tcl $(GATED_SETTINGS) $(PNR_TIMING_HOOK) \
  $(PNR_STAGE_HOOK) tools/tools.mk $(egid_x28_spares_LEF_FILES) $(egid_x28_spares_LIB_FILES)
$(TIMEOUT)/%: private LEVEL := egid_x28_gated/timeout
$(TIMEOUT)/%: private LEF_FILES = $(egid_x28_spares_LEF_FILES)
$(TIMEOUT)/%: private LIB_FILES = $(egid_x28_spares_LIB_FILES)
$(TIMEOUT)/%: private FAST_LIB_FILES = $(egid_x28_spares_FAST_LIB_FILES)
$(TIMEOUT)/%: private STAGE_SCRIPT = $(firstword $(wildcard $(TIMEOUT_FLOW)/$(STAGE).tcl) $(SCORES_FLOW)/$(STAGE).tcl)
$(TIMEOUT)/%: export ECO_HOOK := $(PNR_ECO_HOOK)

$(TIMEOUT)/connect.digest: $(GATED)/final.odb $(SCORES_FLOW)/connect.tcl $(TIMEOUT_FLOW)/pins.txt $(TIMEOUT_COMMON) FORCE
	$(digest)

$(TIMEOUT)/connect.odb: STAGE := connect
$(TIMEOUT)/connect.odb: $(TIMEOUT)/connect.digest
	$(layout_stage)

$(TIMEOUT)/cut.def: $(TIMEOUT)/connect.odb $(SCORES_FLOW)/cut_branches.py $(egid_x28_spares_LEF_FILES)
	@echo "== egid_x28_gated/timeout cut"
	python3 $(SCORES_FLOW)/cut_branches.py --def $(TIMEOUT)/connect.def --lef $(egid_x28_spares_LEF_FILES) \
	  --moved $(TIMEOUT)/moved_pins.txt --held "$(SCORES_HELD_LAYERS)" --out $@.new \
	  --report $(TIMEOUT)/cut_branches.txt 2>&1 | tee $(TIMEOUT)/cut.log
	mv $@.new $@

$(TIMEOUT)/route.digest: $(TIMEOUT)/cut.def $(TIMEOUT_FLOW)/route.tcl $(PNR_ECO_HOOK) tools/eco.mk $(TIMEOUT_COMMON) FORCE
	$(digest)

$(TIMEOUT)/route.odb: STAGE := route
$(TIMEOUT)/route.odb: $(TIMEOUT)/route.digest
	$(layout_stage)

$(TIMEOUT)/final.digest: $(TIMEOUT)/route.odb $(SCORES_FLOW)/finish.tcl flow/scenes.tcl $(TIMEOUT_COMMON) \
    $(egid_x28_SDC) $(egid_x28_SHIFT_SDC) $(egid_x28_spares_FAST_LIB_FILES) FORCE
	$(digest)

$(TIMEOUT)/final.odb: STAGE := finish
$(TIMEOUT)/final.odb: $(TIMEOUT)/final.digest
	$(layout_stage)

$(TIMEOUT)/final.gds: $(TIMEOUT)/final.odb flow/egid/gds.py $(BUILD)/klayout.lyt $(SPARES_TILE)/final.gds
	@echo "== egid_x28_gated/timeout gds"
	klayout -zz -r flow/egid/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$(egid_x28_spares_LEF_FILES)" \
	  -rd layout_def=$(@D)/final.def -rd cells="$(X28_GDS_FILES)" -rd blocks="$(SPARES_TILE)/final.gds" \
	  -rd empty="$(MACRO_NAMES)" -rd top=egid -rd out=$@ 2>&1 | tee $(@D)/gds.log

.PHONY: egid_x28_gated-timeout-connect egid_x28_gated-timeout-cut egid_x28_gated-timeout-route \
  egid_x28_gated-timeout-final egid_x28_gated-timeout-gds
egid_x28_gated-timeout-connect: $(TIMEOUT)/connect.odb
egid_x28_gated-timeout-cut: $(TIMEOUT)/cut.def
egid_x28_gated-timeout-route: $(TIMEOUT)/route.odb
egid_x28_gated-timeout-final: $(TIMEOUT)/final.odb
egid_x28_gated-timeout-gds: $(TIMEOUT)/final.gds

# timing of every pin of the change's nets, on the 1.5 top and on the
# change, and the change's routing against the 1.5 top's
$(TIMEOUT)/routing_changes.txt: $(TIMEOUT)/final.odb scripts/compare_routing.py
	python3 scripts/compare_routing.py $(GATED)/final.def $(TIMEOUT)/final.def --held "$(SCORES_HELD_LAYERS)" --out $@

$(TIMEOUT)/touched_pins.txt: $(TIMEOUT)/routing_changes.txt
	awk '/^net / { sub(":", "", $$2); print $$2 }' $< | grep -v '^$$' > $@.nets
	python3 -c "import re,sys; nets=set(open('$@.nets').read().split()); text=open('$(TIMEOUT)/final.def').read(); \
	  body=text[text.index('\nNETS '):text.index('END NETS')]; \
	  [print(inst.replace('\\\\', '') + '/' + pin) for m in re.finditer(r'\n\s*- (\S+)((?:(?!\n\s*- ).)*)', body, re.S) \
	   if m.group(1) in nets for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', m.group(2).split('+')[0])]" > $@
	rm $@.nets

define timeout_touched
$(TIMEOUT)/touched_$(1).txt: $(2) $(TIMEOUT)/touched_pins.txt $(SCORES_TOUCHED_INPUTS)
	@echo "== egid_x28_gated/timeout pins of the change's nets on $(2)"
	env LEVEL=egid_x28_gated LEVEL_BUILD=$(TIMEOUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LEF_FILES="$(egid_x28_spares_LEF_FILES)" LIB_FILES="$(egid_x28_spares_LIB_FILES)" \
	  FAST_LIB_FILES="$(egid_x28_spares_FAST_LIB_FILES)" DONT_USE="$(DONT_USE)" TIMING_HOOK=$(PNR_TIMING_HOOK) \
	  STAGE_HOOK=$(PNR_STAGE_HOOK) DB=$(2) PINS=$(TIMEOUT)/touched_pins.txt OUT=$$@ \
	  $(PNR) $(SCORES_FLOW)/touched.tcl > $(TIMEOUT)/touched_$(1).log 2>&1 || { tail -n 5 $(TIMEOUT)/touched_$(1).log; exit 1; }
	@cat $$@
endef
$(eval $(call timeout_touched,1_5,$(GATED)/final.odb))
$(eval $(call timeout_touched,1_6,$(TIMEOUT)/final.odb))

.PHONY: egid_x28_gated-timeout-touched
egid_x28_gated-timeout-touched: $(TIMEOUT)/touched_1_5.txt $(TIMEOUT)/touched_1_6.txt

# a picture of the change's window with the cut and added wires marked
$(TIMEOUT)/change.png: $(TIMEOUT)/routing_changes.txt scripts/change_picture.py $(TIMEOUT_FLOW)/pins.txt
	python3 scripts/change_picture.py --def $(TIMEOUT)/final.def --lef $(egid_x28_spares_LEF_FILES) --changes $< \
	  --mark $$(awk '!/^#/ && NF { print $$1 }' $(TIMEOUT_FLOW)/pins.txt | sort -u) \
	  --title "egid_x28_gated, release 1.6: the change's window (run timeout_eco_1_6)" --scale 60 --out $(TIMEOUT)/change.svg
	convert -font DejaVu-Sans $(TIMEOUT)/change.svg $@

.PHONY: egid_x28_gated-timeout-picture
egid_x28_gated-timeout-picture: $(TIMEOUT)/change.png

# A later change on the routed 1.6 top must start from the released 1.6
# layout, whose DEF digest runs/release_1_6_def.sha256 keeps.
.PHONY: release-1.6-check
release-1.6-check: $(TIMEOUT)/final.odb runs/release_1_6_def.sha256
	@echo "== routed 1.6 DEF against the 1.6 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_6_def.sha256
