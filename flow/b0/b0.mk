# ============================================================================
# b0.mk
# Revision B0: spare cells, top clock trunk and strip height
# ============================================================================

B0_DIR ?= build/b0
B0_SRC     := $(B0_DIR)/src
B0_STAMPS  := $(B0_DIR)/stamps
B0_PATCHES := $(G1200_PATCHES) eco/release132.patch eco/release132_tests.patch

# ----------------------------------------------------------------------------
# Sources: the grade's, then the mends of release 1.3.2 with their tests
# ----------------------------------------------------------------------------
$(B0_STAMPS)/src: FORCE
	@$(STAMP) $@ -- $(B0_PATCHES) $(G1200_SOURCES)

$(B0_SRC)/patched: $(B0_STAMPS)/src
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	cd $(B0_SRC) && for patch in $(B0_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch < $(abspath .)/$$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Settings of the revision
# ----------------------------------------------------------------------------

# The level settings of the revision, with the files that they source, so
# that every layout stage reruns when one of them changes
B0_TILE_SETUP := flow/common/setup.tcl flow/mma_tile/setup.tcl flow/b0/mma_tile.tcl flow/common/spares.tcl
B0_TOP_SETUP  := flow/common/setup.tcl flow/mma_top/setup.tcl flow/g1200/mma_top.tcl flow/b0/mma_top.tcl \
                 flow/common/spares.tcl flow/b0/top_spares.tcl flow/b0/top_clock.tcl flow/b0/west_stage.tcl

# Constraints, period and limits are those of speed grade 1200, so the
# revision runs the grade's level rules with its own sources, folders and
# layout settings. Later assignments on the command line win over the grade's.
B0_VARS = $(G1200_VARS) GRADE=b0 \
    TILE_RTL="$(addprefix $(B0_SRC)/,$(TILE_RTL))" \
    TOP_RTL="$(addprefix $(B0_SRC)/,$(TOP_RTL))" \
    BENCH_FILES="$(addprefix $(B0_SRC)/,$(BENCH_FILES))" \
    TILE_DIR=$(B0_DIR)/tile TOP_DIR=$(B0_DIR)/top CHECKS_DIR=build/checks-b0 \
    TILE_GRADE_SETTINGS=flow/b0/mma_tile.tcl TILE_SETUP="$(B0_TILE_SETUP)" \
    TOP_GRADE_SETTINGS=flow/b0/mma_top.tcl TOP_SETUP="$(B0_TOP_SETUP)" \
    TOP_TILE_LEF=$(B0_DIR)/tile/views/mma_tile.lef \
    TOP_TILE_LIB=$(B0_DIR)/tile/views/mma_tile_ss.lib \
    TOP_TILE_FAST_LIB=$(B0_DIR)/tile/views/mma_tile_ff.lib \
    TILE_SIGNOFF=signoff/mma_tile_b0.toml TOP_SIGNOFF=signoff/mma_top_b0.toml SPARE_CHECKS=1 \
    SPARE_TILE_CLUSTERS=25 \
    SIGNOFF_TOP_REPORT=build/signoff/mma_top_b0/report.json \
    SIGNOFF_TILE_REPORT=build/signoff/mma_tile_b0/report.json \
    POWER_REPORT=doc/power_b0.rst

# Any level or check target of the revision: make b0-tile-place, b0-checks,
# or files by path: make b0-files FILES="build/b0/tile/placed.paths"
b0-%: $(B0_SRC)/patched FORCE
	$(MAKE) --no-print-directory $(B0_VARS) $*

.PHONY: b0-files
b0-files: $(B0_SRC)/patched
	$(MAKE) --no-print-directory $(B0_VARS) $(FILES)

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------
.PHONY: signoff-b0 signoff-b0-levels b0-layout

b0-layout: $(B0_SRC)/patched
	$(MAKE) --no-print-directory $(B0_VARS) tile-gds tile-views top-gds

# SIGNOFF_FLAGS=--record renews the configurations' rows in runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-b0-levels: b0-layout
	$(SIGNOFF_TOOL) run signoff/mma_tile_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF_TOOL) run signoff/mma_top_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks on the revision's layouts, with the spare cells and
