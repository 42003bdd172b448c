# releases 1.1.1 to 1.4.1 function checks
# The held-stream timeout of release 1.6 goes into the RTL of 1.1, which
# 1.2 and 1.3 share, and into that of 1.4. Each family has a patched copy
# of its sources, synthesized with the settings of the levels that it
# mends, and the case loadwait runs on each level's RTL before and after
# the mend.
FLOOR_TIMEOUT_BUILD := $(FLOOR)/timeout
FLOOR_TIMEOUT_SOURCE := $(FLOOR_TIMEOUT_BUILD)/source
FLOOR_TIMEOUT_FUNCTION := $(FLOOR_TIMEOUT_BUILD)/function
FLOOR_TIMEOUT_DESIGN := designs/egid_floor_timeout.json
X28_TIMEOUT_BUILD := $(X28_TOP)/timeout
X28_TIMEOUT_FUNCTION := $(X28_TIMEOUT_BUILD)/function
X28_TIMEOUT_DESIGN := designs/egid_x28_timeout.json
SCORES_TIMEOUT_BUILD := $(SCORES)/timeout
SCORES_TIMEOUT_SOURCE := $(SCORES_TIMEOUT_BUILD)/source
SCORES_TIMEOUT_FUNCTION := $(SCORES_TIMEOUT_BUILD)/function
SCORES_TIMEOUT_DESIGN := designs/egid_x28_scores_timeout.json

