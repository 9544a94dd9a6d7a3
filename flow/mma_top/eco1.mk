# ============================================================================
# eco1.mk
# ECO 1 on the released top, with the ECO tile's views
# ============================================================================

ECO1_TOP_DIR := $(ECO1_DIR)/top
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

ECO1_TILE_LEF      := $(ECO1_TILE_VIEWS)/mma_tile.lef
ECO1_TILE_LIB      := $(ECO1_TILE_VIEWS)/mma_tile_ss.lib
ECO1_TILE_FAST_LIB := $(ECO1_TILE_VIEWS)/mma_tile_ff.lib

$(ECO1_TOP_DIR)/synth.v $(ECO1_TOP_DIR)/final.odb: THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Top synthesis, the ECO tile as a library cell
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/top-synth: FORCE $(ECO1_SRC)/patched $(ECO1_TILE_LIB) $(ECO1_TILE_FAST_LIB) \
                          $(ECO1_TILE_VIEWS)/abstract.ok
	@$(STAMP) $@ $(SS_LIBS) $(TOP_DONT_USE) $(TOP_KEEP_MIN_SIZE) $(TOP_KEEP_MODULES) \
	    -- $(ECO1_TOP_RTL) $(TOP_SDC) $(ECO1_TILE_LIB) tools/synth.tcl

$(ECO1_TOP_DIR)/synth.v: $(ECO1_STAMPS)/top-synth
	@mkdir -p $(ECO1_TOP_DIR)
	SYNTH_TOP=mma_top SYNTH_RTL="$(ECO1_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(ECO1_TOP_DIR) \
	SYNTH_LIBS="$(SS_LIBS) $(ECO1_TILE_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(ECO1_TILE_LEF)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_KEEP_MIN_SIZE=$(TOP_KEEP_MIN_SIZE) SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	    $(call run_synth,tools/synth.tcl,$(ECO1_TOP_DIR)/synth.log)
	@cat $(ECO1_TOP_DIR)/synth_results.rpt

# ----------------------------------------------------------------------------
# Top ECO stage on the released routed database
# ----------------------------------------------------------------------------
eco1_top_env = BUILD_DIR=$(ECO1_TOP_DIR) TILE_LEF=$(ECO1_TILE_LEF) TILE_LIB=$(ECO1_TILE_LIB) \
    TILE_FAST_LIB=$(ECO1_TILE_FAST_LIB) DONT_USE="$(TOP_DONT_USE)" ECO_START_DIR=$(ECO1_TOP_START) \
    ECO_NEW_NETLIST=$(ECO1_TOP_DIR)/synth.v PYTHON_EXE=$(ECO1_PYTHON)

$(ECO1_STAMPS)/top-final: FORCE
	@$(STAMP) $@ $(TOP_LAYOUT_SETTINGS) -- $(ECO1_TOP_START)/final.odb $(ECO1_TOP_START)/synth.v \
	    $(ECO1_TOP_DIR)/synth.v $(TOP_SDC) $(TOP_SETUP) $(ECO1_TILE_LIB) $(ECO1_TILE_FAST_LIB) \
	    flow/mma_top/eco1.tcl $(ECO1_SCRIPTS) tools/hooks/routed_repair.tcl

$(ECO1_STAMPS)/top-final: $(ECO1_TOP_START)/final.odb $(ECO1_TOP_DIR)/synth.v

$(ECO1_TOP_DIR)/final.odb: $(ECO1_STAMPS)/top-final
	$(eco1_top_env) $(call run_layout,flow/mma_top/eco1.tcl,$(ECO1_TOP_DIR)/eco1.log)

# The reader finds relative LEF paths from the DEF's folder, so the tile's
# views are named by absolute paths.
$(ECO1_TOP_DIR)/final.gds: $(ECO1_TOP_DIR)/final.odb $(ECO1_TILE_DIR)/final.gds flow/common/gds_merge.py
	klayout -zz -rd def_file=$(ECO1_TOP_DIR)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(ECO1_TILE_LEF))" \
	    -rd cell_gds="$(CELL_GDS) $(abspath $(ECO1_TILE_DIR)/final.gds)" \
	    -rd tech_file=$(KIT_TECH) -r flow/common/gds_merge.py > $(ECO1_TOP_DIR)/gds.log 2>&1

# Worst slacks of each mode at both corners, one mode a session
eco1_top_timing_env = TILE_LEF=$(ECO1_TILE_LEF) TILE_LIB=$(ECO1_TILE_LIB) TILE_FAST_LIB=$(ECO1_TILE_FAST_LIB) \
    DONT_USE="$(TOP_DONT_USE)"

$(ECO1_TOP_DIR)/eco_timing_func.rpt: $(ECO1_TOP_DIR)/final.odb flow/common/eco_timing.tcl
	$(eco1_top_timing_env) $(call eco1_timing,$(ECO1_TOP_DIR),flow/mma_top/setup.tcl,func,$(TOP_SDC))

$(ECO1_TOP_DIR)/eco_timing_shift.rpt: $(ECO1_TOP_DIR)/final.odb flow/common/eco_timing.tcl
	$(eco1_top_timing_env) $(call eco1_timing,$(ECO1_TOP_DIR),flow/mma_top/setup.tcl,shift,$(TOP_SHIFT_SDC))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco1-top-synth eco1-top eco1-top-gds eco1-top-timing eco1

eco1-top-synth: $(ECO1_TOP_DIR)/synth.v
eco1-top: $(ECO1_TOP_DIR)/final.odb
eco1-top-gds: $(ECO1_TOP_DIR)/final.gds
eco1-top-timing: $(ECO1_TOP_DIR)/eco_timing_func.rpt $(ECO1_TOP_DIR)/eco_timing_shift.rpt

eco1: eco1-tile-gds eco1-tile-views eco1-tile-timing eco1-top-gds eco1-top-timing

# ----------------------------------------------------------------------------
# Frozen-check exceptions
# ----------------------------------------------------------------------------

# The sign-off configurations include the committed lists, which must equal
# the ones that the ECO stages just wrote.

$(ECO1_DIR)/%/frozen.toml: $(ECO1_DIR)/%/final.odb flow/common/eco_frozen.py
	$(ECO1_PYTHON) flow/common/eco_frozen.py --dir $(ECO1_DIR)/$* --level mma_$* --out $@

.PHONY: eco1-frozen
eco1-frozen: $(ECO1_DIR)/tile/frozen.toml $(ECO1_DIR)/top/frozen.toml
	@for level in tile top; do \
	  if ! cmp -s $(ECO1_DIR)/$$level/frozen.toml signoff/mma_$${level}_eco1_frozen.toml; then \
	    echo "eco1-frozen: signoff/mma_$${level}_eco1_frozen.toml differs from $(ECO1_DIR)/$$level/frozen.toml"; \
	    diff signoff/mma_$${level}_eco1_frozen.toml $(ECO1_DIR)/$$level/frozen.toml | head -20; exit 1; \
	  fi; \
	done
	@echo "eco1-frozen: the committed exception lists equal the ECO stages' lists"
