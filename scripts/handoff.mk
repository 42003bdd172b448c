# egid hand-off views for chip integration

# Each level's views go to build/handoff/LEVEL, and the logs and read-back
# reports to build/handoff/logs/LEVEL. The hand-off runs change no layout, so
# they may run at another thread count than the layout stages. Note that
# THREADS is part of every stage's digest, so changing it redoes the layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS = $(THREADS)

# Release 1.1's levels and those of the 1.122 GHz grade. Each release gets
# its own checksum file, and a grade level's files are named by the level,
# while the module in them stays that of 1.1.
HANDOFF_1_1_LEVELS := egid_tile egid
HANDOFF_X28_LEVELS := egid_tile_x28 egid_x28
HANDOFF_SPARES_LEVELS := egid_tile_x28_spares egid_x28_spares
HANDOFF_SCORES_LEVELS := egid_x28_scores
HANDOFF_GATED_LEVELS := egid_x28_gated
HANDOFF_LEVELS := $(HANDOFF_1_1_LEVELS) $(HANDOFF_X28_LEVELS) $(HANDOFF_SPARES_LEVELS) $(HANDOFF_SCORES_LEVELS) \
  $(HANDOFF_GATED_LEVELS)
HANDOFF_TILES := egid_tile egid_tile_x28 egid_tile_x28_spares
HANDOFF_TOPS := egid egid_x28 egid_x28_spares egid_x28_scores egid_x28_gated
HANDOFF_SUMS := SHA256SUMS SHA256SUMS_x28 SHA256SUMS_spares SHA256SUMS_scores SHA256SUMS_gated
SHA256SUMS_LEVELS := $(HANDOFF_1_1_LEVELS)
SHA256SUMS_x28_LEVELS := $(HANDOFF_X28_LEVELS)
SHA256SUMS_spares_LEVELS := $(HANDOFF_SPARES_LEVELS)
SHA256SUMS_scores_LEVELS := $(HANDOFF_SCORES_LEVELS)
SHA256SUMS_gated_LEVELS := $(HANDOFF_GATED_LEVELS)

# The grade's make rules are read after this file, so a prerequisite that
# names its libraries, views or module is expanded a second time, once
# every make file has been read. The rule templates below write such a
# name with four dollar signs.
.SECONDEXPANSION:

# Where each level's views come from: the folder of its routed layout under
# $(BUILD), whose sign-off run is $(BUILD)/signoff/FOLDER. The tops come
# from the cluster timeout's changes on the routed 1.1 to 1.5 tops
# (releases 1.1.1 to 1.4.1 and 1.6), each in the place of the top it
# changes, and the tiles as released. The top of 1.1.1 keeps the module
# egid, its settings and its constraints.
HANDOFF_TOP_FROM := egid_floor/timeout
egid_tile_FROM := egid_tile
egid_FROM = $(HANDOFF_TOP_FROM)
egid_tile_x28_FROM := egid_tile_x28
egid_x28_FROM := egid_x28/timeout
egid_tile_x28_spares_FROM := egid_tile_x28_spares
egid_x28_spares_FROM := egid_x28_spares/timeout
egid_x28_scores_FROM := egid_x28_scores/timeout
egid_x28_gated_FROM := egid_x28_gated/timeout

# The sign-off run of each top, named by its sign-off level, which the
# changes' layout folders are not.
egid_SIGNOFF_FROM := egid_floor_timeout
egid_x28_SIGNOFF_FROM := egid_x28_timeout
egid_x28_spares_SIGNOFF_FROM := egid_x28_spares_timeout
egid_x28_scores_SIGNOFF_FROM := egid_x28_scores_timeout
egid_x28_gated_SIGNOFF_FROM := egid_x28_gated
handoff_run = $(or $($(1)_SIGNOFF_FROM),$($(1)_FROM))

# A spares level keeps the constraints of the grade level that it starts
# from.
egid_tile_x28_spares_SDC_LEVEL := egid_tile_x28
egid_x28_spares_SDC_LEVEL := egid_x28
egid_x28_scores_SDC_LEVEL := egid_x28
egid_x28_gated_SDC_LEVEL := egid_x28
handoff_sdc_level = $(or $($(1)_SDC_LEVEL),$(1))

# Liberty read-back limits, in ps. A model figure that is optimistic against
# the routed level hides a violation at the chip, so it may differ by a
# quarter of the 8 ps hold uncertainty at most. A pessimistic one only costs
# the chip margin. Its limit, the 29 ps setup uncertainty, still catches a
# model of another corner or of an ideal clock, which differ by 100 ps and
# more.
LIBERTY_OPTIMISM := 2
LIBERTY_PESSIMISM := 29