# patched sources
# The 1.4 family takes the patches of release 1.6 as they are. The 1.6
# model patch does not apply to the 1.1 model, so that family has a model
# patch of its own for the same rule.
FLOOR_TIMEOUT_PATCHES := eco/timeout/rtl.patch eco/timeout/floor/model.patch
SCORES_TIMEOUT_PATCHES := $(sort $(wildcard eco/timeout/*.patch))

# timeout_source(level, folder, patches)
define timeout_source
$(2)/source.digest: $(3) $(FLOOR_ORIGINALS) FORCE
	$$(digest)

$(2)/done: $(2)/source.digest
	@echo "== $(1) patched sources"
	rm -rf $(2)/rtl $(2)/model $(2)/tb $(2)/tests $(2)/macros
	mkdir -p $(2)/tests
	cp -r rtl model tb macros $(2)/
	cp -r tests/cases $(2)/tests/
	for patch in $(3); do \
	  echo "applying $$$$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(2) < $$$$patch || exit 1; \
	done
	cd $(2) && python3 model/gen_cases.py > gen_cases.log
	touch $$@

.PHONY: $(1)-source
$(1)-source: $(2)/done
endef

$(eval $(call timeout_source,egid_floor_timeout,$(FLOOR_TIMEOUT_SOURCE),$(FLOOR_PATCHES) $(FLOOR_TIMEOUT_PATCHES)))
$(eval $(call timeout_source,egid_x28_scores_timeout,$(SCORES_TIMEOUT_SOURCE),$(FLOOR_PATCHES) $(SCORES_PATCHES) $(SCORES_TIMEOUT_PATCHES)))

# synthesis
# Each netlist is what sign-off's equivalence check compares with the
# changed top. The 1.1 family is synthesized with the settings of 1.1 and
# with those of the grade, for 1.2.1 and 1.3.1 alike.
FLOOR_TIMEOUT_RTL = $(egid_floor_RTL:$(FLOOR_SOURCE)/%=$(FLOOR_TIMEOUT_SOURCE)/%)
SCORES_TIMEOUT_RTL = $(egid_floor_RTL:$(FLOOR_SOURCE)/%=$(SCORES_TIMEOUT_SOURCE)/%)
$(FLOOR_TIMEOUT_RTL): $(FLOOR_TIMEOUT_SOURCE)/done ;
$(SCORES_TIMEOUT_RTL): $(SCORES_TIMEOUT_SOURCE)/done ;

$(FLOOR_TIMEOUT_BUILD)/synth.digest: $(FLOOR_TIMEOUT_RTL) $(egid_SDC) tools/synth.tcl $(egid_LIB_FILES) FORCE
	$(digest)

$(FLOOR_TIMEOUT_BUILD)/synth.v: $(FLOOR_TIMEOUT_BUILD)/synth.digest
	@echo "== egid_floor_timeout synth"
	env TOP=egid LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(egid_LIB_FILES)" RTL_FILES="$(FLOOR_TIMEOUT_RTL)" SDC_FILE=$(firstword $(egid_SDC)) \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(X28_TIMEOUT_BUILD)/synth.digest: $(FLOOR_TIMEOUT_RTL) $(egid_x28_SDC) tools/synth.tcl $(egid_x28_LIB_FILES) FORCE
	$(digest)

$(X28_TIMEOUT_BUILD)/synth.v: $(X28_TIMEOUT_BUILD)/synth.digest
	@echo "== egid_x28_timeout synth"
	env TOP=egid LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(egid_x28_LIB_FILES)" RTL_FILES="$(FLOOR_TIMEOUT_RTL)" SDC_FILE=$(firstword $(egid_x28_SDC)) \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(SCORES_TIMEOUT_BUILD)/synth.digest: $(SCORES_TIMEOUT_RTL) $(egid_x28_SDC) tools/synth.tcl $(egid_x28_LIB_FILES) FORCE
	$(digest)

$(SCORES_TIMEOUT_BUILD)/synth.v: $(SCORES_TIMEOUT_BUILD)/synth.digest
	@echo "== egid_x28_scores_timeout synth"
	env TOP=egid LEVEL_BUILD=$(@D) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
	  LIB_FILES="$(egid_x28_LIB_FILES)" RTL_FILES="$(SCORES_TIMEOUT_RTL)" SDC_FILE=$(firstword $(egid_x28_SDC)) \
	  $(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: egid_floor_timeout-synth egid_x28_timeout-synth egid_x28_scores_timeout-synth
egid_floor_timeout-synth: $(FLOOR_TIMEOUT_BUILD)/synth.v
egid_x28_timeout-synth: $(X28_TIMEOUT_BUILD)/synth.v
egid_x28_scores_timeout-synth: $(SCORES_TIMEOUT_BUILD)/synth.v

# simulation lists
# Each level's list comes from its design file, and that of the release it
# mends from the released design file. The design files name their sources
# in the default build folder.
timeout_design = $(patsubst build/%,$(BUILD)/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(1)'))$(2)))"))
timeout_sim_files = $(filter-out %/egid_icg.sv,$(call timeout_design,$(1),['files'])) $(2)/rtl/egid_icg.sv \
  macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  $(2)/tb/cells/ICGx1_ASAP7_75t_L.sv $(call timeout_design,$(1),['bench']['files'])
timeout_period = $(shell python3 -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")
timeout_loadwait_run = $(subst +case=build/,+case=$(BUILD)/,$(shell python3 -c \
  "import json; print(' '.join(a for a in json.load(open('$(1)'))['bench']['plusargs'] if a.startswith('+test=loadwait ')))"))

# timeout_list(list, design file, source folder, ! where the RTL must lack the mend)
define timeout_list
$(1): $(3)/done $(2)
	@mkdir -p $$(@D)
	@$(4) grep -q cluster_held $(3)/rtl/egid_scheduler.sv \
	  || { echo "$(3): the scheduler $(if $(4),has,lacks) the held-stream timeout"; exit 1; }
	@printf '%s\n' $$(call timeout_sim_files,$(2),$(3)) > $$@
endef

FLOOR_TIMEOUT_MENDED = $(FLOOR_TIMEOUT_FUNCTION)/rtl_1_1_1.f
FLOOR_TIMEOUT_UNMENDED = $(FLOOR_TIMEOUT_FUNCTION)/rtl_1_1.f
X28_TIMEOUT_MENDED = $(X28_TIMEOUT_FUNCTION)/rtl_1_2_1.f
X28_TIMEOUT_UNMENDED = $(X28_TIMEOUT_FUNCTION)/rtl_1_2.f
SCORES_TIMEOUT_MENDED = $(SCORES_TIMEOUT_FUNCTION)/rtl_1_4_1.f
SCORES_TIMEOUT_UNMENDED = $(SCORES_TIMEOUT_FUNCTION)/rtl_1_4.f

$(eval $(call timeout_list,$(FLOOR_TIMEOUT_FUNCTION)/rtl_1_1_1.f,$(FLOOR_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_SOURCE),))
$(eval $(call timeout_list,$(FLOOR_TIMEOUT_FUNCTION)/rtl_1_1.f,designs/egid_floor.json,$(FLOOR_SOURCE),!))
$(eval $(call timeout_list,$(X28_TIMEOUT_FUNCTION)/rtl_1_2_1.f,$(X28_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_SOURCE),))
$(eval $(call timeout_list,$(X28_TIMEOUT_FUNCTION)/rtl_1_2.f,designs/egid_x28.json,$(FLOOR_SOURCE),!))
$(eval $(call timeout_list,$(SCORES_TIMEOUT_FUNCTION)/rtl_1_4_1.f,$(SCORES_TIMEOUT_DESIGN),$(SCORES_TIMEOUT_SOURCE),))
$(eval $(call timeout_list,$(SCORES_TIMEOUT_FUNCTION)/rtl_1_4.f,designs/egid_x28_scores.json,$(SCORES_SOURCE),!))

# case loadwait
# The level's loadwait run, with the case that the mended generator wrote,
# must end in BENCH FAIL on mismatched candidates after the case completes
# on the RTL that the level mends, and in BENCH PASS on its own. A run that
# stops early, on the watchdog or a compile error, fails either target.

# timeout_loadwait_fails(level, release, design file, list, log)
define timeout_loadwait_fails
@echo "== $(1) bench on the $(2) RTL, run loadwait, must fail on its candidates"
@test -n "$(call timeout_loadwait_run,$(3))" || { echo "no loadwait run in $(3)"; exit 1; }
@mkdir -p $(dir $(5))
@log=$(5); \
$(SIM) -f $(4) --top egid_tb $(call timeout_loadwait_run,$(3)) +period_ns=$(call timeout_period,$(3)) \
  < /dev/null > $$log 2>&1; status=$$?; \
mismatches=$$(grep -c '^ERROR cycle [0-9]*: candidate [0-9]* (case line [0-9]*): got ' $$log); \
grep -m 1 -A 2 '^ERROR cycle [0-9]*: candidate ' $$log; \
grep -E '^loadwait: (case complete|.* checks passed)' $$log; \
echo "loadwait on the $(2) RTL: simulator exit $$status, $$mismatches mismatched candidates, $$(tail -n 1 $$log)"; \
grep -qE '^loadwait: case complete after [0-9]+ cycles$$' $$log || { tail -n 20 $$log; echo "FAIL, the bench did not run to its end, see $$log"; exit 1; }; \
tail -n 1 $$log | grep -qx 'BENCH FAIL' && test $$mismatches -gt 0 && test $$status -ne 0 \
  || { echo "FAIL, loadwait does not fail on its candidates on the $(2) RTL, see $$log"; exit 1; }; \
echo "loadwait on the $(2) RTL: failed as required"
endef

# timeout_loadwait_passes(level, release, design file, list, log)
define timeout_loadwait_passes
@echo "== $(1) bench on the $(2) RTL, run loadwait, must pass"
@test -n "$(call timeout_loadwait_run,$(3))" || { echo "no loadwait run in $(3)"; exit 1; }
@mkdir -p $(dir $(5))
@log=$(5); \
$(SIM) -f $(4) --top egid_tb $(call timeout_loadwait_run,$(3)) +period_ns=$(call timeout_period,$(3)) \
  < /dev/null > $$log 2>&1; status=$$?; \
grep -E '^loadwait: (case complete|.* checks passed)' $$log; \
echo "loadwait on the $(2) RTL: simulator exit $$status, $$(tail -n 1 $$log)"; \
grep -qE '^loadwait: case complete after [0-9]+ cycles$$' $$log || { tail -n 20 $$log; echo "FAIL, the bench did not run to its end, see $$log"; exit 1; }; \
test $$status -eq 0 && tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; echo "FAIL, see $$log"; exit 1; }
endef

.PHONY: egid_floor_timeout-loadwait-before egid_floor_timeout-loadwait
egid_floor_timeout-loadwait-before: $(FLOOR_TIMEOUT_UNMENDED) $(FLOOR_TIMEOUT_SOURCE)/done
	$(call timeout_loadwait_fails,egid_floor_timeout,1.1,$(FLOOR_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_UNMENDED),$(FLOOR_TIMEOUT_FUNCTION)/loadwait_1_1.log)
egid_floor_timeout-loadwait: $(FLOOR_TIMEOUT_MENDED)
	$(call timeout_loadwait_passes,egid_floor_timeout,1.1.1,$(FLOOR_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_MENDED),$(FLOOR_TIMEOUT_FUNCTION)/loadwait_1_1_1.log)

# The grade runs the RTL of 1.1 and of 1.1.1 at its own period.
.PHONY: egid_x28_timeout-loadwait-before egid_x28_timeout-loadwait
egid_x28_timeout-loadwait-before: $(X28_TIMEOUT_UNMENDED) $(FLOOR_TIMEOUT_SOURCE)/done
	$(call timeout_loadwait_fails,egid_x28_timeout,1.2,$(X28_TIMEOUT_DESIGN),$(X28_TIMEOUT_UNMENDED),$(X28_TIMEOUT_FUNCTION)/loadwait_1_2.log)
egid_x28_timeout-loadwait: $(X28_TIMEOUT_MENDED)
	$(call timeout_loadwait_passes,egid_x28_timeout,1.2.1,$(X28_TIMEOUT_DESIGN),$(X28_TIMEOUT_MENDED),$(X28_TIMEOUT_FUNCTION)/loadwait_1_2_1.log)

# The spares level shares the grade level's design file, so its runs are
# those of the grade.
.PHONY: egid_x28_spares_timeout-loadwait-before egid_x28_spares_timeout-loadwait
egid_x28_spares_timeout-loadwait-before: egid_x28_timeout-loadwait-before
egid_x28_spares_timeout-loadwait: egid_x28_timeout-loadwait

.PHONY: egid_x28_scores_timeout-loadwait-before egid_x28_scores_timeout-loadwait
egid_x28_scores_timeout-loadwait-before: $(SCORES_TIMEOUT_UNMENDED) $(SCORES_TIMEOUT_SOURCE)/done
	$(call timeout_loadwait_fails,egid_x28_scores_timeout,1.4,$(SCORES_TIMEOUT_DESIGN),$(SCORES_TIMEOUT_UNMENDED),$(SCORES_TIMEOUT_FUNCTION)/loadwait_1_4.log)
egid_x28_scores_timeout-loadwait: $(SCORES_TIMEOUT_MENDED)
	$(call timeout_loadwait_passes,egid_x28_scores_timeout,1.4.1,$(SCORES_TIMEOUT_DESIGN),$(SCORES_TIMEOUT_MENDED),$(SCORES_TIMEOUT_FUNCTION)/loadwait_1_4_1.log)

# timeout edges
# Each case runs on the mended and the unmended RTL side by side, and the
# script holds each outcome to the rule of the release, as for 1.6.

# timeout_edges(level, design file, mended list, unmended list, mended release, unmended release, source folder, folder)
define timeout_edges
@echo "== $(1) timeout edges, cases in $(8)"
@rm -rf $(8)
@python3 scripts/timeout_edges.py cases --config $(7)/tests/cases/top_config.txt --out $(8) > /dev/null
@runs=$$(python3 scripts/timeout_edges.py runs) || exit 1; \
period=$(call timeout_period,$(2)); \
for run in $$runs; do \
  echo "== $$run on the $(5) and $(6) RTL"; \
  $(SIM) -f $(3) --top egid_tb +test=$$run +case=$(8)/$$run.txt +period_ns=$$period +verbose \
    < /dev/null > $(8)/$${run}_$(subst .,_,$(5)).log 2>&1 & \
  $(SIM) -f $(4) --top egid_tb +test=$$run +case=$(8)/$$run.txt +period_ns=$$period +verbose \
    < /dev/null > $(8)/$${run}_$(subst .,_,$(6)).log 2>&1 & \
  wait; \
done
@python3 scripts/timeout_edges.py compare $(8) --releases $(5) $(6)
endef

.PHONY: egid_floor_timeout-timeout-edges egid_x28_scores_timeout-timeout-edges
egid_floor_timeout-timeout-edges: $(FLOOR_TIMEOUT_MENDED) $(FLOOR_TIMEOUT_UNMENDED) scripts/timeout_edges.py
	$(call timeout_edges,egid_floor_timeout,$(FLOOR_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_MENDED),$(FLOOR_TIMEOUT_UNMENDED),1.1.1,1.1,$(FLOOR_TIMEOUT_SOURCE),$(FLOOR_TIMEOUT_FUNCTION)/timeout_edges)
egid_x28_scores_timeout-timeout-edges: $(SCORES_TIMEOUT_MENDED) $(SCORES_TIMEOUT_UNMENDED) scripts/timeout_edges.py
	$(call timeout_edges,egid_x28_scores_timeout,$(SCORES_TIMEOUT_DESIGN),$(SCORES_TIMEOUT_MENDED),$(SCORES_TIMEOUT_UNMENDED),1.4.1,1.4,$(SCORES_TIMEOUT_SOURCE),$(SCORES_TIMEOUT_FUNCTION)/timeout_edges)

# four-state reset check on the mended RTL

# timeout_xcheck(release, design file, list, source folder, folder)
define timeout_xcheck
@mkdir -p $(5)
@for run in $(XCHECK_RUNS); do \
  log=$(5)/rtl_$$run.log; \
  echo "== four-state reset check, $(1) RTL, run $$run"; \
  $(SIM) -f $(3) --top egid_tb +test=$$run +case=$(4)/tests/cases/top_$$run.txt \
    +period_ns=$(call timeout_period,$(2)) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
  grep -E 'passed|BENCH' $$log | tail -n 2; \
done
endef

.PHONY: egid_floor_timeout-xcheck-rtl egid_x28_scores_timeout-xcheck-rtl
egid_floor_timeout-xcheck-rtl: $(FLOOR_TIMEOUT_MENDED)
	$(call timeout_xcheck,1.1.1,$(FLOOR_TIMEOUT_DESIGN),$(FLOOR_TIMEOUT_MENDED),$(FLOOR_TIMEOUT_SOURCE),$(FLOOR_TIMEOUT_FUNCTION)/xcheck)
egid_x28_scores_timeout-xcheck-rtl: $(SCORES_TIMEOUT_MENDED)
	$(call timeout_xcheck,1.4.1,$(SCORES_TIMEOUT_DESIGN),$(SCORES_TIMEOUT_MENDED),$(SCORES_TIMEOUT_SOURCE),$(SCORES_TIMEOUT_FUNCTION)/xcheck)
