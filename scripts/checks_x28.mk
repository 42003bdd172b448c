# project checks of the 1.122 GHz grade

# The grade's levels get the checks of release 1.1 with their own
# libraries, constraints and tile views, and are held to release 1.1 where
# the grade must take its place in the chip. The references from release
# 1.1 are read from its finished layout in $(FLOOR), which must still be the
# released one, and from the parasitics of its sign-off run.
X28_FLOOR_SIGNOFF := $(BUILD)/signoff/egid_floor
X28_CHECKS := egid_x28-flat-timing egid_x28-clock-latency egid_x28-scan-shift

# Timing and chain tracing give the same figures at any thread count.
CHECK_THREADS := 4

# Hold $(FLOOR) to the routed DEF of the 1.1 release run.
define x28_release_1_1
@echo "== release 1.1 layout in $(FLOOR)"
cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_1_def.sha256
endef

# final layout check of the top
# The generic rule of the level runs scripts/check_layout.tcl on the routed
# top with the grade's cells, tile abstract and memories, which hands over
# to the top's own checks. These read the tile's chain lengths beside its
# abstract. The slices are checked in the tile's own final check.
egid_x28-final-check: $(X28_TILE_LEF) $(X28_TILE_CHAINS)

# flat timing and clock latency
# Both levels' routed netlists, flattened at one corner, with the grade's
# cells of all three threshold voltages and its own constraints.
X28_MODES := func constraints/egid_x28_func.sdc shift $(egid_x28_SHIFT_SDC)
x28_flat_env = CORNER=$(1) MODES="$(X28_MODES)" LEF_FILES="$(X28_LEF_FILES) $(MACRO_LEFS)" \
  LIB_FILES="$(call x28_view_libs,$(1)) $(MACRO_LIBS)" \
  TOP_NETLIST=$(X28_TOP)/final.v TOP_SPEF=$(X28_TOP)/final.spef \
  TILE_NETLIST=$(X28_TILE)/final.v TILE_SPEF=$(X28_TILE_VIEWS)/egid_tile_$(1).spef
x28_flat_inputs = $(X28_TOP)/final.odb $(X28_TILE)/final.odb \
  $(foreach corner,$(1),$(X28_TILE_VIEWS)/egid_tile_$(corner).lib $(call x28_view_libs,$(corner)))

# Run one flat script at one corner: the script, its report's name, the
# corner and the checks' own settings.
define x28_flat_run
@echo "== egid_x28 $(2) at $(3)"
env $(call x28_flat_env,$(3)) OUT=$(X28_TOP)/$(2)_$(3).rpt $(4) \
  $(PNR) -threads $(CHECK_THREADS) scripts/$(1) > $(X28_TOP)/$(2)_$(3).log 2>&1 \
  || { grep -E '^(flat|clock):|Error' $(X28_TOP)/$(2)_$(3).log; exit 1; }
@cat $(X28_TOP)/$(2)_$(3).rpt

endef

X28_FLAT_CORNERS := SS FF
X28_CLOCK_CORNERS := SS TT FF