# the cell libraries of each level at a corner
egid_tile_HANDOFF_CELLS = $(LIB_FILES)
egid_HANDOFF_CELLS = $(LIB_FILES)
egid_tile_x28_HANDOFF_CELLS = $(X28_LIB_FILES)
egid_x28_HANDOFF_CELLS = $(X28_LIB_FILES)
egid_tile_x28_spares_HANDOFF_CELLS = $(X28_LIB_FILES)
egid_x28_spares_HANDOFF_CELLS = $(X28_LIB_FILES)
egid_x28_scores_HANDOFF_CELLS = $(X28_LIB_FILES)
egid_x28_gated_HANDOFF_CELLS = $(X28_LIB_FILES)
handoff_cell_libs = $(subst _SS_,_$(2)_,$($(1)_HANDOFF_CELLS))

# What each level's views read beside its own: the top reads its tile's
# views as delivered and the memories' typical views.
egid_tile_HANDOFF_LEFS := $(LEF_FILES)
egid_HANDOFF_LEFS := $(LEF_FILES) $(HANDOFF)/egid_tile/egid_tile.lef $(MACRO_LEFS)
egid_tile_x28_HANDOFF_LEFS = $(X28_LEF_FILES)
egid_x28_HANDOFF_LEFS = $(X28_LEF_FILES) $(HANDOFF)/egid_tile_x28/egid_tile_x28.lef $(MACRO_LEFS)
egid_tile_x28_spares_HANDOFF_LEFS = $(X28_LEF_FILES)
egid_x28_spares_HANDOFF_LEFS = $(X28_LEF_FILES) $(HANDOFF)/egid_tile_x28_spares/egid_tile_x28_spares.lef $(MACRO_LEFS)
egid_x28_scores_HANDOFF_LEFS = $(egid_x28_spares_HANDOFF_LEFS)
egid_x28_gated_HANDOFF_LEFS = $(egid_x28_spares_HANDOFF_LEFS)
egid_tile_HANDOFF_LIBS :=
egid_HANDOFF_LIBS = $(HANDOFF)/egid_tile/egid_tile_$(1).lib $(MACRO_LIBS)
egid_tile_x28_HANDOFF_LIBS :=
egid_x28_HANDOFF_LIBS = $(HANDOFF)/egid_tile_x28/egid_tile_x28_$(1).lib $(MACRO_LIBS)
egid_tile_x28_spares_HANDOFF_LIBS :=
egid_x28_spares_HANDOFF_LIBS = $(HANDOFF)/egid_tile_x28_spares/egid_tile_x28_spares_$(1).lib $(MACRO_LIBS)
egid_x28_scores_HANDOFF_LIBS = $(call egid_x28_spares_HANDOFF_LIBS,$(1))
egid_x28_gated_HANDOFF_LIBS = $(call egid_x28_spares_HANDOFF_LIBS,$(1))
egid_tile_VIEWS_SDC := $(TILE_VIEWS_SDC)
egid_VIEWS_SDC := constraints/egid_views.sdc
egid_tile_x28_VIEWS_SDC = $(X28_TILE_VIEWS_SDC)
egid_x28_VIEWS_SDC := constraints/egid_x28_views.sdc
egid_tile_x28_spares_VIEWS_SDC = $(X28_TILE_VIEWS_SDC)
egid_x28_spares_VIEWS_SDC := constraints/egid_x28_views.sdc
egid_x28_scores_VIEWS_SDC := constraints/egid_x28_views.sdc
egid_x28_gated_VIEWS_SDC := constraints/egid_x28_views.sdc

# The tiles' abstract and timing views are those that the tops' sign-off
# read.
egid_tile_VIEWS_LEF := $(TILE_LEF)
egid_tile_VIEWS_LIB = $(TILE_VIEWS)/egid_tile_$(1).lib
egid_tile_x28_VIEWS_LEF = $(X28_TILE_LEF)
egid_tile_x28_VIEWS_LIB = $(X28_TILE_VIEWS)/egid_tile_$(1).lib
egid_tile_x28_spares_VIEWS_LEF = $(SPARES_TILE_LEF)
egid_tile_x28_spares_VIEWS_LIB = $(SPARES_TILE_VIEWS)/egid_tile_$(1).lib

# Each timing model is read back with the parasitics that it was written
# from: the tile's come from the layout tool's extraction in its views
# runs, the top's from sign-off's.
egid_tile_MODEL_SPEF = $(TILE_VIEWS)/egid_tile_$(1).spef
egid_MODEL_SPEF = $(HANDOFF)/egid/egid_$(1).spef
egid_tile_x28_MODEL_SPEF = $(X28_TILE_VIEWS)/egid_tile_$(1).spef
egid_x28_MODEL_SPEF = $(HANDOFF)/egid_x28/egid_x28_$(1).spef
egid_tile_x28_spares_MODEL_SPEF = $(SPARES_TILE_VIEWS)/egid_tile_$(1).spef
egid_x28_spares_MODEL_SPEF = $(HANDOFF)/egid_x28_spares/egid_x28_spares_$(1).spef
egid_x28_scores_MODEL_SPEF = $(HANDOFF)/egid_x28_scores/egid_x28_scores_$(1).spef
egid_x28_gated_MODEL_SPEF = $(HANDOFF)/egid_x28_gated/egid_x28_gated_$(1).spef

