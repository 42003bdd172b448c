# project checks of releases 1.1.1 to 1.4.1
# Each change gets the checks of the release it mends, run with its own
# folder in the place of the release's, and those of 1.6's change: the
# routing against the release's top with the held layers, and, where spares
# serve, the spare inventory against the pin table. The clock checks read
# the parasitics of the change's own sign-off run, so they come after it.

# timeout_common_checks(level, folder, release's top, settings level,
# views)
define timeout_common_checks
.PHONY: $(1)-final-check $(1)-routing-check
$(1)-final-check: $(2)/final.odb
	@echo "== $(1) layout check, final"
	env LEVEL=$(4) STAGE=final DEF=$(2)/final.def LEF_FILES="$$($(5)_LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

$(1)-routing-check: $(2)/routing_changes.txt
	@echo "== $(1) routing against the top it starts from"
	@grep -v '^  ' $$<
	@grep -q '^held layers .*: 0 changes$$$$' $$<
endef

$(eval $(call timeout_common_checks,egid_floor_timeout,$(FLOOR)/timeout,$(FLOOR),egid,egid))
$(eval $(call timeout_common_checks,egid_x28_timeout,$(X28_TOP)/timeout,$(X28_TOP),egid_x28,egid_x28))
$(eval $(call timeout_common_checks,egid_x28_spares_timeout,$(SPARES_TOP)/timeout,$(SPARES_TOP),egid_x28,egid_x28_spares))
$(eval $(call timeout_common_checks,egid_x28_scores_timeout,$(SCORES)/timeout,$(SCORES),egid_x28,egid_x28_spares))

# release 1.1.1: the 1.1 top's checks
FLOOR_TIMEOUT := $(FLOOR)/timeout

.PHONY: egid_floor_timeout-flat-timing egid_floor_timeout-clock-latency egid_floor_timeout-scan-shift
egid_floor_timeout-flat-timing: $(FLOOR_TIMEOUT)/final.odb $(BUILD)/egid_tile/final.odb $(TILE_VIEW_FILES)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,flat_timing.tcl,flat_timing,$(corner),,$(FLOOR_TIMEOUT)))

egid_floor_timeout-clock-latency: $(FLOOR_TIMEOUT)/final.odb $(BUILD)/egid_tile/final.odb $(TILE_VIEW_FILES)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS),$(FLOOR_TIMEOUT)))

# The chains must keep the 1.1 top's lengths, and so their inversion.
$(FLOOR_TIMEOUT)/scan_lengths.txt: $(FLOOR_TIMEOUT)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(TILE_CHAINS)
	env DEF=$(FLOOR_TIMEOUT)/final.def LEF_FILES="$(egid_LEF_FILES)" BLOCK_CHAINS=$(TILE_CHAINS) OUT=$@ \
	  openroad -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $@

egid_floor_timeout-scan-shift: $(FLOOR_TIMEOUT)/scan_lengths.txt $(FLOOR)/scan_lengths.txt $(BUILD)/egid_tile/final.odb \
    $(BUILD)/cells/asap7_lvt.v tb/egid_shift_tb.sv
	@echo "== egid_floor_timeout scan chains against release 1.1"
	diff $(FLOOR)/scan_lengths.txt $(FLOOR_TIMEOUT)/scan_lengths.txt
	@echo "== egid_floor_timeout scan shift"
	$(SIM_NETLIST) $(subst $(BUILD)/egid/final.v,$(FLOOR_TIMEOUT)/final.v,$(SHIFT_FILES)) --top egid_shift_tb \
	  $$(cat $(FLOOR_TIMEOUT)/scan_lengths.txt) 2>&1 | tee $(FLOOR_TIMEOUT)/shift.log
	@tail -n 1 $(FLOOR_TIMEOUT)/shift.log | grep -qx 'SHIFT PASS'

.PHONY: egid_floor_timeout-checks
egid_floor_timeout-checks: release-1.1-check egid_floor_timeout-final-check egid_floor_timeout-routing-check \
  egid_floor_timeout-touched egid_floor_timeout-flat-timing egid_floor_timeout-clock-latency \
  egid_floor_timeout-scan-shift

# releases 1.2.1 to 1.4.1: the grade tops' checks
# timeout_x28_checks(level, folder, tile folder, tile views, views)
define timeout_x28_checks
$(1)_TOP_CHECKS := $(1)-flat-timing $(1)-clock-latency
.PHONY: $$($(1)_TOP_CHECKS) $(1)-scan-shift $(1)-checks
$$($(1)_TOP_CHECKS): private X28_TOP := $(2)
$$($(1)_TOP_CHECKS): private X28_TILE := $(3)
$$($(1)_TOP_CHECKS): private X28_TILE_VIEWS := $(4)
$$($(1)_TOP_CHECKS): private egid_x28_SIGNOFF := $(BUILD)/signoff/$(1)
$$($(1)_TOP_CHECKS): private egid_x28_LEF_FILES := $$($(5)_LEF_FILES)
$(1)-flat-timing: $(2)/final.odb $(3)/final.odb \
    $(foreach corner,$(X28_FLAT_CORNERS),$(4)/egid_tile_$(corner).lib $(call x28_view_libs,$(corner))) \
    $(egid_x28_SDC) $(egid_x28_SHIFT_SDC)
	$(foreach corner,$(X28_FLAT_CORNERS),$$(call x28_flat_run,flat_timing.tcl,flat_timing,$(corner),))
