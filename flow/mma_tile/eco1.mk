# ============================================================================
# eco1.mk
# ECO 1 on the released tile: patched sources, synthesis, layout
# ============================================================================

ECO1_DIR    ?= build/eco1
ECO1_PATCH  ?= eco/eco1.patch
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_STAMPS := $(ECO1_DIR)/stamps

# The released levels that the ECO starts from
ECO1_TILE_START ?= $(TILE_DIR)
ECO1_TOP_START  ?= $(TOP_DIR)

ECO1_TILE_DIR := $(ECO1_DIR)/tile
ECO1_TILE_RTL := $(addprefix $(ECO1_SRC)/,$(TILE_RTL))

ECO1_SOURCES := $(shell find rtl tb -type f 2>/dev/null | LC_ALL=C sort)
ECO1_PYTHON  := $${PYTHON_EXE:-python3}

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO1_STAMPS)/src: FORCE
	@$(STAMP) $@ -- $(ECO1_PATCH) $(ECO1_SOURCES)

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO1_PATCH))
	touch $@

# ----------------------------------------------------------------------------
# Tile synthesis, with the settings of the released tile
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/tile-synth: FORCE $(ECO1_SRC)/patched
	@$(STAMP) $@ $(SS_LIBS) $(TILE_DONT_USE) $(TILE_KEEP_MIN_SIZE) $(TILE_KEEP_MODULES) \
	    -- $(ECO1_TILE_RTL) $(TILE_SDC) tools/synth.tcl

$(ECO1_TILE_DIR)/synth.v: $(ECO1_STAMPS)/tile-synth
	@mkdir -p $(ECO1_TILE_DIR)
	SYNTH_TOP=mma_tile SYNTH_RTL="$(ECO1_TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(ECO1_TILE_DIR) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(TILE_DONT_USE)" \
	SYNTH_KEEP_MIN_SIZE=$(TILE_KEEP_MIN_SIZE) SYNTH_KEEP_MODULES="$(TILE_KEEP_MODULES)" \
	    $(call run_synth,tools/synth.tcl,$(ECO1_TILE_DIR)/synth.log)
	@cat $(ECO1_TILE_DIR)/synth_results.rpt

# ----------------------------------------------------------------------------
# Tile ECO stage on the released routed database
# ----------------------------------------------------------------------------
ECO1_SCRIPTS := flow/common/eco_diff.py flow/common/eco_edit.tcl

eco1_tile_env = BUILD_DIR=$(ECO1_TILE_DIR) DIE_SIDE=$(TILE_DIE_SIDE) TILE_SDC=$(TILE_SDC) \
    DONT_USE="$(TILE_DONT_USE)" ECO_START_DIR=$(ECO1_TILE_START) ECO_NEW_NETLIST=$(ECO1_TILE_DIR)/synth.v \
    PYTHON_EXE=$(ECO1_PYTHON)

$(ECO1_STAMPS)/tile-final: FORCE
	@$(STAMP) $@ $(TILE_LAYOUT_SETTINGS) -- $(ECO1_TILE_START)/final.odb $(ECO1_TILE_START)/synth.v \
	    $(ECO1_TILE_DIR)/synth.v $(TILE_SDC) $(TILE_SETUP) flow/mma_tile/eco1.tcl $(ECO1_SCRIPTS) \
	    tools/hooks/routed_repair.tcl

$(ECO1_STAMPS)/tile-final: $(ECO1_TILE_START)/final.odb $(ECO1_TILE_DIR)/synth.v

$(ECO1_TILE_DIR)/final.odb: $(ECO1_STAMPS)/tile-final
	$(eco1_tile_env) $(call run_layout,flow/mma_tile/eco1.tcl,$(ECO1_TILE_DIR)/eco1.log)

$(ECO1_TILE_DIR)/final.gds: $(ECO1_TILE_DIR)/final.odb flow/common/gds_merge.py
	klayout -zz -rd def_file=$(ECO1_TILE_DIR)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    -rd tech_file=$(KIT_TECH) -r flow/common/gds_merge.py > $(ECO1_TILE_DIR)/gds.log 2>&1

# Worst slacks of each mode at both corners, one mode a session
eco1_timing = BUILD_DIR=$(1) LEVEL_SETUP=$(2) MODE_NAME=$(3) MODE_SDC=$(4) \
    $(call run_layout,flow/common/eco_timing.tcl,$(1)/eco_timing_$(3).log)