# The chain lengths that each level's scan stitching used.
views_chain_lengths = $$(awk '!/^\#/ { print $$3 }' $(1))
stitched_chain_lengths = $$(sed -nE 's/^scan: [0-9]+ chains of ([0-9, ]*) flops.*/\1/p' $(1) | tr -d ,)
egid_tile_CHAIN_LENGTHS = $(call views_chain_lengths,$(TILE_CHAINS))
egid_CHAIN_LENGTHS = $(call stitched_chain_lengths,$(BUILD)/egid_floor/scan.log)
egid_tile_x28_CHAIN_LENGTHS = $(call views_chain_lengths,$(X28_TILE_CHAINS))
egid_x28_CHAIN_LENGTHS = $(call stitched_chain_lengths,$(BUILD)/egid_x28/scan.log)
egid_tile_x28_spares_CHAIN_LENGTHS = $(call views_chain_lengths,$(SPARES_TILE_CHAINS))
egid_x28_spares_CHAIN_LENGTHS = $(call stitched_chain_lengths,$(BUILD)/egid_x28/scan.log)
egid_x28_scores_CHAIN_LENGTHS = $(call stitched_chain_lengths,$(BUILD)/egid_x28/scan.log)
egid_x28_gated_CHAIN_LENGTHS = $(call stitched_chain_lengths,$(BUILD)/egid_x28/scan.log)
egid_tile_BLOCK_CHAINS :=
egid_BLOCK_CHAINS := $(HANDOFF)/egid_tile/egid_tile_scan.txt
egid_tile_x28_BLOCK_CHAINS :=
egid_x28_BLOCK_CHAINS := $(HANDOFF)/egid_tile_x28/egid_tile_x28_scan.txt
egid_tile_x28_spares_BLOCK_CHAINS :=
egid_x28_spares_BLOCK_CHAINS := $(HANDOFF)/egid_tile_x28_spares/egid_tile_x28_spares_scan.txt
egid_x28_scores_BLOCK_CHAINS := $(HANDOFF)/egid_tile_x28_spares/egid_tile_x28_spares_scan.txt
egid_x28_gated_BLOCK_CHAINS := $(HANDOFF)/egid_tile_x28_spares/egid_tile_x28_spares_scan.txt

# The grade takes the place of release 1.1 with no change at integration,
# so its abstract pins and outline and its scan chains are held to those of
# the 1.1 level that it replaces.
egid_tile_x28_REPLACES := egid_tile
egid_x28_REPLACES := egid
egid_tile_x28_spares_REPLACES := egid_tile
egid_x28_spares_REPLACES := egid
egid_x28_scores_REPLACES := egid
egid_x28_gated_REPLACES := egid

define handoff_level
# layout and netlist as signed off
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$($(1)_FROM)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$($(1)_FROM)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$($(1)_FROM)/final.v $$@