.PHONY: $(X28_CHECKS)
egid_x28-flat-timing: $(call x28_flat_inputs,$(X28_FLAT_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC)
	$(foreach corner,$(X28_FLAT_CORNERS),$(call x28_flat_run,flat_timing.tcl,flat_timing,$(corner),))

# clock arrival at integration
# The chip's tree is built for release 1.1, so the grade must see the clock
# when 1.1 did: the registers' mean arrival, from which the port budgets
# count, within 5 ps of the figures of the integration notes, section Clock
# (sign-off's on the 1.1 top), and the port registers' own mean within 5 ps
# of the same check on the 1.1 layout. Its outputs must change no earlier
# than 1.1's at FF, whose output hold slack the same section gives.
X28_1_1_ARRIVAL_SS := 363.6
X28_1_1_ARRIVAL_TT := 275.1
X28_1_1_ARRIVAL_FF := 224.7
X28_MAX_ARRIVAL_SHIFT := 5
X28_MIN_OUTPUT_HOLD := 47.5

# The top is timed as sign-off times it, with the tiles and memories by
# their views, and from the parasitics of its sign-off run: the layout
# stage's own extraction reads the 1.1 top 1 to 3 ps early, and its output
# hold 1.3 ps short at FF. It runs in OpenROAD, whose timer takes an output
# delay's reference pin at its early arrival for hold, as sign-off does.
# The router's timer takes the late arrival less the common path, and reads
# the 1.1 top's output hold 27 ps short at SS.
X28_PORT_TIMER = openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash

# Time one top at one corner: the corner, the report's name, the module's
# settings and the limits.
define x28_port_clock
env CORNER=$(1) TOP=egid OUT=$(X28_TOP)/$(2)_$(1).rpt $(3) $(4) \
  $(X28_PORT_TIMER) scripts/port_clock.tcl > $(X28_TOP)/$(2)_$(1).log 2>&1 \
  || { grep -E '^port clock|Error' $(X28_TOP)/$(2)_$(1).log; exit 1; }
@grep '^port clock: ' $(X28_TOP)/$(2)_$(1).log
@cat $(X28_TOP)/$(2)_$(1).rpt

endef

x28_port_1_1 = LEF_FILES="$(egid_LEF_FILES)" \
  LIB_FILES="$(subst _SS_,_$(1)_,$(LIB_FILES)) $(TILE_VIEWS)/egid_tile_$(1).lib $(MACRO_LIBS)" \
  NETLIST=$(FLOOR)/final.v SPEF=$(X28_FLOOR_SIGNOFF)/parasitics/$(1).spef SDC=constraints/egid_func.sdc
x28_port_grade = LEF_FILES="$(egid_x28_LEF_FILES)" \
  LIB_FILES="$(call x28_view_libs,$(1)) $(X28_TILE_VIEWS)/egid_tile_$(1).lib $(MACRO_LIBS)" \
  NETLIST=$(X28_TOP)/final.v SPEF=$(egid_x28_SIGNOFF)/parasitics/$(1).spef SDC=constraints/egid_x28_func.sdc
x28_port_limits = ARRIVAL=$(X28_1_1_ARRIVAL_$(1)) MAX_ARRIVAL_SHIFT=$(X28_MAX_ARRIVAL_SHIFT) \
  REFERENCE=$(X28_TOP)/port_clock_1_1_$(1).rpt $(if $(filter FF,$(1)),MIN_OUTPUT_HOLD=$(X28_MIN_OUTPUT_HOLD))

# Time the 1.1 top, then the grade's against it, at one corner.
define x28_port_corner
@echo "== egid_x28 port clock at $(1), release 1.1 first"
$(call x28_port_clock,$(1),port_clock_1_1,$(call x28_port_1_1,$(1)),)
$(call x28_port_clock,$(1),port_clock,$(call x28_port_grade,$(1)),$(call x28_port_limits,$(1)))
endef

egid_x28-clock-latency: $(call x28_flat_inputs,$(X28_CLOCK_CORNERS)) $(egid_x28_SDC) $(egid_x28_SHIFT_SDC) \
    scripts/port_clock.tcl scripts/signoff_parasitics.py runs/release_1_1_def.sha256
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS)))
	$(x28_release_1_1)
	python3 scripts/signoff_parasitics.py $(X28_FLOOR_SIGNOFF) --def $(FLOOR)/final.def --corners $(X28_CLOCK_CORNERS)
	python3 scripts/signoff_parasitics.py $(egid_x28_SIGNOFF) --def $(X28_TOP)/final.def --corners $(X28_CLOCK_CORNERS)
	$(foreach corner,$(X28_CLOCK_CORNERS),$(call x28_port_corner,$(corner)))

# scan shift
# Each of the sixteen chains must keep its length in release 1.1, and with
# it its inversion at scan_out, since every scan flop passes its bit on
# through QN and the trace allows no odd count of other inverters. Both
# tops' chains are traced from their finished layouts, and random bits are
# then shifted through the grade's netlists with the lengths traced.
$(X28_TOP)/scan_lengths.txt: $(X28_TOP)/final.odb scripts/scan_lengths.tcl scripts/scan_trace.tcl $(X28_TILE_CHAINS)
	env DEF=$(X28_TOP)/final.def LEF_FILES="$(egid_x28_LEF_FILES)" BLOCK_CHAINS=$(X28_TILE_CHAINS) OUT=$@ \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $@

