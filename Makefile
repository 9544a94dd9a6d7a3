# ============================================================================
# Makefile
# Tournus-MMA build: synthesis, layout, views and checks
# ============================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8

include flow/common/kit.mk

export FLOW_HOME KIT_DIR TECH_LEF CELL_LEFS SS_LIBS FF_LIBS DONT_USE THREADS

STAMP := flow/common/stamp.sh

# A recipe that fails leaves no target behind, so a failed check reruns.
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
include flow/mma_tile/mma_tile.mk

ifneq ($(wildcard flow/mma_top/mma_top.mk),)
include flow/mma_top/mma_top.mk
endif

# Tool commands and the equivalence jobs, after the levels that they serve
include tools/tools.mk
include tools/checks.mk
include signoff/checks/checks.mk
include flow/handoff/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: tile-ci

# Function checks of both levels: lock, design, bench and mutants
CI_DIR := build/ci

.PHONY: ci-function
ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF_TOOL) run signoff/mma_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/tile-function
	$(SIGNOFF_TOOL) run signoff/mma_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/top-function

# Floorplan and scan targets on both placed levels, and the check's own
# bad input
.PHONY: ci-floorplan
ci-floorplan: check-floorplan check-floorplan-bad

# The test command: every CI step, then one closing line
.PHONY: ci
ci:
	@steps="ci-function ci-flow tile-early top-early ci-floorplan"; \
	passed=0; failed=0; \
	for step in $$steps; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "CI step $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "CI step $$step: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Small pictures of the routed levels for the documents
.PHONY: doc-images
doc-images: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p doc/images
	$(call draw_picture,$(TILE_DIR)/final.def,$(TECH_LEF) $(CELL_LEFS),doc/images/mma_tile.png,0.2)
	$(call draw_picture,$(TOP_DIR)/final.def,$(TECH_LEF) $(CELL_LEFS) $(TOP_TILE_LEF),doc/images/mma_top.png,1.0)

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Sign-off: every level to GDS, the sign-off command, then the own checks
# ----------------------------------------------------------------------------
.PHONY: signoff
signoff: tile-gds tile-views top-gds
	$(SIGNOFF_TOOL) run signoff/mma_tile.toml -j $(THREADS)
	$(SIGNOFF_TOOL) run signoff/mma_top.toml -j $(THREADS)
	$(MAKE) -k checks
