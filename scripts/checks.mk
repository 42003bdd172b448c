# project checks beside the sign-off command

TOP_SIM_FILES := $(filter-out rtl/egid_icg.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/egid.json'))['files']))")) \
  rtl/egid_icg.sv macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv tb/egid_tb.sv

# Run the top bench in four states from an unknown start: the bench fails on
# an unknown value of trk_ready, clu_ready, cand_valid or cand_last after reset.
XCHECK_RUNS := notloaded reset
.PHONY: xcheck-rtl
xcheck-rtl:
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(TOP_SIM_FILES) > $(BUILD)/xcheck/rtl.f
	@for run in $(XCHECK_RUNS); do \
	  echo "== four-state reset check, RTL, run $$run"; \
	  $(SIM) -f $(BUILD)/xcheck/rtl.f --top egid_tb +test=$$run +case=tests/cases/top_$$run.txt +period_ns=0.96 \
	    > $(BUILD)/xcheck/rtl_$$run.log 2>&1 || { tail -n 20 $(BUILD)/xcheck/rtl_$$run.log; exit 1; }; \
	  tail -n 1 $(BUILD)/xcheck/rtl_$$run.log | grep -qx 'BENCH PASS' || { tail -n 20 $(BUILD)/xcheck/rtl_$$run.log; exit 1; }; \
	  grep -E 'passed|BENCH' $(BUILD)/xcheck/rtl_$$run.log | tail -n 2; \
	done

# Time the die flat at SS and FF, both levels' routed netlists with their
# parasitics, and hold its clock latency and skew to the plan: the tiles'
# registers within 30 ps of the top's, and the branches' registers within
# 20 ps of one another.
FLAT_CORNERS := SS FF
FLAT_INPUTS := $(BUILD)/egid/final.odb $(BUILD)/egid_tile/final.odb $(TILE_VIEW_FILES)
flat_env = CORNER=$(1) LEF_FILES="$(LEF_FILES) $(MACRO_LEFS)" \
  LIB_FILES="$(subst _SS_,_$(1)_,$(LIB_FILES)) $(MACRO_LIBS)" \
  TOP_NETLIST=$(2)/final.v TOP_SPEF=$(2)/final.spef \
  TILE_NETLIST=$(BUILD)/egid_tile/final.v TILE_SPEF=$(TILE_VIEWS)/egid_tile_$(1).spef

# Run one flat script at one corner: the script, its report's name, the
# corner, the checks' own settings and the top's build folder.
define flat_run
@echo "== $(notdir $(5)) $(2) at $(3)"
env $(call flat_env,$(3),$(5)) OUT=$(5)/$(2)_$(3).rpt $(4) \
  $(PNR) scripts/$(1) > $(5)/$(2)_$(3).log 2>&1 \
  || { grep -E '^(flat|clock):|Error' $(5)/$(2)_$(3).log; exit 1; }
@cat $(5)/$(2)_$(3).rpt

endef

CLOCK_LATENCY_LIMITS := MAX_TILE_OFFSET=30 MAX_TAP_SPREAD=20

.PHONY: egid-flat-timing egid-clock-latency
egid-flat-timing: $(FLAT_INPUTS)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,flat_timing.tcl,flat_timing,$(corner),,$(BUILD)/egid))

egid-clock-latency: $(FLAT_INPUTS)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,clock_latency.tcl,clock_latency,$(corner),$(CLOCK_LATENCY_LIMITS),$(BUILD)/egid))

# Shift random bits through the top's sixteen chains, each through its top
# segment and its tile's chain, on both levels' final netlists. The chain
# lengths are those that the scan stage stitched.
SHIFT_FILES := $(BUILD)/cells/asap7_lvt.v $(BUILD)/egid_tile/final.v $(BUILD)/egid/final.v \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/egid_shift_tb.sv

