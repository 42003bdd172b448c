# project checks of releases 1.5 and 1.6
# The level's layout, the 1.6 top, gets the 1.4 top's drop-in checks, run
# with its own folder in the place of the grade top's. The 1.5 ECO under it
# keeps checks of its own: the generated lists of changed clock drivers and
# removed fillers against the ECO's record, and its memory paths.
GATED_SIGNOFF := $(BUILD)/signoff/egid_x28_gated

# final layout check
.PHONY: egid_x28_gated-final-check
egid_x28_gated-final-check: $(TIMEOUT)/final.odb $(SPARES_TILE_LEF) $(SPARES_TILE_CHAINS)
	@echo "== egid_x28_gated layout check, final"
	env LEVEL=egid_x28 STAGE=final DEF=$(TIMEOUT)/final.def LEF_FILES="$(egid_x28_spares_LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

# top flat timing, clock latency and clock at integration
GATED_TOP_CHECKS := egid_x28_gated-flat-timing egid_x28_gated-clock-latency
.PHONY: $(GATED_TOP_CHECKS)
$(GATED_TOP_CHECKS): private X28_TOP := $(TIMEOUT)
$(GATED_TOP_CHECKS): private X28_TILE := $(SPARES_TILE)
$(GATED_TOP_CHECKS): private X28_TILE_VIEWS := $(SPARES_TILE_VIEWS)
$(GATED_TOP_CHECKS): private egid_x28_SIGNOFF := $(GATED_SIGNOFF)
$(GATED_TOP_CHECKS): private egid_x28_LEF_FILES := $(egid_x28_spares_LEF_FILES)
gated_flat_inputs = $(TIMEOUT)/final.odb $(SPARES_TILE)/final.odb \
  $(foreach corner,$(1),$(SPARES_TILE_VIEWS)/egid_tile_$(corner).lib $(call x28_view_libs,$(corner)))
egid_x28_gated-flat-timing: $(call gated_flat_inputs,$(X28_FLAT_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC)
	$(foreach corner,$(X28_FLAT_CORNERS),$(call x28_flat_run,flat_timing.tcl,flat_timing,$(corner),))
egid_x28_gated-clock-latency: $(call gated_flat_inputs,$(X28_CLOCK_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC) \
    scripts/port_clock.tcl scripts/signoff_parasitics.py runs/release_1_1_def.sha256
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS)))
	$(x28_release_1_1)
	python3 scripts/signoff_parasitics.py $(X28_FLOOR_SIGNOFF) --def $(FLOOR)/final.def --corners $(X28_CLOCK_CORNERS)
	python3 scripts/signoff_parasitics.py $(egid_x28_SIGNOFF) --def $(X28_TOP)/final.def --corners $(X28_CLOCK_CORNERS)
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_port_corner,$(corner)))

# top scan shift
# The chains, traced on the finished top through the spares tile's chains,
# must keep their 1.1 lengths and so their inversion.
$(TIMEOUT)/scan_lengths.txt: $(TIMEOUT)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(SPARES_TILE_CHAINS)
	env DEF=$(TIMEOUT)/final.def LEF_FILES="$(egid_x28_spares_LEF_FILES)" BLOCK_CHAINS=$(SPARES_TILE_CHAINS) OUT=$@ \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $@

GATED_SHIFT_FILES := $(BUILD)/cells/asap7_all.v $(SPARES_TILE)/final.v $(TIMEOUT)/final.v \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/egid_shift_tb.sv

.PHONY: egid_x28_gated-scan-shift
egid_x28_gated-scan-shift: $(TIMEOUT)/scan_lengths.txt $(SPARES_TILE)/final.odb $(BUILD)/cells/asap7_all.v \
    tb/egid_shift_tb.sv runs/release_1_1_def.sha256
	$(x28_release_1_1)
	@echo "== release 1.1 scan chains"
	rm -f $(TIMEOUT)/scan_lengths_1_1.txt
	env DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" BLOCK_CHAINS=$(TILE_CHAINS) \
	  OUT=$(TIMEOUT)/scan_lengths_1_1.txt \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $(TIMEOUT)/scan_lengths_1_1.txt
	@echo "== egid_x28_gated scan chains against release 1.1"
	diff $(TIMEOUT)/scan_lengths_1_1.txt $(TIMEOUT)/scan_lengths.txt
	@echo "== egid_x28_gated scan shift"
	$(SIM_NETLIST) $(GATED_SHIFT_FILES) --top egid_shift_tb $$(cat $(TIMEOUT)/scan_lengths.txt) \
	  2>&1 | tee $(TIMEOUT)/shift.log
	@tail -n 1 $(TIMEOUT)/shift.log | grep -qx 'SHIFT PASS'

# The generated lists against the 1.5 ECO's record. The sign-off
# configuration of 1.5, which excepted each listed driver from its frozen
# check against the 1.4 top, is at tag v1.5; the level's configuration now
# holds the 1.6 top to the 1.5 top.
.PHONY: egid_x28_gated-drivers-check
egid_x28_gated-drivers-check: $(GATED)/final.odb signoff/egid_x28_gated.toml
	@echo "== egid_x28_gated changed clock drivers against the ECO's record"
	diff <(grep -v '^#' $(GATED)/changed_drivers.txt) <(grep -v '^#' signoff/egid_x28_gated_changed_drivers.txt)
	@echo "equal: signoff/egid_x28_gated_changed_drivers.txt"

.PHONY: egid_x28_gated-fillers-check
egid_x28_gated-fillers-check: $(GATED)/final.odb flow/egid_floor/frozen_fillers.py
	python3 flow/egid_floor/frozen_fillers.py --level egid_x28_gated --check $(GATED)/removed_fillers.txt \
	  signoff/egid_x28_gated_removed_fillers.txt

# all of the level's own checks, those of 1.6 last: the routed 1.5 DEF
# against its release, the change's routing and the timing of its pins,
# case loadwait on the 1.5 RTL and the timeout's edges
.PHONY: egid_x28_gated-checks
egid_x28_gated-checks: egid_x28_gated-final-check egid_x28_gated-drivers-check egid_x28_gated-fillers-check \
  egid_x28_gated-memory-paths $(GATED_TOP_CHECKS) egid_x28_gated-scan-shift egid_x28_gated-bench-rtl \
  egid_x28_gated-checker-fails egid_x28_gated-xcheck-rtl release-1.5-check egid_x28_gated-timeout-touched \
  egid_x28_gated-loadwait-1-5 egid_x28_gated-timeout-edges
