# ============================================================================
# mma_tile.mk
# Tile stages from RTL to routing, and its views
# ============================================================================

TILE_DIR       := build/tile
TILE_STAMPS    := $(TILE_DIR)/stamps
TILE_DIE_SIDE  ?= 80.5

TILE_RTL := rtl/mma_pkg.sv \
            rtl/mma_clock_gate.sv \
            rtl/mma_sync.sv \
            rtl/mma_reset_sync.sv \
            rtl/mma_cell.sv \
            $(sort $(wildcard rtl/mma_tile_*.sv)) \
            rtl/mma_ring_tile.sv \
            rtl/mma_tile.sv

TILE_SDC       := constraints/mma_tile_func.sdc
TILE_GRADE_SETTINGS ?=
TILE_SETUP     := flow/common/setup.tcl flow/mma_tile/setup.tcl $(TILE_GRADE_SETTINGS)

# Cells stay in their own modules where a module holds at least this many
# gates, and the synchronisers always, so that the scan swap can find them.
TILE_KEEP_MIN_SIZE := 1000
TILE_KEEP_MODULES  := mma_sync

TILE_DONT_USE := $(DONT_USE) $(ASYNC_FLOPS)

tile_env = BUILD_DIR=$(TILE_DIR) DIE_SIDE=$(TILE_DIE_SIDE) TILE_SDC=$(TILE_SDC) DONT_USE="$(TILE_DONT_USE)" \
    GRADE_SETTINGS=$(TILE_GRADE_SETTINGS)

# Settings that every layout stage reads, beside its files
TILE_LAYOUT_SETTINGS = $(TILE_DIE_SIDE) $(THREADS) $(SS_LIBS) $(FF_LIBS) $(TILE_DONT_USE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TILE_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(SS_LIBS) $(TILE_DONT_USE) $(TILE_KEEP_MIN_SIZE) $(TILE_KEEP_MODULES) \
	    -- $(TILE_RTL) $(TILE_SDC) tools/synth.tcl

$(TILE_DIR)/synth.v: $(TILE_STAMPS)/synth
	@mkdir -p $(TILE_DIR)
	SYNTH_TOP=mma_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(TILE_DIR) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(TILE_DONT_USE)" \
	SYNTH_KEEP_MIN_SIZE=$(TILE_KEEP_MIN_SIZE) SYNTH_KEEP_MODULES="$(TILE_KEEP_MODULES)" \
	    $(call run_synth,tools/synth.tcl,$(TILE_DIR)/synth.log)
	@cat $(TILE_DIR)/synth_results.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(TILE_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/synth.v $(TILE_SDC) $(TILE_SETUP) \
	    flow/mma_tile/floorplan.tcl flow/common/scan_swap.tcl

$(TILE_STAMPS)/pdn: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/floorplan.odb $(TILE_SETUP) flow/mma_tile/pdn.tcl

$(TILE_STAMPS)/global: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/pdn.odb $(TILE_SDC) $(TILE_SETUP) \
	    flow/mma_tile/global.tcl flow/common/scan_stitch.tcl flow/common/stage_checks.tcl

$(TILE_STAMPS)/placed: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/global.odb $(TILE_SDC) $(TILE_SETUP) flow/mma_tile/place.tcl

$(TILE_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/placed.odb $(TILE_SDC) $(TILE_SETUP) flow/mma_tile/cts.tcl

$(TILE_STAMPS)/routed: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/cts.odb $(TILE_SDC) $(TILE_SETUP) flow/mma_tile/route.tcl

$(TILE_STAMPS)/final: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(TILE_DIR)/routed.odb $(TILE_SDC) $(TILE_SETUP) flow/mma_tile/eco.tcl \
	    tools/hooks/routed_repair.tcl

$(TILE_STAMPS)/floorplan: $(TILE_DIR)/synth.v
$(TILE_STAMPS)/pdn: $(TILE_DIR)/floorplan.odb
$(TILE_STAMPS)/global: $(TILE_DIR)/pdn.odb
$(TILE_STAMPS)/placed: $(TILE_DIR)/global.odb
$(TILE_STAMPS)/cts: $(TILE_DIR)/placed.odb
$(TILE_STAMPS)/routed: $(TILE_DIR)/cts.odb
$(TILE_STAMPS)/final: $(TILE_DIR)/routed.odb

$(TILE_DIR)/floorplan.odb: $(TILE_STAMPS)/floorplan
$(TILE_DIR)/pdn.odb: $(TILE_STAMPS)/pdn
$(TILE_DIR)/global.odb: $(TILE_STAMPS)/global
$(TILE_DIR)/placed.odb: $(TILE_STAMPS)/placed
$(TILE_DIR)/cts.odb: $(TILE_STAMPS)/cts
$(TILE_DIR)/routed.odb: $(TILE_STAMPS)/routed
$(TILE_DIR)/final.odb: $(TILE_STAMPS)/final

tile_stage = $(tile_env) $(call run_layout,flow/mma_tile/$(1).tcl,$(TILE_DIR)/$(1).log)

$(TILE_DIR)/floorplan.odb:
	$(call tile_stage,floorplan)

$(TILE_DIR)/pdn.odb:
	$(call tile_stage,pdn)

$(TILE_DIR)/global.odb:
	$(call tile_stage,global)

$(TILE_DIR)/placed.odb:
	$(call tile_stage,place)

$(TILE_DIR)/cts.odb:
	$(call tile_stage,cts)

$(TILE_DIR)/routed.odb:
	$(call tile_stage,route)

# The ECO stage: last repairs on the routed database
$(TILE_DIR)/final.odb:
	$(call tile_stage,eco)

# Worst setup path of each endpoint of a stage, for the run records
$(TILE_DIR)/%.paths: $(TILE_DIR)/%.odb flow/common/path_classes.tcl
	$(tile_env) LEVEL_SETUP=flow/mma_tile/setup.tcl CLASS_STAGE=$* CLASS_SDC=$(TILE_SDC) CLASS_REPORT=$@ \
	    $(call run_layout,flow/common/path_classes.tcl,$(TILE_DIR)/$*.paths.log)

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/common/gds_merge.py
	klayout -zz -rd def_file=$(TILE_DIR)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    -rd tech_file=$(KIT_TECH) -r flow/common/gds_merge.py > $(TILE_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
TILE_VIEWS := $(TILE_DIR)/views

# Trial abstract from the power grid stage: outline, pins and supply pins.
$(TILE_VIEWS)/floorplan/mma_tile.lef: $(TILE_DIR)/pdn.odb flow/mma_tile/views.tcl
	@mkdir -p $(dir $@)
	$(tile_env) VIEW_STAGE=pdn VIEW_DIR=$(dir $@) VIEW_CORNER=none \
	    $(call run_layout,flow/mma_tile/views.tcl,$(dir $@)lef.log)

# Placed abstract and one timing model a corner, each in a session of its own.
$(TILE_VIEWS)/views.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# The stage that the views come from: placed for a first abstract, final
# once the tile routes.
TILE_VIEW_STAGE ?= final
tile_view = $(tile_env) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_VIEWS)/ VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
    $(call run_layout,flow/mma_tile/views.tcl,$(TILE_VIEWS)/$(1).log)

$(TILE_VIEWS)/mma_tile.lef: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/mma_tile/views.tcl
	@mkdir -p $(dir $@)
	$(call tile_view,none,)

$(TILE_VIEWS)/mma_tile_ss.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call tile_view,ss,$(SS_LIBS))

$(TILE_VIEWS)/mma_tile_tt.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call tile_view,tt,$(TT_LIBS))

$(TILE_VIEWS)/mma_tile_ff.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call tile_view,ff,$(FF_LIBS))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Draw a routed DEF into a PNG: $(call draw_picture,DEF,LEFS,PNG,MICRONS_PER_PIXEL)
draw_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PNG=$(abspath $(3)) \
    PICTURE_RESOLUTION=$(4) openroad -exit -no_init flow/common/picture.tcl > $(3:.png=.picture.log) 2>&1

