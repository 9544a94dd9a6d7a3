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

# Release 1.3.2 builds on the speed grade's sources and settings. A second
# make with the revision's settings leaves these rules out.
ifeq ($(GRADE),)
include flow/g1200/g1200.mk
include flow/b0/b0.mk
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
ci-flow: b0-tile-ci

# Function checks of each level: lock, design, bench, mutants and, from RTL
# freeze on, coverage
CI_DIR     := build/ci
CI_CHECKS  := lock,design,bench,mutants,coverage

# The top's mutant runs are the longest step, so they get most of the cores.
CI_TOP_THREADS    ?= 9
CI_TILE_THREADS   ?= 3
CI_LAYOUT_THREADS ?= 3

# Both run on the sources of the release delivered, revision B0 at release
# 1.3.2, and the top's run starts with the tests of its mends, each seen to
# fail on release 1.3.1's RTL.
.PHONY: ci-function ci-function-tile ci-function-top
ci-function: ci-function-tile ci-function-top

ci-function-tile: $(B0_SRC)/patched
	@mkdir -p $(CI_DIR)
	$(SIGNOFF_TOOL) run signoff/mma_tile_b0.toml --only $(CI_CHECKS) -j $(CI_TILE_THREADS) --out $(CI_DIR)/tile-function

ci-function-top: $(B0_SRC)/patched
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory b0-mend-tests
	$(SIGNOFF_TOOL) run signoff/mma_top_b0.toml --only $(CI_CHECKS) -j $(CI_TOP_THREADS) --out $(CI_DIR)/top-function

# Floorplan and scan targets on both placed levels, and the check's own
# bad input
.PHONY: ci-floorplan
ci-floorplan: b0-check-floorplan check-floorplan-bad b0-check-west-stage-bad

# The layout steps of release 1.3.2 build on each other and run in order,
# beside the two function checks. Each step's log is printed once all have
# ended.
.PHONY: ci-layout
ci-layout:
	@for step in ci-flow b0-tile-early b0-top-early ci-floorplan; do \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then status=0; else status=1; fi; \
	  echo $$status > $(CI_DIR)/$$step.status; \
	done

# The test command: every CI step, then one closing line
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	@$(MAKE) --no-print-directory $(B0_SRC)/patched > $(CI_DIR)/sources.log 2>&1 || { cat $(CI_DIR)/sources.log; exit 1; }
	@for step in ci-function-tile ci-function-top; do \
	  ( if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then status=0; else status=1; fi; \
	    echo $$status > $(CI_DIR)/$$step.status ) & \
	done; \
	$(MAKE) --no-print-directory ci-layout THREADS=$(CI_LAYOUT_THREADS) TOP_THREADS=$(CI_LAYOUT_THREADS); \
	wait; \
	passed=0; failed=0; \
	for step in ci-function-tile ci-function-top ci-flow b0-tile-early b0-top-early ci-floorplan; do \
	  echo "=== $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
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

# Placement of the tile and the strip, cells coloured by unit. The rule reads
# the DEFs of the last routed run and never starts the layout.
.PHONY: doc-placement
doc-placement: $(TILE_DIR)/final.def $(TOP_DIR)/final.def flow/common/unit_picture.py
	@mkdir -p doc/images
	$${PYTHON_EXE:-python3} flow/common/unit_picture.py --view tile --def $(TILE_DIR)/final.def \
	    --lef $(CELL_LEFS) --png doc/images/mma_tile_units.png
	$${PYTHON_EXE:-python3} flow/common/unit_picture.py --view strip --def $(TOP_DIR)/final.def \
	    --lef $(CELL_LEFS) $(TOP_TILE_LEF) --png doc/images/mma_top_strip_units.png

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Sign-off: every level to GDS, the sign-off command, then the own checks
# ----------------------------------------------------------------------------
# Release 1.3.2, revision B0 with the mends of release 1.3.2, is the release
# offered: both levels to GDS, the sign-off command on each, then the
# project's checks.
.PHONY: signoff
signoff:
	$(MAKE) signoff-b0-levels
	$(MAKE) -k b0-checks