# The netlist with every cell and the chains come from the final database.
$(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/$(1)_scan.txt &: $(BUILD)/$($(1)_FROM)/final.odb \
    scripts/handoff_netlist.tcl flow/common.tcl flow/$(1)/config.tcl $$($(1)_BLOCK_CHAINS)
	@echo "== $(1) physical netlist and scan chains, from $(BUILD)/$($(1)_FROM)"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	env LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$($(1)_FROM) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$$(HANDOFF_THREADS) \
	  HANDOFF_DIR=$$(@D) BLOCK_CHAINS="$$($(1)_BLOCK_CHAINS)" \
	  $(PNR) scripts/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/netlist.log
	@traced="$$$$(awk '/^chain/ { print $$$$6 }' $(HANDOFF)/$(1)/$(1)_scan.txt | xargs)"; \
	  stitched="$$$$(echo $$($(1)_CHAIN_LENGTHS))"; \
	  if [ "$$$$traced" != "$$$$stitched" ]; then \
	    echo "handoff: $(1) chains traced at $$$$traced flops, stitched at $$$$stitched"; \
	    rm -f $(HANDOFF)/$(1)/$(1)_scan.txt; exit 1; \
	  fi

# Parasitics come from the sign-off run, which must be whole, must be of
# this layout and must have judged exactly the files that go out.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
    $(BUILD)/signoff/$(call handoff_run,$(1))/report.json scripts/check_signoff_run.py
	@mkdir -p $$(@D)
	python3 scripts/check_signoff_run.py $$< --layout $(BUILD)/$($(1)_FROM)
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(BUILD)/signoff/$(call handoff_run,$(1))/parasitics/$$$$corner.spef $$(@D)/$(1)_$$$$corner.spef || exit 1; \
	done

# Read back the abstract against the routed layout's pins and outline.
$(HANDOFF_LOGS)/$(1)/lef.rpt: $(HANDOFF)/$(1)/$(1).lef $(BUILD)/$($(1)_FROM)/final.odb scripts/check_lef.tcl \
    $$$$($(1)_HANDOFF_LEFS)
	@echo "== $(1) abstract read back"
	@mkdir -p $$(@D)
	env TOP=$$(call level_top,$(1)) LEF_FILES="$$($(1)_HANDOFF_LEFS)" ABSTRACT=$$< DEF=$(BUILD)/$($(1)_FROM)/final.def \
	  openroad -threads $$(HANDOFF_THREADS) -exit -no_init -no_splash scripts/check_lef.tcl 2>&1 \
	  | grep -v '^\[INFO ODB' | tee $$@.log
	mv $$@.log $$@

# Read back each timing model against the routed level's own port timing
# at that corner.
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_LOGS)/$(1)/liberty_$(corner).rpt: $(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1).v \
    $$$$(call $(1)_MODEL_SPEF,$(corner)) $$$$(call handoff_cell_libs,$(1),$(corner)) \
    $(call $(1)_HANDOFF_LIBS,$(corner)) $$$$($(1)_VIEWS_SDC) scripts/port_timing.tcl \
    scripts/compare_port_timing.py scripts/handoff.mk
	@echo "== $(1) timing model at $(corner) read back"
	@mkdir -p $$(@D)
	env TOP=$$(call level_top,$(1)) CORNER=$(corner) SOURCE=layout NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  LIB_FILES="$$(call handoff_cell_libs,$(1),$(corner)) $(call $(1)_HANDOFF_LIBS,$(corner))" \
	  SPEF=$$(call $(1)_MODEL_SPEF,$(corner)) SDC=$$($(1)_VIEWS_SDC) OUT=$$(@D)/ports_$(corner)_layout.tsv \
	  sta -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit scripts/port_timing.tcl \
	  > $$(@D)/ports_$(corner)_layout.log 2>&1 || { tail -n 20 $$(@D)/ports_$(corner)_layout.log; exit 1; }
	env TOP=$$(call level_top,$(1)) CORNER=$(corner) SOURCE=model NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  LIB_FILES=$(HANDOFF)/$(1)/$(1)_$(corner).lib SDC=$$($(1)_VIEWS_SDC) OUT=$$(@D)/ports_$(corner)_model.tsv \
	  sta -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit scripts/port_timing.tcl \
	  > $$(@D)/ports_$(corner)_model.log 2>&1 || { tail -n 20 $$(@D)/ports_$(corner)_model.log; exit 1; }
	python3 scripts/compare_port_timing.py --layout $$(@D)/ports_$(corner)_layout.tsv \
	  --model $$(@D)/ports_$(corner)_model.tsv --liberty $(HANDOFF)/$(1)/$(1)_$(corner).lib \
	  --optimism $(LIBERTY_OPTIMISM) --pessimism $(LIBERTY_PESSIMISM) \
	  --title "$(1) timing model at $(corner) against the routed layout" --out $$@.log
	mv $$@.log $$@
)

$(1)_HANDOFF_VIEWS := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/$(1)_scan.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS += $$($(1)_HANDOFF_VIEWS)
HANDOFF_REPORTS += $(HANDOFF_LOGS)/$(1)/lef.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(1)/liberty_$(corner).rpt) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_LOGS)/$(1)/sdc_$(mode)_$(corner).rpt $(HANDOFF_LOGS)/$(1)/plain_$(mode)_$(corner).rpt))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Each spares level goes out with its spare inventory, as its ECO wrote it:
# every spare's cell, place and group, and each spare flop's clock leaf and
# latency.
define handoff_spares
$(HANDOFF)/$(1)/$(1)_spares.txt: $(BUILD)/$($(1)_FROM)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$($(1)_FROM)/spares.txt $$@

$(1)_HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1)_spares.txt
endef

$(foreach level,$(HANDOFF_SPARES_LEVELS) $(HANDOFF_SCORES_LEVELS),$(eval $(call handoff_spares,$(level))))

# Release 1.4 is a metal-only change on the 1.3 top: its abstract pins and
# outline must equal 1.3's as well as 1.1's, and its GDS may differ from
# 1.3's on M1 to M4 and their vias alone. The layer-by-layer comparison
# goes out with the views, and fails on a changed cell or an added or
# removed instance of a cell or block.
$(HANDOFF_LOGS)/egid_x28_scores/lef_pins_1_3.rpt: $(HANDOFF)/egid_x28_scores/egid_x28_scores.lef \
    $(HANDOFF)/egid_x28_spares/egid_x28_spares.lef scripts/compare_lef_pins.py
	@echo "== egid_x28_scores abstract pins against egid_x28_spares"
	@mkdir -p $(@D)
	python3 scripts/compare_lef_pins.py --released $(HANDOFF)/egid_x28_spares/egid_x28_spares.lef --abstract $< \
	  --macro egid --title "egid_x28_scores abstract pins and outline against those of egid_x28_spares" \
	  --out $@.log
	mv $@.log $@

