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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: tile-ci
