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