# The level's inventory is that of the 1.6 change, which uses two spares
# of group 5 beside the two of 1.4; release 1.5's ECO used none. Its
# abstract pins and outline must equal 1.4's as well as 1.1's.
$(HANDOFF)/egid_x28_gated/egid_x28_gated_spares.txt: $(BUILD)/egid_x28_gated/timeout/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/egid_x28_gated/timeout/spares.txt $@

egid_x28_gated_HANDOFF_VIEWS += $(HANDOFF)/egid_x28_gated/egid_x28_gated_spares.txt

$(HANDOFF_LOGS)/egid_x28_gated/lef_pins_1_4.rpt: $(HANDOFF)/egid_x28_gated/egid_x28_gated.lef \
    $(HANDOFF)/egid_x28_scores/egid_x28_scores.lef scripts/compare_lef_pins.py
	@echo "== egid_x28_gated abstract pins against egid_x28_scores"
	@mkdir -p $(@D)
	python3 scripts/compare_lef_pins.py --released $(HANDOFF)/egid_x28_scores/egid_x28_scores.lef --abstract $< \
	  --macro egid --title "egid_x28_gated abstract pins and outline against those of egid_x28_scores" \
	  --out $@.log
	mv $@.log $@

HANDOFF_REPORTS += $(HANDOFF_LOGS)/egid_x28_gated/lef_pins_1_4.rpt

SCORES_GDS_LAYERS := $(HANDOFF)/egid_x28_scores/egid_x28_scores_layers.txt
SCORES_ALLOWED_LAYERS := M1 V1 M2 V2 M3 V3 M4
$(SCORES_GDS_LAYERS): $(HANDOFF)/egid_x28_scores/egid_x28_scores.gds $(HANDOFF)/egid_x28_spares/egid_x28_spares.gds \
    scripts/compare_gds_layers.py $(BUILD)/klayout.lyt $$(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds
	@echo "== egid_x28_scores GDS against egid_x28_spares, layer by layer"
	python3 scripts/compare_gds_layers.py $(HANDOFF)/egid_x28_spares/egid_x28_spares.gds $< \
	  --tech $(BUILD)/klayout.lyt --cells $(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds --out $@.log \
	  > $(HANDOFF_LOGS)/egid_x28_scores/gds_layers.log 2>&1 || { cat $(HANDOFF_LOGS)/egid_x28_scores/gds_layers.log; exit 1; }
	@cat $(HANDOFF_LOGS)/egid_x28_scores/gds_layers.log
	@differ="$$(sed -n 's/^layers that differ: //p' $@.log | sed 's/ ([0-9/]*)//g; s/,//g')"; \
	  for layer in $$differ; do \
	    case " $(SCORES_ALLOWED_LAYERS) " in *" $$layer "*) ;; *) echo "handoff: layer $$layer differs from 1.3"; exit 1;; esac; \
	  done
	mv $@.log $@

egid_x28_scores_HANDOFF_VIEWS += $(SCORES_GDS_LAYERS)

# The 1.6 change against the routed 1.5 top, layer by layer, from the
# level's two GDS files: only M1 to M4 and their vias may differ.
TIMEOUT_GDS_LAYERS := $(HANDOFF)/egid_x28_gated/egid_x28_gated_layers.txt
$(TIMEOUT_GDS_LAYERS): $(HANDOFF)/egid_x28_gated/egid_x28_gated.gds $(BUILD)/egid_x28_gated/final.gds \
    scripts/compare_gds_layers.py $(BUILD)/klayout.lyt $$(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds
	@echo "== egid_x28_gated GDS against the routed 1.5 top, layer by layer"
	@mkdir -p $(HANDOFF_LOGS)/egid_x28_gated
	python3 scripts/compare_gds_layers.py $(BUILD)/egid_x28_gated/final.gds $< \
	  --tech $(BUILD)/klayout.lyt --cells $(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds --out $@.log \
	  > $(HANDOFF_LOGS)/egid_x28_gated/gds_layers.log 2>&1 || { cat $(HANDOFF_LOGS)/egid_x28_gated/gds_layers.log; exit 1; }
	@cat $(HANDOFF_LOGS)/egid_x28_gated/gds_layers.log
	@differ="$$(sed -n 's/^layers that differ: //p' $@.log | sed 's/ ([0-9/]*)//g; s/,//g')"; \
	  for layer in $$differ; do \
	    case " $(SCORES_ALLOWED_LAYERS) " in *" $$layer "*) ;; *) echo "handoff: layer $$layer differs from 1.5"; exit 1;; esac; \
	  done
	mv $@.log $@

egid_x28_gated_HANDOFF_VIEWS += $(TIMEOUT_GDS_LAYERS)