# the floorplan of the lower strip
.PHONY: b0-checks
b0-checks: $(B0_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory -k $(B0_VARS) checks || status=1; \
	$(MAKE) --no-print-directory b0-check-floorplan || status=1; \
	$(MAKE) --no-print-directory b0-check-west-stage || status=1; \
	exit $$status

# The revision alone: layout, sign-off and the project's checks
signoff-b0: signoff-b0-levels
	$(MAKE) b0-checks
include flow/b0/strip_height.mk
include flow/b0/west_stage.mk

# ----------------------------------------------------------------------------
# Spares for ECO 2
# ----------------------------------------------------------------------------

# Free spares near the ring segment's control register and the E2 residue
# error flop of the routed tile, with the wiring around them. The committed
# list must be the one that the routed tile gives.
ECO2_SPARES_LIST = python3 flow/b0/eco2_spares.py --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: b0-eco2-spares b0-eco2-spares-bad
b0-eco2-spares: $(B0_DIR)/tile/final.def flow/b0/eco2_spares.py
	$(ECO2_SPARES_LIST) --def $(B0_DIR)/tile/final.def -o $(B0_DIR)/eco2_spares.rpt > /dev/null
	diff flow/b0/eco2_spares.rpt $(B0_DIR)/eco2_spares.rpt
	@echo "b0-eco2-spares: every cell of ECO 2 has a free spare within reach"

# A tile whose ring flops and synchronizer pair stand out of reach is short
# of spares.
b0-eco2-spares-bad:
	@mkdir -p $(B0_DIR)
	@status=0; $(ECO2_SPARES_LIST) --def tests/cases/checks/eco2_spares_bad.def -o $(B0_DIR)/eco2_spares_bad.rpt \
	    > /dev/null 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "b0-eco2-spares-bad: the list passed a tile without ring spares in reach"; exit 1; }
	@echo "b0-eco2-spares-bad: the list failed on a tile without ring spares in reach"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed top, and the placement of both levels with the spare clusters
# and the clock trunk coloured. The rule reads the last routed DEFs and never
# starts the layout.
.PHONY: b0-doc-images
b0-doc-images: flow/common/picture.tcl flow/common/unit_picture.py
	@mkdir -p doc/images
	@test -s $(B0_DIR)/top/final.def -a -s $(B0_DIR)/tile/final.def || { echo "b0-doc-images: run make b0-layout first"; exit 1; }
	$(call draw_picture,$(B0_DIR)/top/final.def,$(TECH_LEF) $(CELL_LEFS) $(abspath $(B0_DIR)/tile/views/mma_tile.lef),doc/images/mma_top_b0.png,1.0)
	$${PYTHON_EXE:-python3} flow/common/unit_picture.py --view tile --def $(B0_DIR)/tile/final.def \
	    --lef $(CELL_LEFS) --png doc/images/mma_tile_b0_units.png
	$${PYTHON_EXE:-python3} flow/common/unit_picture.py --view strip --def $(B0_DIR)/top/final.def \
	    --lef $(CELL_LEFS) $(B0_DIR)/tile/views/mma_tile.lef --png doc/images/mma_top_b0_strip_units.png

# ----------------------------------------------------------------------------
# Trees below the replay buffer's gates
# ----------------------------------------------------------------------------

