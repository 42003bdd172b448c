# project checks of release 1.3

# The spares levels get every check of the grade. The final layout checks
# leave the spare cells out of the chain and scan enable checks, since the
# spare flops stay off the chains. The top's timing, clock and drop checks
# run the grade's recipes with the spares levels' folders in the place of
# the grade's.

# spare groups: count, mix, area and the spare flops' clock
SPARES_AREA_LIMIT := 2.0

define spares_inventory_check
@echo "== $(1) spare groups"
python3 scripts/check_spares.py $(BUILD)/$(1)/spares.txt --group $(SPARES_GROUP) \
  --groups $$(sed -n 's/^groups = //p' flow/$(1)/find.toml) --max-area-pct $(SPARES_AREA_LIMIT)
endef

.PHONY: egid_tile_x28_spares-spares-check egid_x28_spares-spares-check
egid_tile_x28_spares-spares-check: $(SPARES_TILE)/final.odb scripts/check_spares.py
	$(call spares_inventory_check,egid_tile_x28_spares)

egid_x28_spares-spares-check: $(SPARES_TOP)/final.odb scripts/check_spares.py
	$(call spares_inventory_check,egid_x28_spares)

# final layout checks
.PHONY: egid_tile_x28_spares-final-check egid_x28_spares-final-check
egid_tile_x28_spares-final-check: $(SPARES_TILE)/final.odb
	@echo "== egid_tile_x28_spares layout check, final"
	env LEVEL=egid_tile_x28 STAGE=final DEF=$(SPARES_TILE)/final.def LEF_FILES="$(X28_LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

egid_x28_spares-final-check: $(SPARES_TOP)/final.odb $(SPARES_TILE_LEF) $(SPARES_TILE_CHAINS)
	@echo "== egid_x28_spares layout check, final"
	env LEVEL=egid_x28 STAGE=final DEF=$(SPARES_TOP)/final.def LEF_FILES="$(egid_x28_spares_LEF_FILES)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1 | grep -v '^\[INFO ODB'

# tile scan shift
# The bench shifts through two chains of N / 2 and N - N / 2 flops. N is
# the sum of the chain lengths that the views traced on the finished
# layout, not a count of scan flops, which would take in the spares, and
# the traced lengths must be the bench's split.
.PHONY: egid_tile_x28_spares-shift
egid_tile_x28_spares-shift: $(SPARES_TILE)/final.odb $(SPARES_TILE_CHAINS) $(BUILD)/cells/asap7_all.v \
    tb/egid_tile_shift_tb.sv
	@echo "== egid_tile_x28_spares scan shift"
	lengths=$$(awk '!/^#/ && NF { print $$3 }' $(SPARES_TILE_CHAINS)); \
	  set -- $$lengths; test $$# -eq 2 || { echo "shift: $$# chains traced, 2 expected"; exit 1; }; \
	  flops=$$(($$1 + $$2)); \
	  test $$1 -eq $$((flops / 2)) -a $$2 -eq $$((flops - flops / 2)) \
	    || { echo "shift: traced chains of $$1 and $$2 flops are not the bench's split of $$flops"; exit 1; }; \
	  echo "shift: traced chains of $$1 and $$2 flops"; \
	  $(SIM_NETLIST) $(BUILD)/cells/asap7_all.v $(SPARES_TILE)/final.v tb/egid_tile_shift_tb.sv \
	    --top egid_tile_shift_tb +flops=$$flops 2>&1 | tee $(SPARES_TILE)/shift.log
	@tail -n 1 $(SPARES_TILE)/shift.log | grep -qx 'SHIFT PASS'

# top flat timing, clock latency and clock at integration
SPARES_TOP_CHECKS := egid_x28_spares-flat-timing egid_x28_spares-clock-latency
.PHONY: $(SPARES_TOP_CHECKS)
$(SPARES_TOP_CHECKS) egid_x28_spares-placed-drop: private X28_TOP := $(SPARES_TOP)
$(SPARES_TOP_CHECKS): private X28_TILE := $(SPARES_TILE)
$(SPARES_TOP_CHECKS): private X28_TILE_VIEWS := $(SPARES_TILE_VIEWS)
$(SPARES_TOP_CHECKS): private egid_x28_SIGNOFF := $(BUILD)/signoff/egid_x28_spares
$(SPARES_TOP_CHECKS): private egid_x28_LEF_FILES := $(egid_x28_spares_LEF_FILES)

spares_flat_inputs = $(SPARES_TOP)/final.odb $(SPARES_TILE)/final.odb \
  $(foreach corner,$(1),$(SPARES_TILE_VIEWS)/egid_tile_$(corner).lib $(call x28_view_libs,$(corner)))