# The changes of 1.3.1 and 1.4.1 against the routed 1.3 and 1.4 tops, in
# the same way. Those of 1.1.1 and 1.2.1 add two cells, which the
# comparison counts as a change of the base layers, so their held layers
# are left to sign-off's frozen check against the released tops.
# timeout_gds_layers(level, release's folder, release)
define timeout_gds_layers
$(HANDOFF)/$(1)/$(1)_layers_$(subst .,_,$(3)).txt: $(HANDOFF)/$(1)/$(1).gds $(BUILD)/$(2)/final.gds \
    scripts/compare_gds_layers.py $(BUILD)/klayout.lyt $$$$(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds
	@echo "== $(1) GDS against the routed $(3) top, layer by layer"
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	python3 scripts/compare_gds_layers.py $(BUILD)/$(2)/final.gds $$< \
	  --tech $(BUILD)/klayout.lyt --cells $$(X28_GDS_FILES) $(BUILD)/egid_tile_x28_spares/final.gds --out $$@.log \
	  > $(HANDOFF_LOGS)/$(1)/gds_layers_$(3).log 2>&1 || { cat $(HANDOFF_LOGS)/$(1)/gds_layers_$(3).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1)/gds_layers_$(3).log
	@differ="$$$$(sed -n 's/^layers that differ: //p' $$@.log | sed 's/ ([0-9/]*)//g; s/,//g')"; \
	  for layer in $$$$differ; do \
	    case " $(SCORES_ALLOWED_LAYERS) " in *" $$$$layer "*) ;; *) echo "handoff: layer $$$$layer differs from $(3)"; exit 1;; esac; \
	  done
	mv $$@.log $$@

$(1)_HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1)_layers_$(subst .,_,$(3)).txt
endef

$(eval $(call timeout_gds_layers,egid_x28_spares,egid_x28_spares,1.3))
$(eval $(call timeout_gds_layers,egid_x28_scores,egid_x28_scores,1.4))
HANDOFF_REPORTS += $(HANDOFF_LOGS)/egid_x28_scores/lef_pins_1_3.rpt

# The delivered constraints are plain SDC, one file for each mode and
# corner. The project's constraints count every port budget from the
# register nearest the mean clock arrival, which the sign-off tool's helper
# finds in the timer. Sign-off times one corner a session, and that register
# differs between corners, so each corner gets the register that sign-off
# used there.
SDC_HELPER := /opt/signoff/sdc.tcl

# The kit's clock gates pass no rising edge in the timer once case analysis
# holds ENA or SE at 1, as the shift mode does, because the condition on
# their falling arc then disables the default arc. The registers behind them
# would go untimed and out of the helper's mean. The constraint sessions
# read a copy of the sequential library without that condition, so that
# they time the clock gates as sign-off does.
HANDOFF_TIMER_LIBS := $(HANDOFF_LOGS)/lib
handoff_timer_libs = $(subst $(PLATFORM_DIR)/lib/NLDM/,$(HANDOFF_TIMER_LIBS)/,$(call handoff_cell_libs,$(1),$(2)))

$(HANDOFF_TIMER_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@if cmp -s $< $@; then echo "handoff: $< has no conditional clock gate arc to mend"; rm -f $@; exit 1; fi

# handoff_session(level, mode, corner), the session's files in the recipe
# handoff_session_inputs(level, mode, corner), the same as prerequisites
handoff_session = LIB_FILES="$(call handoff_timer_libs,$(1),$(3)) $(call $(1)_HANDOFF_LIBS,$(3))" \
  LEF_FILES="$($(1)_HANDOFF_LEFS)" DEF=$(BUILD)/$($(1)_FROM)/final.def SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef
handoff_session_inputs = $(call handoff_timer_libs,$(1),$(3)) $(call $(1)_HANDOFF_LIBS,$(3)) $($(1)_HANDOFF_LEFS) \
  $(BUILD)/$($(1)_FROM)/final.def $(HANDOFF)/$(1)/$(1)_$(3).spef

# handoff_constraints(level, mode, corner)
define handoff_constraints
# Resolve the helper's reference pin on the routed level at the corner and
# write the mode's constraints as plain commands.
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(call handoff_sdc_level,$(1))_$(2).sdc \
    constraints/$$$$(call level_top,$(1))_common.sdc \
    $(SDC_HELPER) scripts/plain_sdc.tcl $$$$(call handoff_session_inputs,$(1),$(2),$(3))
	@echo "== $(1) $(2) constraints at $(3), plain"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	env TOP=$$(call level_top,$(1)) MODE=$(2) CORNER=$(3) SDC=$$< HELPER=$(SDC_HELPER) $$(call handoff_session,$(1),$(2),$(3)) \
	  SPEF_SOURCE=$(BUILD)/signoff/$(call handoff_run,$(1))/parasitics/$(3).spef OUT=$$@ \
	  openroad -threads $$(HANDOFF_THREADS) -exit -no_init -no_splash scripts/plain_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)/plain_$(2)_$(3).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1)/plain_$(2)_$(3).log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/$(1)/plain_$(2)_$(3).log

