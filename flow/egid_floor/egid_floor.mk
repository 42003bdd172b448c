# egid release 1.1: the score floor as an ECO on the routed 1.0 top

# patched sources
# The 1.0 sources stay as they are. The ECO's RTL, reference model, cases
# and bench are a copy with the patches of eco/ applied, and the patched
# model writes the cases again there.
FLOOR := $(BUILD)/egid_floor
FLOOR_SOURCE := $(FLOOR)/source
FLOOR_PATCHES := $(sort $(wildcard eco/*.patch))
FLOOR_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/cells/*.sv macros/*.sv tests/cases/*.txt))

$(FLOOR_SOURCE)/source.digest: $(FLOOR_PATCHES) $(FLOOR_ORIGINALS) FORCE
	$(digest)

$(FLOOR_SOURCE)/done: $(FLOOR_SOURCE)/source.digest
	@echo "== egid_floor patched sources"
	rm -rf $(FLOOR_SOURCE)/rtl $(FLOOR_SOURCE)/model $(FLOOR_SOURCE)/tb $(FLOOR_SOURCE)/tests $(FLOOR_SOURCE)/macros
	mkdir -p $(FLOOR_SOURCE)/tests
	cp -r rtl model tb macros $(FLOOR_SOURCE)/
	cp -r tests/cases $(FLOOR_SOURCE)/tests/
	for patch in $(FLOOR_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(FLOOR_SOURCE) < $$patch || exit 1; \
	done
	cd $(FLOOR_SOURCE) && python3 model/gen_cases.py > gen_cases.log
	touch $@

.PHONY: egid_floor-source
egid_floor-source: $(FLOOR_SOURCE)/done

# Synthesize the patched top, which sign-off's equivalence check compares
# with the ECO's netlist, and the floor unit alone, whose cells the ECO
# adds to the routed 1.0 top.
egid_floor_RTL = $(egid_RTL:rtl/%=$(FLOOR_SOURCE)/rtl/%) $(FLOOR_SOURCE)/rtl/egid_score_floor.sv
FLOOR_UNIT_RTL = $(FLOOR_SOURCE)/rtl/egid_pkg.sv $(FLOOR_SOURCE)/rtl/egid_score_floor.sv \
  flow/egid_floor/floor_unit.sv

$(FLOOR)/%: private DIGEST_SETTINGS = $(THREADS) $(DONT_USE) $(SYNTH_VERSION) $(PNR_VERSION)
$(FLOOR)/%: private LEF_FILES = $(egid_LEF_FILES)
$(FLOOR)/%: private LIB_FILES = $(egid_LIB_FILES)
$(FLOOR)/%: private FAST_LIB_FILES = $(egid_FAST_LIB_FILES)

$(FLOOR)/synth.digest: $(FLOOR_SOURCE)/done $(egid_SDC) tools/synth.tcl $(egid_LIB_FILES) FORCE
	$(digest)

$(FLOOR)/synth.v: $(FLOOR)/synth.digest
	@echo "== egid_floor synth"
	env TOP=egid LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(LIB_FILES)" RTL_FILES="$(egid_floor_RTL)" SDC_FILE=$(firstword $(egid_SDC)) \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(FLOOR)/unit/synth.digest: $(FLOOR_SOURCE)/done flow/egid_floor/floor_unit.sv \
    flow/egid_floor/floor_unit.sdc tools/synth.tcl $(LIB_FILES) FORCE
	$(digest)

$(FLOOR)/unit/synth.v: $(FLOOR)/unit/synth.digest
	@echo "== egid_floor unit synth"
	env TOP=egid_floor_unit LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(LIB_FILES)" RTL_FILES="$(FLOOR_UNIT_RTL)" SDC_FILE=flow/egid_floor/floor_unit.sdc \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: egid_floor-synth
egid_floor-synth: $(FLOOR)/synth.v $(FLOOR)/unit/synth.v

$(FLOOR)/unit/cells.tcl: $(FLOOR)/unit/synth.v flow/egid_floor/unit_cells.py
	python3 flow/egid_floor/unit_cells.py $< $@

# ECO stages
# Each stage is a script of its own on the database of the one before, and
# saves its own, starting from the routed 1.0 top.
FLOOR_COMMON := flow/common.tcl flow/egid_floor/common.tcl flow/egid_floor/config.tcl \
  flow/egid/config.tcl $(PNR_TIMING_HOOK) $(PNR_STAGE_HOOK) tools/tools.mk
$(FLOOR)/%: private LEVEL := egid
$(FLOOR)/%: private STAGE_SCRIPT = flow/egid_floor/$(STAGE).tcl

# floor_stage(stage, previous database, more inputs)
define floor_stage
$(FLOOR)/$(1).digest: $(2) flow/egid_floor/$(1).tcl $(FLOOR_COMMON) $(3) FORCE
	$$(digest)

$(FLOOR)/$(1).odb: STAGE := $(1)
$(FLOOR)/$(1).odb: $(FLOOR)/$(1).digest
	$$(layout_stage)

.PHONY: egid_floor-$(1)
egid_floor-$(1): $(FLOOR)/$(1).odb
endef

$(eval $(call floor_stage,netlist,$(BUILD)/egid/final.odb,$(FLOOR)/unit/cells.tcl))
$(eval $(call floor_stage,place,$(FLOOR)/netlist.odb))
$(eval $(call floor_stage,clock,$(FLOOR)/place.odb,$(egid_SDC)))
$(eval $(call floor_stage,scan,$(FLOOR)/clock.odb,scripts/scan_trace.tcl flow/egid/chains.tcl $(TILE_CHAINS)))
$(eval $(call floor_stage,repair,$(FLOOR)/scan.odb,flow/scenes.tcl $(egid_SDC) constraints/egid_shift.sdc $(egid_FAST_LIB_FILES)))
$(eval $(call floor_stage,route,$(FLOOR)/repair.odb,flow/scenes.tcl $(egid_SDC) constraints/egid_shift.sdc $(egid_FAST_LIB_FILES)))
$(eval $(call floor_stage,eco,$(FLOOR)/route.odb,flow/scenes.tcl $(egid_SDC) constraints/egid_shift.sdc $(egid_FAST_LIB_FILES)))
$(FLOOR)/final.digest: $(FLOOR)/eco.odb flow/egid_floor/finish.tcl $(FLOOR_COMMON) flow/scenes.tcl flow/egid/clock.tcl \
    $(egid_SDC) constraints/egid_shift.sdc $(egid_FAST_LIB_FILES) FORCE
	$(digest)

$(FLOOR)/final.odb: STAGE := finish
$(FLOOR)/final.odb: $(FLOOR)/final.digest
	$(layout_stage)

# The GDS takes each tile's from the tile's 1.0 GDS, as the 1.0 top does.
$(FLOOR)/final.gds: $(FLOOR)/final.odb flow/egid/gds.py $(BUILD)/klayout.lyt $(BUILD)/egid_tile/final.gds
	@echo "== egid_floor gds"
	klayout -zz -r flow/egid/gds.py -rd tech=$(BUILD)/klayout.lyt -rd lefs="$(LEF_FILES)" \
	  -rd layout_def=$(@D)/final.def -rd cells="$(GDS_FILES)" -rd blocks="$(BUILD)/egid_tile/final.gds" \
	  -rd empty="$(MACRO_NAMES)" -rd top=egid -rd out=$@ 2>&1 | tee $(@D)/gds.log

.PHONY: egid_floor-final egid_floor-gds
egid_floor-final: $(FLOOR)/final.odb
egid_floor-gds: $(FLOOR)/final.gds

# signoff/egid_floor_removed_fillers.txt lists the fillers that the ECO removed.
# egid_floor-fillers writes them there after a change of the window, and
# egid_floor-fillers-check holds the committed list to the build.
.PHONY: egid_floor-fillers egid_floor-fillers-check
egid_floor-fillers: $(FLOOR)/final.odb flow/egid_floor/frozen_fillers.py
	python3 flow/egid_floor/frozen_fillers.py $(FLOOR)/removed_fillers.txt signoff/egid_floor_removed_fillers.txt

egid_floor-fillers-check: $(FLOOR)/final.odb flow/egid_floor/frozen_fillers.py
	python3 flow/egid_floor/frozen_fillers.py --check $(FLOOR)/removed_fillers.txt signoff/egid_floor_removed_fillers.txt

# project checks of the ECO top
# The same checks as the 1.0 top's, on the ECO's layout and netlist, with
# the patched RTL for the four-state reset check.
.PHONY: egid_floor-checks egid_floor-final-check egid_floor-flat-timing egid_floor-clock-latency \
  egid_floor-scan-shift egid_floor-pin-check egid_floor-xcheck-rtl
egid_floor-checks: egid_floor-gds $(FLOOR)/synth.v egid_floor-final-check egid_floor-flat-timing egid_floor-clock-latency \
  egid_floor-scan-shift egid_floor-pin-check egid_floor-xcheck-rtl egid_floor-fillers-check

egid_floor-final-check: $(FLOOR)/final.odb
	@echo "== egid_floor layout check, final"
	env LEVEL=egid STAGE=final DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

egid_floor-flat-timing: $(FLOOR)/final.odb $(BUILD)/egid_tile/final.odb $(TILE_VIEW_FILES)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,flat_timing.tcl,flat_timing,$(corner),,$(FLOOR)))

egid_floor-clock-latency: $(FLOOR)/final.odb $(BUILD)/egid_tile/final.odb $(TILE_VIEW_FILES)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS),$(FLOOR)))
	@cat $(FLOOR)/reports/clock_leaves.rpt $(FLOOR)/reports/floor_clock.rpt

# The chain lengths, and so their inversion, come from a trace of the
# finished ECO database.
$(FLOOR)/scan_lengths.txt: $(FLOOR)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(TILE_CHAINS)
	env DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" BLOCK_CHAINS=$(TILE_CHAINS) OUT=$@ \
	  openroad -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $@

egid_floor-scan-shift: $(FLOOR)/scan_lengths.txt $(BUILD)/egid_tile/final.odb $(BUILD)/cells/asap7_lvt.v \
    tb/egid_shift_tb.sv
	@echo "== egid_floor scan shift"
	$(SIM_NETLIST) $(subst $(BUILD)/egid/final.v,$(FLOOR)/final.v,$(SHIFT_FILES)) --top egid_shift_tb \
	  $$(cat $(FLOOR)/scan_lengths.txt) 2>&1 | tee $(FLOOR)/shift.log
	@tail -n 1 $(FLOOR)/shift.log | grep -qx 'SHIFT PASS'

egid_floor-pin-check: $(PIN_ORDER_OUT) $(FLOOR)/final.odb scripts/pin_check.tcl
	@echo "== egid_floor pin check"
	env DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" \
	  PIN_FILES="$(foreach edge,$(PIN_ORDER_EDGES),$(edge) doc/pins/egid_$(edge).txt $(PIN_ORDER_BUILD)/egid_$(edge).txt)" \
	  openroad -exit -no_init -no_splash scripts/pin_check.tcl 2>&1 | grep -v '^\[INFO ODB'

FLOOR_SIM_FILES = $(filter-out %/egid_icg.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/egid_floor.json'))['files']))")) \
  $(FLOOR_SOURCE)/rtl/egid_icg.sv macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  $(FLOOR_SOURCE)/tb/cells/ICGx1_ASAP7_75t_L.sv $(FLOOR_SOURCE)/tb/egid_tb.sv

egid_floor-xcheck-rtl: $(FLOOR_SOURCE)/done
	@mkdir -p $(FLOOR)/xcheck
	@printf '%s\n' $(FLOOR_SIM_FILES) > $(FLOOR)/xcheck/rtl.f
	@for run in $(XCHECK_RUNS); do \
	  echo "== four-state reset check, patched RTL, run $$run"; \
	  $(SIM) -f $(FLOOR)/xcheck/rtl.f --top egid_tb +test=$$run +case=$(FLOOR_SOURCE)/tests/cases/top_$$run.txt \
	    +period_ns=0.96 > $(FLOOR)/xcheck/rtl_$$run.log 2>&1 || { tail -n 20 $(FLOOR)/xcheck/rtl_$$run.log; exit 1; }; \
	  tail -n 1 $(FLOOR)/xcheck/rtl_$$run.log | grep -qx 'BENCH PASS' || { tail -n 20 $(FLOOR)/xcheck/rtl_$$run.log; exit 1; }; \
	  grep -E 'passed|BENCH' $(FLOOR)/xcheck/rtl_$$run.log | tail -n 2; \
	done

# a picture of the ECO's window with the added cells marked
$(FLOOR)/window.png: $(FLOOR)/final.odb scripts/window_picture.py
	python3 scripts/window_picture.py --def $(FLOOR)/final.def --lef $(egid_LEF_FILES) \
	  --kept $(FLOOR)/released_cells.txt --title "egid_floor" --out $(FLOOR)/window.svg \
	  --window $$(sed -n 's/^set eco_window {\(.*\)}/\1/p' flow/egid_floor/config.tcl)
	convert $(FLOOR)/window.svg $@

.PHONY: egid_floor-picture
egid_floor-picture: $(FLOOR)/window.png

# the whole sign-off of the ECO top, with the hardened 1.0 tile, against
# the patched top's synthesis
.PHONY: egid_floor-signoff
egid_floor-signoff: $(FLOOR)/final.gds $(FLOOR)/synth.v
	signoff run signoff/egid_floor.toml --out $(BUILD)/signoff/egid_floor -j 4 $(SIGNOFF_OPTIONS)
