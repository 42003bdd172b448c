# release 1.5 function checks
# The locked bench runs on the 1.5 RTL with the memory clock gate check
# bound in. The check is seen to fail on copies of the RTL with a broken
# gate, and the four-state reset check starts every gate's latch unknown.
GATED_FUNCTION := $(GATED)/function
GATED_DESIGN := designs/egid_x28_gated.json
GATED_CHECKER := eco/gated/clock_gate_check.sv

# The design file names its sources in the default build folder.
gated_design = $(patsubst build/egid_x28_gated/source/%,$(GATED_SOURCE)/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(GATED_DESIGN)'))$(1)))"))
GATED_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(GATED_DESIGN)'))['clocks'][0]['period_ns'])")
GATED_SIM_FILES = $(filter-out %/egid_icg.sv,$(call gated_design,['files'])) \
  $(GATED_SOURCE)/rtl/egid_icg.sv macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  $(GATED_SOURCE)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(filter-out $(GATED_CHECKER),$(call gated_design,['bench']['files'])) $(GATED_CHECKER)
GATED_WORKLOAD = +test=workload +case=$(GATED_SOURCE)/tests/cases/top_workload.txt +period_ns=$(GATED_PERIOD)

# 19 gated pins, each checked from its wrapper and from its macro
GATED_CHECKS := 38

$(GATED_FUNCTION)/rtl.f: $(GATED_SOURCE)/done $(GATED_DESIGN) $(GATED_CHECKER)
	@mkdir -p $(@D)
	@printf '%s\n' $(GATED_SIM_FILES) > $@

# The runs of the bench with the checker, which the sign-off configuration
# lists as its extra bench: the design's runs and the stall run, which the
# design's list of at most twelve leaves out.
$(GATED_FUNCTION)/runs.txt: $(GATED_SOURCE)/done signoff/egid_x28_gated.toml
	@mkdir -p $(@D)
	@python3 -c "import tomllib; print('\n'.join(tomllib.load(open('signoff/egid_x28_gated.toml', 'rb'))['extra_bench'][0]['plusargs']))" \
	  | sed 's|build/egid_x28_gated/source/|$(GATED_SOURCE)/|g' > $@

# bench runs on the 1.5 RTL
.PHONY: egid_x28_gated-bench-rtl
egid_x28_gated-bench-rtl: $(GATED_FUNCTION)/rtl.f $(GATED_FUNCTION)/runs.txt
	@mkdir -p $(GATED_FUNCTION)/bench
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$${args#+test=}; name=$${name%% *}; \
	  log=$(GATED_FUNCTION)/bench/$$name.log; \
	  echo "== egid_x28_gated bench on the RTL with the clock gate check, run $$name"; \
	  if $(SIM) -f $(GATED_FUNCTION)/rtl.f --top egid_tb $$args +period_ns=$(GATED_PERIOD) < /dev/null > $$log 2>&1 \
	      && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    grep -E 'passed|BENCH' $$log | tail -n 2; \
	    passed=$$((passed + 1)); \
	  else \
	    tail -n 20 $$log; \
	    echo "$$name: FAIL, see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(GATED_FUNCTION)/runs.txt; \
	echo "egid_x28_gated bench on the RTL: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$(wc -l < $(GATED_FUNCTION)/runs.txt)

# Copy the patched RTL and bench into a folder of the function checks, for edits
define gated_copy
rm -rf $(GATED_FUNCTION)/$(1)
mkdir -p $(GATED_FUNCTION)/$(1)
cp -r $(GATED_SOURCE)/rtl $(GATED_SOURCE)/tb $(GATED_FUNCTION)/$(1)/
sed 's|^$(GATED_SOURCE)/|$(GATED_FUNCTION)/$(1)/|' $(GATED_FUNCTION)/rtl.f > $(GATED_FUNCTION)/$(1)/rtl.f
endef

# Show that an edit took, by its difference from the patched RTL
define gated_edited
! diff $(GATED_SOURCE)/$(2) $(GATED_FUNCTION)/$(1)/$(2)
endef

# Run the workload on a copy and require an assertion of the check to fail it
define gated_must_fail
@echo "== $(1): the workload must fail at $(2)"
@log=$(GATED_FUNCTION)/$(1)/workload.log; \
$(SIM) -f $(GATED_FUNCTION)/$(1)/rtl.f --top egid_tb $(GATED_WORKLOAD) > $$log 2>&1; status=$$?; \
echo "$(1): simulator exit $$status, the bench's own verdict $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
grep -m 1 '$(2)' $$log || { echo "$(1): FAIL, $(2) did not fire"; exit 1; }; \
echo "$(1): $(2) fired in $$(grep -o 'egid_tb[^ :]*$(2)' $$log | sort -u | wc -l) places"; \
test $$status -ne 0 || { echo "$(1): FAIL, the run passed"; exit 1; }; \
echo "$(1): failed as required"
endef

# Run the workload on a copy and require it to pass
define gated_must_pass
@echo "== $(1): the workload must pass"
@log=$(GATED_FUNCTION)/$(1)/workload.log; \
$(SIM) -f $(GATED_FUNCTION)/$(1)/rtl.f --top egid_tb $(GATED_WORKLOAD) > $$log 2>&1 \
  && tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; echo "$(1): FAIL, see $$log"; exit 1; }; \
echo "$(1): BENCH PASS"
endef

# clock gate check against broken gates
# The banks' write gates are held open. Then a copy of the bench raises
# test_mode, which the locked bench never does, and must pass, since every
# memory gate then passes the clock. The tiles are kept out of test mode,
# where their own gates would load the node registers in every cycle. With
# that, the tree memory's gate has its test enable tied low. Last, bank 5's
# write enable loses its valid term, which no port shows, so that the bank
# is written at an idle index.
.PHONY: egid_x28_gated-checker-fails
egid_x28_gated-checker-fails: $(GATED_FUNCTION)/rtl.f
	$(call gated_copy,write_gate_open)
	sed -i "/u_write_icg/,/);/ s/(write_enable)/(1'b1)/" $(GATED_FUNCTION)/write_gate_open/rtl/egid_track_bank.sv
	$(call gated_edited,write_gate_open,rtl/egid_track_bank.sv)
	$(call gated_must_fail,write_gate_open,macro_clock_follows_enable)
	$(call gated_copy,test_mode_high)
	sed -i "s/logic test_mode = 1'b0;/logic test_mode = 1'b1;/" $(GATED_FUNCTION)/test_mode_high/tb/egid_tb.sv
	$(call gated_edited,test_mode_high,tb/egid_tb.sv)
	sed -i -E "/egid_tile u_tile_[0-7] \(/,/\);/ s/\.test_mode\(test_mode\)/.test_mode(1'b0)/" \
	  $(GATED_FUNCTION)/test_mode_high/rtl/egid.sv
	test $$(grep -c "\.test_mode(1'b0)" $(GATED_FUNCTION)/test_mode_high/rtl/egid.sv) -eq 8
	$(call gated_must_pass,test_mode_high)
	$(call gated_copy,test_enable_low)
	cp $(GATED_FUNCTION)/test_mode_high/tb/egid_tb.sv $(GATED_FUNCTION)/test_enable_low/tb/
	cp $(GATED_FUNCTION)/test_mode_high/rtl/egid.sv $(GATED_FUNCTION)/test_enable_low/rtl/
	sed -i "/u_icg/,/);/ s/(test_mode)/(1'b0)/" $(GATED_FUNCTION)/test_enable_low/rtl/egid_tree_mem.sv
	$(call gated_edited,test_enable_low,rtl/egid_tree_mem.sv)
	$(call gated_must_fail,test_enable_low,macro_clock_follows_enable)
	$(call gated_copy,bank_5_write_held)
	sed -i "s/= track_write_valid & (track_write_index/= (track_write_valid | j == 5) \& (track_write_index/" \
	  $(GATED_FUNCTION)/bank_5_write_held/rtl/egid.sv
	$(call gated_edited,bank_5_write_held,rtl/egid.sv)
	$(call gated_must_fail,bank_5_write_held,bank_writes_follow_track_words)

# four-state reset check on the 1.5 RTL
# The gates' latches take the enables' unknown power-up values, and every
# checked pin must have an unknown macro clock before the first reset ends,
# or the run did not start from an unknown state.
.PHONY: egid_x28_gated-xcheck-rtl
egid_x28_gated-xcheck-rtl: $(GATED_FUNCTION)/rtl.f
	@mkdir -p $(GATED_FUNCTION)/xcheck
	@for run in $(XCHECK_RUNS); do \
	  log=$(GATED_FUNCTION)/xcheck/rtl_$$run.log; \
	  echo "== four-state reset check, 1.5 RTL, run $$run"; \
	  $(SIM) -f $(GATED_FUNCTION)/rtl.f --top egid_tb +test=$$run +case=$(GATED_SOURCE)/tests/cases/top_$$run.txt \
	    +period_ns=$(GATED_PERIOD) +clock_gate_report > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
	  grep -E 'passed|BENCH' $$log | tail -n 2; \
	  spells=$$(grep -c 'unknown spells of the macro clock' $$log); \
	  known=$$(grep -c ': 0 unknown spells of the macro clock' $$log); \
	  echo "$$run: $$spells of $(GATED_CHECKS) checked pins reported, $$known of them never unknown"; \
	  test $$spells -eq $(GATED_CHECKS) && test $$known -eq 0 || { echo "$$run: FAIL, some gate did not start unknown"; exit 1; }; \
	done

# 1.5 RTL, the level's copy without the release 1.6 timeout patch
GATED_RTL_1_5 := $(GATED_FUNCTION)/rtl_1_5
GATED_TIMEOUT_PATCH := eco/timeout/rtl.patch

$(GATED_RTL_1_5)/rtl.f: $(GATED_FUNCTION)/rtl.f $(GATED_TIMEOUT_PATCH)
	$(call gated_copy,rtl_1_5)
	patch -R -p1 -s -d $(@D) < $(GATED_TIMEOUT_PATCH)
	! grep -l cluster_held $(@D)/rtl/*.sv

# the design's loadwait run
GATED_LOADWAIT = $(subst build/egid_x28_gated/source/,$(GATED_SOURCE)/,$(shell python3 -c \
  "import json; print(' '.join(a for a in json.load(open('$(GATED_DESIGN)'))['bench']['plusargs'] if a.startswith('+test=loadwait ')))"))

# case loadwait on the 1.5 RTL
# The run must end in BENCH FAIL on mismatched candidates after the case
# completes, which shows that the case tells 1.5 from 1.6. A run that stops
# early, on the watchdog or a compile error, fails the target.
.PHONY: egid_x28_gated-loadwait-1-5
egid_x28_gated-loadwait-1-5: $(GATED_RTL_1_5)/rtl.f
	@echo "== egid_x28_gated bench on the 1.5 RTL, run loadwait, must fail on its candidates"
	@test -n "$(GATED_LOADWAIT)" || { echo "no loadwait run in $(GATED_DESIGN)"; exit 1; }
	@log=$(GATED_RTL_1_5)/loadwait.log; \
	$(SIM) -f $(GATED_RTL_1_5)/rtl.f --top egid_tb $(GATED_LOADWAIT) +period_ns=$(GATED_PERIOD) < /dev/null > $$log 2>&1; status=$$?; \
	mismatches=$$(grep -c '^ERROR cycle [0-9]*: candidate [0-9]* (case line [0-9]*): got ' $$log); \
	grep -m 1 -A 2 '^ERROR cycle [0-9]*: candidate ' $$log; \
	grep -E '^loadwait: (case complete|.* checks passed)' $$log; \
	echo "loadwait on the 1.5 RTL: simulator exit $$status, $$mismatches mismatched candidates, $$(tail -n 1 $$log)"; \
	grep -qE '^loadwait: case complete after [0-9]+ cycles$$' $$log || { tail -n 20 $$log; echo "FAIL, the bench did not run to its end, see $$log"; exit 1; }; \
	tail -n 1 $$log | grep -qx 'BENCH FAIL' && test $$mismatches -gt 0 && test $$status -ne 0 \
	  || { echo "FAIL, loadwait does not fail on its candidates on the 1.5 RTL, see $$log"; exit 1; }; \
	echo "loadwait on the 1.5 RTL: failed as required"

# timeout edges on the 1.6 and 1.5 RTL
# Each case runs on both releases side by side. The bench fails every run,
# since the cases expect no candidate, so the script reads the candidates
# and acceptance cycles from the verbose logs and holds each outcome to
# the one that the documents give.
TIMEOUT_EDGES := $(GATED_FUNCTION)/timeout_edges
timeout_edge_sim = $(SIM) -f $(1) --top egid_tb +test=$$run +case=$(TIMEOUT_EDGES)/$$run.txt \
  +period_ns=$(GATED_PERIOD) +verbose < /dev/null > $(TIMEOUT_EDGES)/$${run}_$(2).log 2>&1

.PHONY: egid_x28_gated-timeout-edges
egid_x28_gated-timeout-edges: $(GATED_FUNCTION)/rtl.f $(GATED_RTL_1_5)/rtl.f scripts/timeout_edges.py
	@echo "== egid_x28_gated timeout edges, cases in $(TIMEOUT_EDGES)"
	@rm -rf $(TIMEOUT_EDGES)
	@python3 scripts/timeout_edges.py cases --config $(GATED_SOURCE)/tests/cases/top_config.txt --out $(TIMEOUT_EDGES) > /dev/null
	@runs=$$(python3 scripts/timeout_edges.py runs) || exit 1; \
	for run in $$runs; do \
	  echo "== $$run on the 1.6 and 1.5 RTL"; \
	  $(call timeout_edge_sim,$(GATED_FUNCTION)/rtl.f,1_6) & \
	  $(call timeout_edge_sim,$(GATED_RTL_1_5)/rtl.f,1_5) & \
	  wait; \
	done
	@python3 scripts/timeout_edges.py compare $(TIMEOUT_EDGES)