eco1_tile_timing_env = DIE_SIDE=$(TILE_DIE_SIDE) TILE_SDC=$(TILE_SDC) DONT_USE="$(TILE_DONT_USE)"

$(ECO1_TILE_DIR)/eco_timing_func.rpt: $(ECO1_TILE_DIR)/final.odb flow/common/eco_timing.tcl
	$(eco1_tile_timing_env) $(call eco1_timing,$(ECO1_TILE_DIR),flow/mma_tile/setup.tcl,func,$(TILE_SDC))

$(ECO1_TILE_DIR)/eco_timing_shift.rpt: $(ECO1_TILE_DIR)/final.odb flow/common/eco_timing.tcl
	$(eco1_tile_timing_env) $(call eco1_timing,$(ECO1_TILE_DIR),flow/mma_tile/setup.tcl,shift,constraints/mma_tile_shift.sdc)

# ----------------------------------------------------------------------------
# Tile views, one corner a session
# ----------------------------------------------------------------------------
ECO1_TILE_VIEWS := $(ECO1_TILE_DIR)/views

eco1_tile_view = BUILD_DIR=$(ECO1_TILE_DIR) TILE_SDC=$(TILE_SDC) DIE_SIDE=$(TILE_DIE_SIDE) \
    DONT_USE="$(TILE_DONT_USE)" VIEW_STAGE=final VIEW_DIR=$(ECO1_TILE_VIEWS)/ VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
    $(call run_layout,flow/mma_tile/views.tcl,$(ECO1_TILE_VIEWS)/$(1).log)

$(ECO1_TILE_VIEWS)/views.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(ECO1_TILE_VIEWS)/mma_tile.lef: $(ECO1_TILE_DIR)/final.odb flow/mma_tile/views.tcl
	@mkdir -p $(dir $@)
	$(call eco1_tile_view,none,)

$(ECO1_TILE_VIEWS)/mma_tile_ss.lib: $(ECO1_TILE_DIR)/final.odb $(ECO1_TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call eco1_tile_view,ss,$(SS_LIBS))

$(ECO1_TILE_VIEWS)/mma_tile_tt.lib: $(ECO1_TILE_DIR)/final.odb $(ECO1_TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call eco1_tile_view,tt,$(TT_LIBS))

$(ECO1_TILE_VIEWS)/mma_tile_ff.lib: $(ECO1_TILE_DIR)/final.odb $(ECO1_TILE_VIEWS)/views.sdc flow/mma_tile/views.tcl
	$(call eco1_tile_view,ff,$(FF_LIBS))

# The top keeps its floorplan, so the abstract must not change.
$(ECO1_TILE_VIEWS)/abstract.ok: $(ECO1_TILE_VIEWS)/mma_tile.lef $(ECO1_TILE_START)/views/mma_tile.lef
	diff $(ECO1_TILE_START)/views/mma_tile.lef $(ECO1_TILE_VIEWS)/mma_tile.lef > $(ECO1_TILE_VIEWS)/abstract.diff \
	    || { echo "ECO tile abstract differs from the released one:"; head -20 $(ECO1_TILE_VIEWS)/abstract.diff; exit 1; }
	@echo "ECO tile abstract equals the released one"
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco1-src eco1-tile-synth eco1-tile eco1-tile-gds eco1-tile-views eco1-tile-timing

eco1-src: $(ECO1_SRC)/patched
eco1-tile-synth: $(ECO1_TILE_DIR)/synth.v
eco1-tile: $(ECO1_TILE_DIR)/final.odb
eco1-tile-gds: $(ECO1_TILE_DIR)/final.gds
eco1-tile-timing: $(ECO1_TILE_DIR)/eco_timing_func.rpt $(ECO1_TILE_DIR)/eco_timing_shift.rpt
eco1-tile-views: $(ECO1_TILE_VIEWS)/mma_tile.lef $(ECO1_TILE_VIEWS)/mma_tile_ss.lib \
                 $(ECO1_TILE_VIEWS)/mma_tile_tt.lib $(ECO1_TILE_VIEWS)/mma_tile_ff.lib \
                 $(ECO1_TILE_VIEWS)/abstract.ok