X28_SHIFT_FILES := $(BUILD)/cells/asap7_all.v $(X28_TILE)/final.v $(X28_TOP)/final.v \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/egid_shift_tb.sv

egid_x28-scan-shift: $(X28_TOP)/scan_lengths.txt $(X28_TILE)/final.odb $(BUILD)/cells/asap7_all.v \
    tb/egid_shift_tb.sv runs/release_1_1_def.sha256
	$(x28_release_1_1)
	@echo "== release 1.1 scan chains"
	rm -f $(X28_TOP)/scan_lengths_1_1.txt
	env DEF=$(FLOOR)/final.def LEF_FILES="$(egid_LEF_FILES)" BLOCK_CHAINS=$(TILE_CHAINS) \
	  OUT=$(X28_TOP)/scan_lengths_1_1.txt \
	  openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/scan_lengths.tcl 2>&1 | grep -v '^\[INFO ODB'
	@test -s $(X28_TOP)/scan_lengths_1_1.txt
	@echo "== egid_x28 scan chains against release 1.1"
	diff $(X28_TOP)/scan_lengths_1_1.txt $(X28_TOP)/scan_lengths.txt
	@echo "== egid_x28 scan shift"
	$(SIM_NETLIST) $(X28_SHIFT_FILES) --top egid_shift_tb $$(cat $(X28_TOP)/scan_lengths.txt) \
	  2>&1 | tee $(X28_TOP)/shift.log
	@tail -n 1 $(X28_TOP)/shift.log | grep -qx 'SHIFT PASS'

# supply drop at the first placement
# The grade's grid is judged on the placed top, before routing, since
# sign-off's drop analysis needs routed nets. Each cell takes the power of
# its namesake in the 1.1 top's sign-off run scaled by the clock ratio, or
# that run's mean power per um2 by its area, and each tile the power of the
# grade tile's sign-off run. On the routed 1.1 top the estimate read 1.97 %
# of VDD where sign-off read 2.09 %, and 1.57 % of VSS against 1.98 %, so it
# must stay below the 2.5 % target by that ratio: 2.0 %.
X28_DROP_LIMIT := 2.0
X28_DROP_SCALE := 1.0769
X28_DROP := $(X28_TOP)/placed_drop
signoff_watts = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000)' $(1))

.PHONY: egid_x28-placed-drop
egid_x28-placed-drop: $(X28_TOP)/place.odb scripts/placed_drop.tcl signoff/egid_bumps.toml \
    $(X28_FLOOR_SIGNOFF)/report.json $(egid_tile_x28_SIGNOFF)/report.json
	@echo "== egid_x28 supply drop at the first placement"
	@mkdir -p $(X28_DROP)
	env LEF_FILES="$(egid_x28_LEF_FILES)" LIB_FILES="$(egid_x28_LIB_FILES)" DEF=$(X28_TOP)/place.def \
	  REFERENCE_POWER=$(X28_FLOOR_SIGNOFF)/power/instances.tsv POWER_SCALE=$(X28_DROP_SCALE) \
	  BLOCK=egid_tile BLOCK_POWER=$(call signoff_watts,$(egid_tile_x28_SIGNOFF)/report.json) \
	  BUMPS=signoff/egid_bumps.toml DROP_LIMIT=$(X28_DROP_LIMIT) OUT_DIR=$(X28_DROP) \
	  $(PNR) scripts/placed_drop.tcl > $(X28_DROP)/drop.log 2>&1 || { tail -n 5 $(X28_DROP)/drop.log; exit 1; }
	@grep '^drop:' $(X28_DROP)/drop.log

# all of the grade's own checks
# The top's chains run through the grade's tile, so the top's scan shift
# takes the place of the level's generic one.
.PHONY: egid_x28-checks
egid_x28-checks: egid_tile_x28-final-check egid_tile_x28-shift egid_x28-final-check egid_x28-placed-drop $(X28_CHECKS)
