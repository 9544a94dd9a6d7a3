# ============================================================================
# west_stage.mk
# The strip's west port stage of release 1.3.1 (plan section 12.5)
# ============================================================================

# The query and its size on a top database: members by unit, kind and
# reason, the stage's cell area, and the region's width at the top's
# placement density. flow/b0/west_stage_size.rpt holds it for release 1.3's
# routed top (run N21, rebuilt byte-identical in run R5), from which the
# region's width in flow/b0/west_stage.tcl is taken: make
# b0-west-stage-size WEST_STAGE_SIZE_DB=<that final.odb>.
WEST_STAGE_SIZE_DB ?= $(B0_DIR)/top/final.odb

west_stage_query = BUILD_DIR=$(B0_DIR)/top TOP_SDC=constraints/g1200/mma_top_func.sdc \
    TILE_LEF=$(B0_DIR)/tile/views/mma_tile.lef TILE_LIB=$(B0_DIR)/tile/views/mma_tile_ss.lib \
    TILE_FAST_LIB=$(B0_DIR)/tile/views/mma_tile_ff.lib DONT_USE="$(G1200_TOP_DONT_USE)" \
    GRADE_SETTINGS=flow/b0/mma_top.tcl \
    WEST_STAGE_DB=$(1) WEST_STAGE_REPORT=$(2).rpt WEST_STAGE_LIST=$(2).members \
    $(call run_layout,flow/b0/west_stage_query.tcl,$(2).log) > /dev/null

.PHONY: b0-west-stage-size
b0-west-stage-size: flow/b0/west_stage.tcl flow/b0/west_stage_query.tcl
	@test -s $(WEST_STAGE_SIZE_DB) || { echo "b0-west-stage-size: no $(WEST_STAGE_SIZE_DB)"; exit 1; }
	@mkdir -p $(B0_DIR)
	@$(call west_stage_query,$(WEST_STAGE_SIZE_DB),$(B0_DIR)/west_stage_size)
	@cat $(B0_DIR)/west_stage_size.rpt

# ----------------------------------------------------------------------------
# Region check
# ----------------------------------------------------------------------------

# Place, width, members and utilization of the region on the routed top,
# against the member list of the floorplan's query (design review RB-7), and
# the query again on the routed database with the tree, hold and repair
# cells that it finds in or out of the region (RB-9).
WEST_STAGE_CHECK = python3 flow/checks/west_stage_check.py $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) \
    $(foreach file,$(B0_CHECK_TOP_SETTINGS) flow/b0/west_stage.tcl,--settings $(file))

.PHONY: b0-check-west-stage b0-check-west-stage-bad
b0-check-west-stage: $(B0_SRC)/patched flow/checks/west_stage_check.py
	$(MAKE) --no-print-directory $(B0_VARS) $(B0_DIR)/top/final.odb
	$(WEST_STAGE_CHECK) --def $(B0_DIR)/top/final.def --members $(B0_DIR)/top/west_stage.members
	@$(call west_stage_query,$(B0_DIR)/top/final.odb,$(B0_DIR)/west_stage_final)
	@cat $(B0_DIR)/west_stage_final.rpt
	@grep -q '^outside the region' $(B0_DIR)/west_stage_final.rpt \
	    || { echo "b0-check-west-stage: the query found no region on the routed top"; exit 1; }
	@! grep -E '^  (registers|gates) +[1-9]' $(B0_DIR)/west_stage_final.rpt \
	    || { echo "b0-check-west-stage: registers or gates of the stage stand outside the region"; exit 1; }

# A stage register planted east of the region must fail the check, and
# nothing else.
b0-check-west-stage-bad:
	@mkdir -p $(dir $(CHECKS_DIR))
	@status=0; $(WEST_STAGE_CHECK) --def $(BAD_FLOORPLAN)/bad_west_stage.def \
	    --members $(BAD_FLOORPLAN)/bad_west_stage.members > $(CHECKS_DIR)-west-stage-bad.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)-west-stage-bad.log; \
	test $$status -eq 1 || { echo "b0-check-west-stage-bad: expected exit 1, got $$status"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(CHECKS_DIR)-west-stage-bad.log)" = 1 -a "$$(grep -c '^FAIL members' $(CHECKS_DIR)-west-stage-bad.log)" = 1 \
	    || { echo "b0-check-west-stage-bad: expected one failure, of members"; exit 1; }
	@echo "b0-check-west-stage-bad: the check failed on the planted register outside the region"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Track use of the routed wires over the strip's west end and the channel
# below it, with the region outlined
.PHONY: b0-west-congestion
b0-west-congestion: flow/b0/congestion_map.py
	@test -s $(B0_DIR)/top/final.def || { echo "b0-west-congestion: run make b0-layout first"; exit 1; }
	@mkdir -p doc/images
	python3 flow/b0/congestion_map.py --def $(B0_DIR)/top/final.def --lef $(TECH_LEF) \
	    --window 0 354.6 130 383.13 --region west_stage --png doc/images/mma_top_b0_west_congestion.png