.PHONY: egid-scan-shift
egid-scan-shift: $(BUILD)/egid/final.odb $(BUILD)/egid_tile/final.odb $(BUILD)/cells/asap7_lvt.v tb/egid_shift_tb.sv
	@echo "== egid scan shift"
	$(SIM_NETLIST) $(SHIFT_FILES) --top egid_shift_tb \
	  $$(sed -n 's/^scan: 16 chains of \([0-9, ]*\) flops.*/\1/p' $(BUILD)/egid/scan.log | tr -d , | \
	    awk '{ for (i = 1; i <= NF; i++) printf "+length%d=%s ", i - 1, $$i }') \
	  2>&1 | tee $(BUILD)/egid/shift.log
	@tail -n 1 $(BUILD)/egid/shift.log | grep -qx 'SHIFT PASS'

# Hold the rebuilt 1.0 layouts to the release: release 1.1 keeps the 1.0
# sources and scripts, so both routed DEFs must equal, byte for byte, those
# of the 1.0 release run, whose digests runs/release_1_0_def.sha256 keeps.
.PHONY: release-1.0-check
release-1.0-check: $(BUILD)/egid/final.odb $(BUILD)/egid_tile/final.odb runs/release_1_0_def.sha256
	@echo "== routed 1.0 DEFs against the 1.0 release"
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_1_0_def.sha256

# Rebuild the tile, the 1.0 top, the release 1.1 ECO top, both levels of
# the 1.122 GHz grade, both spares levels of release 1.3, the changes of
# releases 1.4, 1.5 and 1.6 and those of 1.1.1 to 1.4.1 to GDS, hold the
# 1.0 to 1.5 routed DEFs to their releases, run the project's own checks,
# and sign off the tile, the 1.1 top, both grade levels, both spares
# levels, the 1.4 top, the 1.6 top and the tops of 1.1.1 to 1.4.1, the
# last four after the others, since nine top runs at once would not fit in
# memory. Independent steps run side by side, each at its own pinned thread
# count. A top's sign-off reads its tile's run, and the clock checks of the
# grade, of the spares top and of the later tops read the parasitics of the
# tops' runs, so these come last.
.PHONY: signoff
signoff:
	$(MAKE) egid_tile-gds egid_tile-final-check egid_tile-shift release-1.0-check
	$(MAKE) -j 2 -O egid_floor-gds egid_tile_x28-gds
	$(MAKE) release-1.1-check
	$(MAKE) -j 5 -O egid_tile-signoff egid_tile_x28-signoff egid_tile_x28_spares-signoff egid_floor-checks \
	  egid_x28_spares-gds
	$(MAKE) release-1.2-check
	$(MAKE) egid_x28_scores-gds
	$(MAKE) release-1.3-check
	$(MAKE) release-1.4-check
	$(MAKE) egid_x28_gated-final
	$(MAKE) release-1.5-check
	$(MAKE) egid_x28_gated-gds egid_x28_gated-synth
	$(MAKE) -j 5 -O egid_floor-signoff egid_x28-signoff egid_x28_spares-signoff egid_x28_scores-signoff \
	  egid_x28_gated-signoff
	$(MAKE) -j 4 -O egid_x28-checks egid_tile_x28_spares-checks egid_x28_spares-checks egid_x28_scores-checks
	$(MAKE) egid_x28_gated-checks
	$(MAKE) -j 2 -O egid_floor_timeout-gds egid_x28_timeout-gds egid_x28_spares_timeout-gds egid_x28_scores_timeout-gds \
	  egid_floor_timeout-synth egid_x28_timeout-synth egid_x28_scores_timeout-synth
	$(MAKE) release-1.1.1-check release-1.2.1-check release-1.3.1-check release-1.4.1-check
	$(MAKE) -j 4 -O egid_floor_timeout-signoff egid_x28_timeout-signoff egid_x28_spares_timeout-signoff \
	  egid_x28_scores_timeout-signoff
	$(MAKE) -j 2 -O egid_floor_timeout-checks egid_x28_timeout-checks egid_x28_spares_timeout-checks \
	  egid_x28_scores_timeout-checks