$(TILE_DIR)/tile.png: $(TILE_DIR)/final.odb flow/common/picture.tcl
	$(call draw_picture,$(TILE_DIR)/final.def,$(TECH_LEF) $(CELL_LEFS),$@,0.1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-gds tile-views tile-picture tile-lef-floorplan tile-early tile-ci tile-equiv

tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/pdn.odb
tile-lef-floorplan: $(TILE_VIEWS)/floorplan/mma_tile.lef
tile-place: $(TILE_DIR)/placed.odb
tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/routed.odb
tile-eco: $(TILE_DIR)/final.odb
tile-gds: $(TILE_DIR)/final.gds
tile-picture: $(TILE_DIR)/tile.png
tile-views: $(TILE_VIEWS)/mma_tile.lef $(TILE_VIEWS)/mma_tile_ss.lib $(TILE_VIEWS)/mma_tile_tt.lib $(TILE_VIEWS)/mma_tile_ff.lib

TILE_SIGNOFF ?= signoff/mma_tile.toml

tile-early: $(TILE_DIR)/placed.odb
	$(SIGNOFF_TOOL) run $(TILE_SIGNOFF) --early $(TILE_DIR)/placed.def

# Through global placement, with the stage checks, then equivalence.
tile-ci: $(TILE_DIR)/global.odb tile-equiv
	$(call check_layout_log,$(TILE_DIR)/floorplan.log)
	$(call check_layout_log,$(TILE_DIR)/pdn.log)
	$(call check_layout_log,$(TILE_DIR)/global.log)
	@test -s $(TILE_DIR)/global.checks.rpt
	@! grep -q FAIL $(TILE_DIR)/global.checks.rpt
	@cat $(TILE_DIR)/global.checks.rpt