egid_x28_spares-flat-timing: $(call spares_flat_inputs,$(X28_FLAT_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC)
	$(foreach corner,$(X28_FLAT_CORNERS),$(call x28_flat_run,flat_timing.tcl,flat_timing,$(corner),))

egid_x28_spares-clock-latency: $(call spares_flat_inputs,$(X28_CLOCK_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC) \
    scripts/port_clock.tcl scripts/signoff_parasitics.py runs/release_1_1_def.sha256
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS)))
	$(x28_release_1_1)
	python3 scripts/signoff_parasitics.py $(X28_FLOOR_SIGNOFF) --def $(FLOOR)/final.def --corners $(X28_CLOCK_CORNERS)
	python3 scripts/signoff_parasitics.py $(egid_x28_SIGNOFF) --def $(X28_TOP)/final.def --corners $(X28_CLOCK_CORNERS)
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_port_corner,$(corner)))

# top scan shift
# The chains, traced on the finished spares top through the spares tile's
# chains, must keep their 1.1 lengths and so their inversion.
$(SPARES_TOP)/scan_lengths.txt: $(SPARES_TOP)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(SPARES_TILE_CHAINS)
	env DEF=$(SPARES_TOP)/final.def LEF_FILES="$(egid_x28_spares_LEF_FILES)" BLOCK_CHAINS=$(SPARES_TILE_CHAINS) OUT=$@ \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $@

SPARES_SHIFT_FILES := $(BUILD)/cells/asap7_all.v $(SPARES_TILE)/final.v $(SPARES_TOP)/final.v \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/egid_shift_tb.sv

.PHONY: egid_x28_spares-scan-shift
egid_x28_spares-scan-shift: $(SPARES_TOP)/scan_lengths.txt $(SPARES_TILE)/final.odb $(BUILD)/cells/asap7_all.v \
    tb/egid_shift_tb.sv runs/release_1_1_def.sha256
	$(x28_release_1_1)
	@echo "== release 1.1 scan chains"
	rm -f $(SPARES_TOP)/scan_lengths_1_1.txt
	env DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" BLOCK_CHAINS=$(TILE_CHAINS) \
	  OUT=$(SPARES_TOP)/scan_lengths_1_1.txt \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $(SPARES_TOP)/scan_lengths_1_1.txt
	@echo "== egid_x28_spares scan chains against release 1.1"
	diff $(SPARES_TOP)/scan_lengths_1_1.txt $(SPARES_TOP)/scan_lengths.txt
	@echo "== egid_x28_spares scan shift"
	$(SIM_NETLIST) $(SPARES_SHIFT_FILES) --top egid_shift_tb $$(cat $(SPARES_TOP)/scan_lengths.txt) \
	  2>&1 | tee $(SPARES_TOP)/shift.log
	@tail -n 1 $(SPARES_TOP)/shift.log | grep -qx 'SHIFT PASS'

# supply drop of the finished spares top, estimated as for the grade's
# placement, with each tile at the power of the spares tile's sign-off run
SPARES_DROP := $(SPARES_TOP)/placed_drop
.PHONY: egid_x28_spares-placed-drop
egid_x28_spares-placed-drop: $(SPARES_TOP)/final.odb scripts/placed_drop.tcl signoff/egid_bumps.toml \
    $(X28_FLOOR_SIGNOFF)/report.json $(BUILD)/signoff/egid_tile_x28_spares/report.json
	@echo "== egid_x28_spares supply drop, estimated on the finished layout"
	@mkdir -p $(SPARES_DROP)
	env LEF_FILES="$(egid_x28_spares_LEF_FILES)" LIB_FILES="$(egid_x28_spares_LIB_FILES)" DEF=$(SPARES_TOP)/final.def \
	  REFERENCE_POWER=$(X28_FLOOR_SIGNOFF)/power/instances.tsv POWER_SCALE=$(X28_DROP_SCALE) \
	  BLOCK=egid_tile BLOCK_POWER=$(call signoff_watts,$(BUILD)/signoff/egid_tile_x28_spares/report.json) \
	  BUMPS=signoff/egid_bumps.toml DROP_LIMIT=$(X28_DROP_LIMIT) OUT_DIR=$(SPARES_DROP) \
	  $(PNR) scripts/placed_drop.tcl > $(SPARES_DROP)/drop.log 2>&1 || { tail -n 5 $(SPARES_DROP)/drop.log; exit 1; }
	@grep '^drop:' $(SPARES_DROP)/drop.log

# all of release 1.3's own checks
.PHONY: egid_tile_x28_spares-checks egid_x28_spares-checks spares-checks
egid_tile_x28_spares-checks: egid_tile_x28_spares-spares-check egid_tile_x28_spares-final-check \
  egid_tile_x28_spares-shift egid_tile_x28_spares-lef-check egid_tile_x28_spares-fillers-check
egid_x28_spares-checks: egid_x28_spares-spares-check egid_x28_spares-final-check egid_x28_spares-placed-drop \
  $(SPARES_TOP_CHECKS) egid_x28_spares-scan-shift egid_x28_spares-fillers-check
spares-checks: egid_tile_x28_spares-checks egid_x28_spares-checks
