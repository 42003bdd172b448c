# egid tool commands

# Every run of every tool uses this many threads, so that runs repeat exactly.
THREADS := 8

# synthesis
SYNTH_VERSION := gatesyn 0.19.0
SYNTH = gatesyn tools/synth.tcl

# place and route
PNR_VERSION := laypnr 0.25.0
PNR = laypnr -exit
PNR_TIMING_HOOK := tools/hooks/laypnr_timing.tcl
PNR_STAGE_HOOK := tools/hooks/laypnr_stages.tcl
PNR_VIEWS_HOOK := tools/hooks/laypnr_views.tcl

# equivalence
EQUIV_VERSION := eqcheck 0.14.0
EQUIV_REFERENCE = gatesyn ref --threads $(THREADS)
EQUIV = eqcheck
EQUIV_JOB := tools/eqcheck.yaml

empty :=
comma := ,
EQUIV_LIBERTY = $(subst $(empty) $(empty),$(comma),$(foreach lib,$(LIB_FILES),'in/lib/$(notdir $(lib))'))

# Prove the netlist $(2) of level $(1) equal to its RTL, in the folder $(3).
# Scan is held off and its outputs are taken off both designs. Black boxes
# that the level names are compared at their pins, and the scan inputs of
# such boxes, which the RTL ties off, are tied off in the netlist's copy. The checker
# refuses paths through links and inputs beside its job, so it runs in the
# real folder with its inputs one folder below.
define equiv_check
@echo "== $(1) equivalence of $(2)"
rm -rf $(3)
mkdir -p $(3)/in/lib
cp $(foreach lib,$(LIB_FILES),$(realpath $(lib))) $(3)/in/lib/
$(EQUIV_REFERENCE) --top $(call level_top,$(1)) $(foreach lib,$(LIB_FILES),--lib $(3)/in/lib/$(notdir $(lib))) \
  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
  --remove-port scan_out -o $(3)/in/ref.v $($(1)_RTL) 2>&1 | tee $(3)/reference.log
python3 scripts/drop_outputs.py $(2) $(3)/in/net.v scan_out \
  $(foreach pin,$($(1)_TIED_INPUTS),--tie-input '$(pin)')
cp -r $(dir $(2))synth_stages $(3)/in/stages
sed -e 's|@TOP@|$(call level_top,$(1))|g' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
  $(EQUIV_JOB) > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV) --config job.yaml 2>&1 | tail -3
endef

# simulation in four states; a netlist runs with the kit's cell models, their
# timing paths and checks off
SIM_VERSION := poppy 2026-12-14
SIM = poppy sim
SIM_NETLIST = $(SIM) -nospecify --timescale 1ns/1ps
