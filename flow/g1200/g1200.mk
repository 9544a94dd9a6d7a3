# ============================================================================
# g1200.mk
# Speed grade 1200: sources, settings and targets
# ============================================================================

G1200_DIR     := build/g1200
G1200_SRC     := $(G1200_DIR)/src
G1200_STAMPS  := $(G1200_DIR)/stamps
G1200_PATCHES := eco/eco1.patch eco/g1200.patch

G1200_TILE_DIE_SIDE ?= 80.5

# The kit's clock gates of the DC family need 58 to 72 ps of enable setup at
# SS, the others 34 to 41, and the strip's worst paths end at gate enables.
G1200_TOP_DONT_USE := $(TOP_DONT_USE) ICGx*DC_ASAP7*

# ----------------------------------------------------------------------------
# Sources: release 1.1, then the grade's own patch
# ----------------------------------------------------------------------------
G1200_SOURCES := $(shell find rtl tb -type f 2>/dev/null | LC_ALL=C sort)

$(G1200_STAMPS)/src: FORCE
	@$(STAMP) $@ -- $(G1200_PATCHES) $(G1200_SOURCES)

$(G1200_SRC)/patched: $(G1200_STAMPS)/src
	rm -rf $(G1200_SRC)
	mkdir -p $(G1200_SRC)
	cp -r rtl tb $(G1200_SRC)/
	cd $(G1200_SRC) && for patch in $(G1200_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch < $(abspath .)/$$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Settings of the grade
# ----------------------------------------------------------------------------

# The level rules run in a make of their own, with the grade's sources,
# constraints, build folders and period on its command line.
G1200_VARS = GRADE=g1200 \
    TILE_DIR=$(G1200_DIR)/tile TOP_DIR=$(G1200_DIR)/top CHECKS_DIR=build/checks-g1200 \
    TILE_DIE_SIDE=$(G1200_TILE_DIE_SIDE) \
    TILE_RTL="$(addprefix $(G1200_SRC)/,$(TILE_RTL))" \
    TOP_RTL="$(addprefix $(G1200_SRC)/,$(TOP_RTL))" \
    BENCH_FILES="$(addprefix $(G1200_SRC)/,$(BENCH_FILES))" \
    TILE_SDC=constraints/g1200/mma_tile_func.sdc \
    TOP_SDC=constraints/g1200/mma_top_func.sdc \
    TOP_SHIFT_SDC=constraints/g1200/mma_top_shift.sdc \
    TOP_GRADE_SETTINGS=flow/g1200/mma_top.tcl TOP_DONT_USE="$(G1200_TOP_DONT_USE)" \
    TOP_TILE_LEF=$(G1200_DIR)/tile/views/mma_tile.lef \
    TOP_TILE_LIB=$(G1200_DIR)/tile/views/mma_tile_ss.lib \
    TOP_TILE_FAST_LIB=$(G1200_DIR)/tile/views/mma_tile_ff.lib \
    TILE_SIGNOFF=signoff/mma_tile_g1200.toml TOP_SIGNOFF=signoff/mma_top_g1200.toml \
    CLK_PERIOD_NS=0.8333 BENCH_PLUSARGS=+period_ns=0.8333 FLAT_NAMED_PINS="u_tile_*/ctl_enable" \
    SIGNOFF_TOP_REPORT=build/signoff/mma_top_g1200/report.json \
    SIGNOFF_TILE_REPORT=build/signoff/mma_tile_g1200/report.json \
    POWER_REPORT=doc/power_g1200.rst

# Any level or check target of the grade: make g1200-tile-place, g1200-checks,
# or files by path: make g1200-files FILES="build/g1200/tile/placed.paths"
g1200-%: $(G1200_SRC)/patched FORCE
	$(MAKE) --no-print-directory $(G1200_VARS) $*

.PHONY: g1200-files
g1200-files: $(G1200_SRC)/patched
	$(MAKE) --no-print-directory $(G1200_VARS) $(FILES)

include tests/formal/g1200/g1200_proof.mk