# Time every port of the routed level under the project's constraints, which
# source the helper from the project's root as sign-off does, and under the
# plain file, read from the hand-off folder, where nothing of the project
# can be sourced.
$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_sourced.tsv $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_sourced.sdc &: \
    constraints/$(call handoff_sdc_level,$(1))_$(2).sdc constraints/$$$$(call level_top,$(1))_common.sdc \
    $(SDC_HELPER) scripts/sdc_timing.tcl \
    $$$$(call handoff_session_inputs,$(1),$(2),$(3))
	@echo "== $(1) $(2) port timing at $(3), sourced constraints"
	@mkdir -p $$(@D)
	env TOP=$$(call level_top,$(1)) FORM=sourced SDC=constraints/$(call handoff_sdc_level,$(1))_$(2).sdc SDC_FOLDER=. \
	  $$(call handoff_session,$(1),$(2),$(3)) \
	  OUT=$$(@D)/sdc_$(2)_$(3)_sourced.tsv OUT_SDC=$$(@D)/sdc_$(2)_$(3)_sourced.sdc \
	  openroad -threads $$(HANDOFF_THREADS) -exit -no_init -no_splash scripts/sdc_timing.tcl \
	  > $$(@D)/sdc_$(2)_$(3)_sourced.log 2>&1 || { tail -n 20 $$(@D)/sdc_$(2)_$(3)_sourced.log; exit 1; }

$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_plain.tsv $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_plain.sdc &: \
    $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc scripts/sdc_timing.tcl $$$$(call handoff_session_inputs,$(1),$(2),$(3))
	@echo "== $(1) $(2) port timing at $(3), plain constraints"
	@mkdir -p $$(@D)
	env TOP=$$(call level_top,$(1)) FORM=plain SDC=$$< SDC_FOLDER=$(HANDOFF)/$(1) $$(call handoff_session,$(1),$(2),$(3)) \
	  OUT=$$(@D)/sdc_$(2)_$(3)_plain.tsv OUT_SDC=$$(@D)/sdc_$(2)_$(3)_plain.sdc \
	  openroad -threads $$(HANDOFF_THREADS) -exit -no_init -no_splash scripts/sdc_timing.tcl \
	  > $$(@D)/sdc_$(2)_$(3)_plain.log 2>&1 || { tail -n 20 $$(@D)/sdc_$(2)_$(3)_plain.log; exit 1; }

# Compare the constraints as the timer holds them, and the reference pins
# as the plain file names them.
$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).rpt: $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_sourced.sdc \
    $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_plain.sdc $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc scripts/compare_sdc.py
	@echo "== $(1) $(2) constraints at $(3) read back"
	python3 scripts/compare_sdc.py --sourced $$< --plain $$(word 2,$$^) --delivered $$(word 3,$$^) --out $$@.log
	mv $$@.log $$@

# Demand equal timing of every port.
$(HANDOFF_LOGS)/$(1)/plain_$(2)_$(3).rpt: $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_sourced.tsv \
    $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_plain.tsv scripts/compare_sdc_timing.py
	@echo "== $(1) $(2) port timing at $(3), plain against sourced"
	python3 scripts/compare_sdc_timing.py --sourced $$< --plain $$(word 2,$$^) \
	  --title "$(1) $(2) at $(3): $(1)_$(2)_$(3).sdc against constraints/$(call handoff_sdc_level,$(1))_$(2).sdc" \
	  --out $$@.log
	mv $$@.log $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# tile abstract and timing views, as the top's sign-off read them
define tile_views
$(HANDOFF)/$(1)/$(1).lef: $$$$($(1)_VIEWS_LEF)
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib: $$$$(call $(1)_VIEWS_LIB,$(corner))
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(foreach level,$(HANDOFF_TILES),$(eval $(call tile_views,$(level))))

# The top's views are written like the tile's, one corner a run, from
# the routed top with the tile's views and the memories' typical views.
# top_view(level, corner, more targets of the run)
define top_view
$(HANDOFF)/$(1)/$(1)_$(2).lib $(3) &: $(BUILD)/$($(1)_FROM)/final.odb $(HANDOFF)/$(1)/$(1)_$(2).spef \
    scripts/handoff_views.tcl flow/common.tcl flow/$(1)/config.tcl $$$$($(1)_VIEWS_SDC) $(PNR_VIEWS_HOOK) \
    $$$$($(1)_HANDOFF_LEFS) $$$$(call handoff_cell_libs,$(1),$(2)) $(call $(1)_HANDOFF_LIBS,$(2))
	@echo "== $(1) views at $(2), from $(BUILD)/$($(1)_FROM)"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
	env LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$($(1)_FROM) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$$(HANDOFF_THREADS) \
	  LEF_FILES="$$($(1)_HANDOFF_LEFS)" \
	  LIB_FILES="$$(call handoff_cell_libs,$(1),$(2)) $(call $(1)_HANDOFF_LIBS,$(2))" DONT_USE="$(DONT_USE)" \
	  CORNER=$(2) SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef VIEWS_SDC=$$($(1)_VIEWS_SDC) \
	  VIEWS_HOOK=$(PNR_VIEWS_HOOK) VIEWS_DIR=$(HANDOFF)/$(1) \
	  $(PNR) scripts/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/views_$(2).log
