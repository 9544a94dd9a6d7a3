# ============================================================================
# strip_height.mk
# Strip height of revision B0 from release 1.2's top
# ============================================================================

STRIP_DIR     := $(B0_DIR)/strip_height
STRIP_FROM    := $(G1200_DIR)/top
STRIP_THREADS ?= 4

# ----------------------------------------------------------------------------
# Global routes of the grade's clock-tree database
# ----------------------------------------------------------------------------

# The session reads a copy, so nothing is written beside the grade's top.
$(STRIP_DIR)/cts.odb: $(STRIP_FROM)/cts.odb
	@mkdir -p $(STRIP_DIR)
	cp -p $< $@

$(STRIP_DIR)/strip_route.txt: THREADS = $(STRIP_THREADS)
$(STRIP_DIR)/strip_route.txt: $(STRIP_DIR)/cts.odb flow/b0/strip_height.tcl flow/mma_top/setup.tcl \
                              flow/g1200/mma_top.tcl flow/common/setup.tcl
	BUILD_DIR=$(STRIP_DIR) TOP_SDC=constraints/g1200/mma_top_func.sdc \
	TILE_LEF=$(G1200_DIR)/tile/views/mma_tile.lef TILE_LIB=$(G1200_DIR)/tile/views/mma_tile_ss.lib \
	TILE_FAST_LIB=$(G1200_DIR)/tile/views/mma_tile_ff.lib DONT_USE="$(G1200_TOP_DONT_USE)" \
	GRADE_SETTINGS=flow/g1200/mma_top.tcl \
	    $(call run_layout,flow/b0/strip_height.tcl,$(STRIP_DIR)/strip_height.log) > /dev/null

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
STRIP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(G1200_DIR)/tile/views/mma_tile.lef

$(STRIP_DIR)/strip_height.rpt: $(STRIP_DIR)/strip_route.txt $(STRIP_FROM)/final.def flow/b0/strip_height.py \
                               signoff/mma_top_bumps.toml
	python3 flow/b0/strip_height.py --route $(STRIP_DIR)/strip_route.txt --def $(STRIP_FROM)/final.def \
	    $(foreach lef,$(STRIP_LEFS),--lef $(lef)) --bumps signoff/mma_top_bumps.toml -o $@

# The committed report must be the one that the data gives.
.PHONY: b0-strip-height
b0-strip-height: $(STRIP_DIR)/strip_height.rpt
	diff flow/b0/strip_height.rpt $<
	@echo "b0-strip-height: flow/b0/strip_height.rpt matches release 1.2's data"

# The comparison must fail on a report whose chosen height differs.
.PHONY: b0-strip-height-bad
b0-strip-height-bad: $(STRIP_DIR)/strip_height.rpt
	sed 's/^\(  strip height  *\)[0-9.]*/\120.520/' flow/b0/strip_height.rpt > $(STRIP_DIR)/strip_height_bad.rpt
	@status=0; diff $(STRIP_DIR)/strip_height_bad.rpt $< > /dev/null || status=$$?; \
	test $$status -eq 1 || { echo "b0-strip-height-bad: expected a difference, diff gave $$status"; exit 1; }
	@echo "b0-strip-height-bad: a changed strip height is told apart"

# ----------------------------------------------------------------------------
# Floorplan targets of the revision
# ----------------------------------------------------------------------------

# The settings files in the order that the flow sources them, so that the
# revision's strip height is the one checked
B0_CHECK_TILE_SETTINGS := flow/mma_tile/setup.tcl flow/b0/mma_tile.tcl
B0_CHECK_TOP_SETTINGS  := flow/mma_top/setup.tcl flow/g1200/mma_top.tcl flow/b0/mma_top.tcl

b0_check_floorplan = $(FLOORPLAN_CHECK) \
    --tile-def $(1) $(foreach file,$(B0_CHECK_TILE_SETTINGS),--tile-settings $(file)) \
    --top-def $(2) $(foreach file,$(B0_CHECK_TOP_SETTINGS),--top-settings $(file)) \
    --tile-lef $(B0_DIR)/tile/views/mma_tile.lef

.PHONY: b0-check-floorplan b0-check-floorplan-bad
b0-check-floorplan: $(B0_SRC)/patched
	$(MAKE) --no-print-directory $(B0_VARS) $(B0_DIR)/tile/placed.odb $(B0_DIR)/top/placed.odb
	$(call b0_check_floorplan,$(B0_DIR)/tile/placed.def,$(B0_DIR)/top/placed.def)

# The bad B0 top must fail on its low strip, and on nothing else but the
# scan chains that it leaves out and the bad tile's own faults.
b0-check-floorplan-bad:
	@mkdir -p $(B0_DIR)
	@status=0; \
	$(FLOORPLAN_CHECK) \
	    --tile-def $(BAD_FLOORPLAN)/bad_tile.def --tile-settings $(BAD_FLOORPLAN)/bad_tile_setup.tcl \
	    --top-def $(BAD_FLOORPLAN)/bad_b0_top.def \
	    --top-settings flow/mma_top/setup.tcl --top-settings $(BAD_FLOORPLAN)/bad_b0_setup.tcl \
	    --tile-lef $(BAD_FLOORPLAN)/bad_b0_tile.lef \
	    > $(B0_DIR)/check_floorplan_bad.log 2>&1 || status=$$?; \
	cat $(B0_DIR)/check_floorplan_bad.log; \
	test $$status -eq 1 || { echo "b0-check-floorplan-bad: expected exit 1, got $$status"; exit 1; }; \
	diff <(grep '^FAIL' $(B0_DIR)/check_floorplan_bad.log | cut -d' ' -f2 | tr -d : | LC_ALL=C sort -u) \
	     <(grep -v '^#' $(BAD_FLOORPLAN)/expected_failures_b0.txt)
	@echo "b0-check-floorplan-bad: the check failed on the planted low strip"