# Release 1.2 needed repeaters on the trees of replay buffer entries 1 and 2
# after routing. Their slew on B0's routed top, at SS:
.PHONY: b0-gate-trees
b0-gate-trees: flow/b0/gate_trees.tcl
	@test -s $(B0_DIR)/top/final.odb || { echo "b0-gate-trees: run make b0-layout first"; exit 1; }
	@BUILD_DIR=$(B0_DIR)/top TOP_SDC=constraints/g1200/mma_top_func.sdc \
	TILE_LEF=$(B0_DIR)/tile/views/mma_tile.lef TILE_LIB=$(B0_DIR)/tile/views/mma_tile_ss.lib \
	TILE_FAST_LIB=$(B0_DIR)/tile/views/mma_tile_ff.lib DONT_USE="$(G1200_TOP_DONT_USE)" \
	GRADE_SETTINGS=flow/b0/mma_top.tcl GATE_TREES_REPORT=$(B0_DIR)/gate_trees.rpt \
	GATE_TREES_PATTERN='^u_replay_buffer/g_entry..[12]...u_entry_gate.u_icg$$' \
	    $(call run_layout,flow/b0/gate_trees.tcl,$(B0_DIR)/gate_trees.log) > /dev/null
	@cat $(B0_DIR)/gate_trees.rpt

# ----------------------------------------------------------------------------
# Tests of the mends of release 1.3.2
# ----------------------------------------------------------------------------

# Each test that release 1.3.2 adds runs alone on release 1.3.1's RTL with
# the new testbench, where it must fail in its own test, and on B0's
# sources, where it must pass.
B0_MEND_DIR     := $(B0_DIR)/mend
B0_MEND_PATCHES := $(G1200_PATCHES) eco/release132_tests.patch
B0_MEND_TESTS   := reset_levels residue_count checkpoint_tag parity_arm_init parity_pending
B0_MEND_SOURCES  = $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL)) $(BENCH_FILES)

$(B0_MEND_DIR)/before/src/patched: $(B0_STAMPS)/src
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	cd $(@D) && for patch in $(B0_MEND_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch < $(abspath .)/$$patch || exit 1; done
	touch $@

# One folder a test and source tree, with the test's verdict line in result
$(B0_MEND_DIR)/before/%/result: $(B0_MEND_DIR)/before/src/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath tests/formal/g1200/icg_model.sv) \
	    $(addprefix $(abspath $(B0_MEND_DIR)/before/src)/,$(B0_MEND_SOURCES)) > $(@D)/files.f
	@$(call run_check_sim,$(@D),mma_tb,+test=$* +period_ns=0.8333) || true
	@grep -h -m1 "^BENCH" $(@D)/sim.log > $@ || echo "BENCH NONE: the simulation ended with no verdict" > $@

$(B0_MEND_DIR)/after/%/result: $(B0_SRC)/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath tests/formal/g1200/icg_model.sv) \
	    $(addprefix $(abspath $(B0_SRC))/,$(B0_MEND_SOURCES)) > $(@D)/files.f
	@$(call run_check_sim,$(@D),mma_tb,+test=$* +period_ns=0.8333) || true
	@grep -h -m1 "^BENCH" $(@D)/sim.log > $@ || echo "BENCH NONE: the simulation ended with no verdict" > $@

.PHONY: b0-mend-tests
b0-mend-tests: $(foreach test,$(B0_MEND_TESTS),$(B0_MEND_DIR)/before/$(test)/result $(B0_MEND_DIR)/after/$(test)/result)
	@status=0; \
	for test in $(B0_MEND_TESTS); do \
	  before=$$(cat $(B0_MEND_DIR)/before/$$test/result); after=$$(cat $(B0_MEND_DIR)/after/$$test/result); \
	  if echo "$$before" | grep -q "^BENCH FAIL .*(test $$test," && [ "$$after" = "BENCH PASS" ]; then \
	    echo "PASS $$test: fails on release 1.3.1 ($$before), passes on release 1.3.2"; \
	  else \
	    echo "FAIL $$test: release 1.3.1 gave '$$before', release 1.3.2 gave '$$after'"; status=1; \
	  fi; \
	done; \
	exit $$status
