# ============================================================================
# mma_top.mk
# Unit top stages from RTL to the merged GDS
# ============================================================================

TOP_DIR     := build/top
TOP_STAMPS  := $(TOP_DIR)/stamps
TOP_THREADS ?= 8

# Hardened tile views, written by the tile's view rules
TOP_TILE_LEF ?= build/tile/views/mma_tile.lef
TOP_TILE_LIB ?= build/tile/views/mma_tile_ss.lib
TOP_TILE_FAST_LIB ?= build/tile/views/mma_tile_ff.lib

# The package and wrappers first, the top last, the tile's own files left out
TOP_SHARED_RTL := rtl/mma_pkg.sv \
                  rtl/mma_clock_gate.sv \
                  rtl/mma_sync.sv \
                  rtl/mma_reset_sync.sv
TOP_RTL := $(TOP_SHARED_RTL) \
           $(filter-out $(TILE_RTL) $(TOP_SHARED_RTL) rtl/mma_top.sv,$(sort $(wildcard rtl/*.sv))) \
           rtl/mma_top.sv

TOP_SDC       := constraints/mma_top_func.sdc
TOP_SHIFT_SDC := constraints/mma_top_shift.sdc
TOP_SIGNOFF   ?= signoff/mma_top.toml

# The level scripts read the functional constraints by this name.
export TOP_SDC
TOP_GRADE_SETTINGS ?=
TOP_SETUP     := flow/common/setup.tcl flow/mma_top/setup.tcl $(TOP_GRADE_SETTINGS)

# The reset synchronisers take the kit's flop with asynchronous reset.
TOP_DONT_USE := $(DONT_USE)

TOP_KEEP_MIN_SIZE := 1000
TOP_KEEP_MODULES  := mma_sync

top_env = BUILD_DIR=$(TOP_DIR) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
    DONT_USE="$(TOP_DONT_USE)" GRADE_SETTINGS=$(TOP_GRADE_SETTINGS)

$(TOP_DIR)/synth.v $(TOP_DIR)/floorplan.odb $(TOP_DIR)/global.odb $(TOP_DIR)/placed.odb \
$(TOP_DIR)/cts.odb $(TOP_DIR)/routed.odb $(TOP_DIR)/final.odb: THREADS = $(TOP_THREADS)

# Settings that every layout stage reads, beside its files
TOP_LAYOUT_SETTINGS = $(TOP_THREADS) $(SS_LIBS) $(FF_LIBS) $(TOP_DONT_USE)

# ----------------------------------------------------------------------------
# Synthesis, the tile as a library cell
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/synth: FORCE $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_LEF)
	@$(STAMP) $@ $(SS_LIBS) $(TOP_DONT_USE) $(TOP_KEEP_MIN_SIZE) $(TOP_KEEP_MODULES) \
	    -- $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_DIR)
	SYNTH_TOP=mma_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_DIR) \
	SYNTH_LIBS="$(SS_LIBS) $(TOP_TILE_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_TILE_LEF)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_KEEP_MIN_SIZE=$(TOP_KEEP_MIN_SIZE) SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	    $(call run_synth,tools/synth.tcl,$(TOP_DIR)/synth.log)
	@cat $(TOP_DIR)/synth_results.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_SETUP) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
	    flow/mma_top/floorplan.tcl flow/mma_top/pins.tcl flow/mma_top/pdn.tcl \
	    flow/common/scan_swap.tcl

$(TOP_STAMPS)/global: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(TOP_SETUP) \
	    flow/mma_top/global.tcl flow/common/scan_stitch.tcl flow/common/stage_checks.tcl

$(TOP_STAMPS)/placed: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/global.odb $(TOP_SDC) $(TOP_SETUP) flow/mma_top/place.tcl \
	    tools/hooks/port_buffers.tcl tools/hooks/reachable_repair.tcl

$(TOP_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/placed.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_TILE_FAST_LIB) \
	    flow/mma_top/cts.tcl tools/hooks/clock_tree.tcl flow/common/scan_reorder.tcl tools/hooks/reachable_repair.tcl

$(TOP_STAMPS)/routed: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/cts.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_TILE_FAST_LIB) \
	    flow/mma_top/route.tcl tools/hooks/reachable_repair.tcl

$(TOP_STAMPS)/final: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(TOP_DIR)/routed.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_TILE_FAST_LIB) \
	    flow/mma_top/eco.tcl tools/hooks/routed_repair.tcl

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/synth.v
$(TOP_STAMPS)/global: $(TOP_DIR)/floorplan.odb
$(TOP_STAMPS)/placed: $(TOP_DIR)/global.odb
$(TOP_STAMPS)/cts: $(TOP_DIR)/placed.odb
$(TOP_STAMPS)/routed: $(TOP_DIR)/cts.odb
$(TOP_STAMPS)/final: $(TOP_DIR)/routed.odb

$(TOP_DIR)/floorplan.odb: $(TOP_STAMPS)/floorplan
$(TOP_DIR)/global.odb: $(TOP_STAMPS)/global
$(TOP_DIR)/placed.odb: $(TOP_STAMPS)/placed
$(TOP_DIR)/cts.odb: $(TOP_STAMPS)/cts
$(TOP_DIR)/routed.odb: $(TOP_STAMPS)/routed
$(TOP_DIR)/final.odb: $(TOP_STAMPS)/final

top_stage = $(top_env) $(call run_layout,flow/mma_top/$(1).tcl,$(TOP_DIR)/$(1).log)

$(TOP_DIR)/floorplan.odb:
	$(call top_stage,floorplan)

$(TOP_DIR)/global.odb:
	$(call top_stage,global)

$(TOP_DIR)/placed.odb:
	$(call top_stage,place)

$(TOP_DIR)/cts.odb:
	$(call top_stage,cts)

$(TOP_DIR)/routed.odb:
	$(call top_stage,route)

# The ECO stage: last repairs on the routed database
$(TOP_DIR)/final.odb:
	$(call top_stage,eco)

# Worst setup path of each endpoint of a stage, for the run records
$(TOP_DIR)/%.paths: $(TOP_DIR)/%.odb flow/common/path_classes.tcl
	$(top_env) LEVEL_SETUP=flow/mma_top/setup.tcl CLASS_STAGE=$* CLASS_SDC=$(TOP_SDC) CLASS_REPORT=$@ \
	    $(call run_layout,flow/common/path_classes.tcl,$(TOP_DIR)/$*.paths.log)

# ----------------------------------------------------------------------------
# Layout stream, the tiles from their own GDS
# ----------------------------------------------------------------------------

# The reader finds relative LEF paths from the DEF's folder, so the tile's
# views are named by absolute paths.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TILE_DIR)/final.gds flow/common/gds_merge.py
	klayout -zz -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_TILE_LEF))" \
	    -rd cell_gds="$(CELL_GDS) $(abspath $(TILE_DIR)/final.gds)" \
	    -rd tech_file=$(KIT_TECH) -r flow/common/gds_merge.py > $(TOP_DIR)/gds.log 2>&1

$(TOP_DIR)/top.png: $(TOP_DIR)/final.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP_DIR)/final.def,$(TECH_LEF) $(CELL_LEFS) $(TOP_TILE_LEF),$@,0.5)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of both levels
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := python3 flow/checks/floorplan_check.py \
    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef))

check_floorplan_levels = $(FLOORPLAN_CHECK) \
    --tile-def $(1) --tile-settings flow/mma_tile/setup.tcl \
    --top-def $(2) --top-settings flow/mma_top/setup.tcl --tile-lef $(TOP_TILE_LEF)

BAD_FLOORPLAN := tests/cases/floorplan

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-global top-place top-cts top-route top-eco top-gds top-picture top-early check-floorplan check-floorplan-bad

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-global: $(TOP_DIR)/global.odb
top-place: $(TOP_DIR)/placed.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-eco: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-picture: $(TOP_DIR)/top.png

top-early: $(TOP_DIR)/placed.odb tile-views
	$(SIGNOFF_TOOL) run $(TOP_SIGNOFF) --early $(TOP_DIR)/placed.def

check-floorplan: $(TILE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(call check_floorplan_levels,$(TILE_DIR)/placed.def,$(TOP_DIR)/placed.def)

# The bad case must fail, on exactly the faults that it was made with.
check-floorplan-bad:
	@mkdir -p $(TOP_DIR)
	@status=0; \
	$(FLOORPLAN_CHECK) \
	    --tile-def $(BAD_FLOORPLAN)/bad_tile.def --tile-settings $(BAD_FLOORPLAN)/bad_tile_setup.tcl \
	    --top-def $(BAD_FLOORPLAN)/bad_top.def --top-settings flow/mma_top/setup.tcl \
	    --tile-lef $(BAD_FLOORPLAN)/bad_tile.lef \
	    > $(TOP_DIR)/check_floorplan_bad.log 2>&1 || status=$$?; \
	cat $(TOP_DIR)/check_floorplan_bad.log; \
	test $$status -eq 1 || { echo "check-floorplan-bad: expected exit 1, got $$status"; exit 1; }; \
	diff <(grep '^FAIL' $(TOP_DIR)/check_floorplan_bad.log | cut -d' ' -f2 | tr -d : | LC_ALL=C sort -u) \
	     <(grep -v '^#' $(BAD_FLOORPLAN)/expected_failures.txt)
	@echo "check-floorplan-bad: the check failed on every planted fault"