$(1)-clock-latency: $(2)/final.odb $(3)/final.odb \
    $(foreach corner,$(X28_CLOCK_CORNERS),$(4)/egid_tile_$(corner).lib $(call x28_view_libs,$(corner))) \
    $(egid_x28_SDC) $(egid_x28_SHIFT_SDC) scripts/port_clock.tcl scripts/signoff_parasitics.py runs/release_1_1_def.sha256
	$(foreach corner,$(X28_CLOCK_CORNERS),$$(call x28_flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS)))
	$$(x28_release_1_1)
	python3 scripts/signoff_parasitics.py $(X28_FLOOR_SIGNOFF) --def $(FLOOR)/final.def --corners $(X28_CLOCK_CORNERS)
	python3 scripts/signoff_parasitics.py $(BUILD)/signoff/$(1) --def $(2)/final.def --corners $(X28_CLOCK_CORNERS)
	$(foreach corner,$(X28_CLOCK_CORNERS),$$(call x28_port_corner,$(corner)))

# The chains must keep the 1.1 top's lengths, and so their inversion.
$(2)/scan_lengths.txt: $(2)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(4)/egid_tile_chains.txt
	env DEF=$(2)/final.def LEF_FILES="$$($(5)_LEF_FILES)" BLOCK_CHAINS=$(4)/egid_tile_chains.txt OUT=$$@ \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $$@

$(1)-scan-shift: $(2)/scan_lengths.txt $(FLOOR)/scan_lengths.txt $(3)/final.odb $(BUILD)/cells/asap7_all.v \
    tb/egid_shift_tb.sv runs/release_1_1_def.sha256
	$$(x28_release_1_1)
	@echo "== $(1) scan chains against release 1.1"
	diff $(FLOOR)/scan_lengths.txt $(2)/scan_lengths.txt
	@echo "== $(1) scan shift"
	$(SIM_NETLIST) $(BUILD)/cells/asap7_all.v $(3)/final.v $(2)/final.v macros/fakeram7_128x64.sv \
	  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/egid_shift_tb.sv --top egid_shift_tb \
	  $$$$(cat $(2)/scan_lengths.txt) 2>&1 | tee $(2)/shift.log
	@tail -n 1 $(2)/shift.log | grep -qx 'SHIFT PASS'

$(1)-checks: $(1)-final-check $(1)-routing-check $(1)-touched $$($(1)_TOP_CHECKS) $(1)-scan-shift
endef

$(eval $(call timeout_x28_checks,egid_x28_timeout,$(X28_TOP)/timeout,$(X28_TILE),$(X28_TILE_VIEWS),egid_x28))
$(eval $(call timeout_x28_checks,egid_x28_spares_timeout,$(SPARES_TOP)/timeout,$(SPARES_TILE),$(SPARES_TILE_VIEWS),egid_x28_spares))
$(eval $(call timeout_x28_checks,egid_x28_scores_timeout,$(SCORES)/timeout,$(SPARES_TILE),$(SPARES_TILE_VIEWS),egid_x28_spares))

egid_x28_timeout-checks: release-1.2-check
egid_x28_spares_timeout-checks: release-1.3-check egid_x28_spares_timeout-spares-check
egid_x28_scores_timeout-checks: release-1.4-check egid_x28_scores_timeout-spares-check

# spares used, against the pin table and the inventory of the top the
# change starts from
.PHONY: egid_x28_spares_timeout-spares-check egid_x28_scores_timeout-spares-check
egid_x28_spares_timeout-spares-check: $(SPARES_TOP)/timeout/final.odb scripts/check_spares_used.py
	@echo "== egid_x28_spares_timeout spares used"
	python3 scripts/check_spares_used.py $(SPARES_TOP)/timeout/spares.txt --pins flow/egid_x28_spares/timeout/pins.txt \
	  --start $(SPARES_TOP)/spares.txt

egid_x28_scores_timeout-spares-check: $(SCORES)/timeout/final.odb scripts/check_spares_used.py
	@echo "== egid_x28_scores_timeout spares used"
	python3 scripts/check_spares_used.py $(SCORES)/timeout/spares.txt --pins flow/egid_x28_scores/timeout/pins.txt $(SCORES_FLOW)/pins.txt \
	  --start $(SCORES)/spares.txt

# the function checks of each change: case loadwait on the RTL of the
# release it mends and on its own, the timeout's edges and the four-state
# reset check on each family's RTL
egid_floor_timeout-checks: egid_floor_timeout-loadwait-before egid_floor_timeout-loadwait \
  egid_floor_timeout-timeout-edges egid_floor_timeout-xcheck-rtl
egid_x28_timeout-checks: egid_x28_timeout-loadwait-before egid_x28_timeout-loadwait
egid_x28_spares_timeout-checks: egid_x28_spares_timeout-loadwait-before egid_x28_spares_timeout-loadwait
egid_x28_scores_timeout-checks: egid_x28_scores_timeout-loadwait-before egid_x28_scores_timeout-loadwait \
  egid_x28_scores_timeout-timeout-edges egid_x28_scores_timeout-xcheck-rtl