endef

$(foreach level,$(HANDOFF_TOPS),\
  $(eval $(call top_view,$(level),SS,$(HANDOFF)/$(level)/$(level).lef))\
  $(eval $(call top_view,$(level),TT))\
  $(eval $(call top_view,$(level),FF)))

# The tile's model was written with the layout tool's extraction, while the
# parasitics that go out with it are sign-off's. The difference is reported
# beside the read-back, not judged.
# tile_extraction(level, corner)
define tile_extraction
$(HANDOFF_LOGS)/$(1)/extraction_$(2).rpt: $(HANDOFF_LOGS)/$(1)/liberty_$(2).rpt \
    $(HANDOFF)/$(1)/$(1)_$(2).spef scripts/port_timing.tcl scripts/compare_port_timing.py
	@echo "== $(1) timing model at $(2) against sign-off's parasitics"
	env TOP=$$(call level_top,$(1)) CORNER=$(2) SOURCE=layout NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  LIB_FILES="$$(call handoff_cell_libs,$(1),$(2))" SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  SDC=$$($(1)_VIEWS_SDC) OUT=$$(@D)/ports_$(2)_signoff.tsv \
	  sta -threads $$(HANDOFF_THREADS) -no_init -no_splash -exit scripts/port_timing.tcl \
	  > $$(@D)/ports_$(2)_signoff.log 2>&1 || { tail -n 20 $$(@D)/ports_$(2)_signoff.log; exit 1; }
	python3 scripts/compare_port_timing.py --layout $$(@D)/ports_$(2)_signoff.tsv \
	  --model $$(@D)/ports_$(2)_model.tsv --liberty $(HANDOFF)/$(1)/$(1)_$(2).lib \
	  --optimism $(LIBERTY_OPTIMISM) --pessimism $(LIBERTY_PESSIMISM) --inform \
	  --title "$(1) timing model at $(2) against sign-off's parasitics" --out $$@

HANDOFF_NOTES += $(HANDOFF_LOGS)/$(1)/extraction_$(2).rpt
endef

$(foreach level,$(HANDOFF_TILES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call tile_extraction,$(level),$(corner)))))

# A level that replaces one of release 1.1 must give the same abstract pins
# and outline, and scan chains of the same ports, lengths and inversion, so
# that neither the chip's layout nor its test files change.
# handoff_replacement(level, level that it replaces)
define handoff_replacement
$(HANDOFF_LOGS)/$(1)/lef_pins.rpt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(2)/$(2).lef scripts/compare_lef_pins.py
	@echo "== $(1) abstract pins against $(2)"
	@mkdir -p $$(@D)
	python3 scripts/compare_lef_pins.py --released $(HANDOFF)/$(2)/$(2).lef --abstract $$< \
	  --macro $$(call level_top,$(1)) --title "$(1) abstract pins and outline against those of $(2)" \
	  --out $$@.log
	mv $$@.log $$@

$(HANDOFF_LOGS)/$(1)/scan_chains.rpt: $(HANDOFF)/$(1)/$(1)_scan.txt $(HANDOFF)/$(2)/$(2)_scan.txt \
    $($(1)_BLOCK_CHAINS) $($(2)_BLOCK_CHAINS) scripts/compare_scan_files.py
	@echo "== $(1) scan chains against $(2)"
	@mkdir -p $$(@D)
	python3 scripts/compare_scan_files.py --released $(HANDOFF)/$(2)/$(2)_scan.txt --scan $$< \
	  --blocks $($(1)_BLOCK_CHAINS) $($(2)_BLOCK_CHAINS) \
	  --title "$(1) scan chains against those of $(2)" --out $$@.log
	mv $$@.log $$@

HANDOFF_REPORTS += $(HANDOFF_LOGS)/$(1)/lef_pins.rpt $(HANDOFF_LOGS)/$(1)/scan_chains.rpt
endef

$(foreach level,$(HANDOFF_LEVELS),$(if $($(level)_REPLACES),\
  $(eval $(call handoff_replacement,$(level),$($(level)_REPLACES)))))

# checksums of every view, one file for each release
define handoff_sums
$(HANDOFF)/$(1): $(foreach level,$($(1)_LEVELS),$($(level)_HANDOFF_VIEWS))
	cd $(HANDOFF) && sha256sum $$(^:$(HANDOFF)/%=%) > $(1)
endef

$(foreach sums,$(HANDOFF_SUMS),$(eval $(call handoff_sums,$(sums))))

.PHONY: handoff
handoff: $(HANDOFF_SUMS:%=$(HANDOFF)/%) $(HANDOFF_REPORTS) $(HANDOFF_NOTES)
	@echo "== hand-off in $(HANDOFF): $(words $(HANDOFF_VIEWS)) views, $(words $(HANDOFF_REPORTS)) read-back checks passed"
