# ============================================================================
# g1200_proof.mk
# Proof of the grade's RTL against release 1.1
# ============================================================================

G1200_FORMAL          := tests/formal/g1200
G1200_PROOF_DIR       := build/g1200/proof
G1200_PROOF_BAD_DIR   := build/g1200/proof-bad
G1200_PROOF_SHIFT_DIR := build/g1200/proof-bad-shift
G1200_BAD_DIRS        := $(G1200_PROOF_BAD_DIR) $(G1200_PROOF_SHIFT_DIR)
G1200_PROOF_RUNS      := $(G1200_PROOF_DIR) $(G1200_BAD_DIRS)

G1200_PROOF_THREADS ?= 4
G1200_PROOF_WALL    := 1200

# Each run folder proves one grade source tree against $(ECO1_SRC).
$(G1200_PROOF_DIR)/%:       G1200_PROOF_SRC = $(G1200_SRC)
$(G1200_PROOF_BAD_DIR)/%:   G1200_PROOF_SRC = $(G1200_PROOF_BAD_DIR)/src
$(G1200_PROOF_SHIFT_DIR)/%: G1200_PROOF_SRC = $(G1200_PROOF_SHIFT_DIR)/src

# One status file for each part, holding PASS, FAIL or the reason for no answer
G1200_PROOF_PARTS := strip_enable top_enable tile top
g1200_status       = $(foreach part,$(G1200_PROOF_PARTS),$(1)/$(part).status)

$(call g1200_status,$(G1200_PROOF_DIR)): $(G1200_SRC)/patched
$(foreach dir,$(G1200_BAD_DIRS),$(eval $(call g1200_status,$(dir)): $(dir)/src/patched))

# ----------------------------------------------------------------------------
# Bad inputs: the grade tree with one fault each
# ----------------------------------------------------------------------------
# The drain fault breaks the enable in functional mode. The shift fault drops
# the enables while scan_en is high, which only the enable checks can see,
# because the equivalence jobs take the tile enable from the decode.
$(G1200_PROOF_BAD_DIR)/src/patched:   tests/cases/g1200_proof/drain_state.patch
$(G1200_PROOF_SHIFT_DIR)/src/patched: tests/cases/g1200_proof/shift_enable.patch

$(addsuffix /src/patched,$(G1200_BAD_DIRS)): %/src/patched: $(G1200_SRC)/patched
	rm -rf $*/src
	mkdir -p $*/src
	cp -r $(G1200_SRC)/rtl $*/src/
	cd $*/src && patch -p1 --no-backup-if-mismatch < $(abspath $(filter %.patch,$^))
	touch $@

# ----------------------------------------------------------------------------
# Strip and top: every tile enable equals the release 1.1 decode
# ----------------------------------------------------------------------------
G1200_STRIP_RTL = $(addprefix $(abspath $(G1200_PROOF_SRC))/rtl/,\
    mma_pkg.sv mma_clock_gate.sv mma_drain_control.sv mma_distribution.sv)
G1200_TOP_RTL   = $(addprefix $(abspath $(G1200_PROOF_SRC))/,$(TOP_RTL))

G1200_STRIP_STATUS := $(addsuffix /strip_enable.status,$(G1200_PROOF_RUNS))
G1200_TOP_STATUS   := $(addsuffix /top_enable.status,$(G1200_PROOF_RUNS))

$(G1200_STRIP_STATUS): G1200_SBY_RTL = $(G1200_STRIP_RTL)
$(G1200_TOP_STATUS):   G1200_SBY_RTL = $(G1200_TOP_RTL)

# A failed or undecided proof is recorded, not stopped on, so that the bad
# input can show which part fails. The verdict targets judge the records.
define g1200_sby_run
rm -rf $(@:.status=) $@
mkdir -p $(@D)
sed -e "s|@RTL@|$(G1200_SBY_RTL)|; s|@FORMAL@|$(abspath $(G1200_FORMAL))|" \
    $(G1200_FORMAL)/$(notdir $(@:.status=.sby.in)) > $(@:.status=.sby)
timeout $(G1200_PROOF_WALL) sby -f -d $(@:.status=) $(@:.status=.sby) > $(@:.status=.log) 2>&1 || true
if [ -s $(@:.status=)/status ]; then cut -d' ' -f1 $(@:.status=)/status > $@; \
else echo NO_ANSWER > $@; fi
endef

$(G1200_STRIP_STATUS): $(G1200_FORMAL)/strip_enable.sby.in $(G1200_FORMAL)/strip_enable.sv \
    $(G1200_FORMAL)/icg_model.sv
	$(g1200_sby_run)

$(G1200_TOP_STATUS): $(G1200_FORMAL)/top_enable.sby.in $(G1200_FORMAL)/top_enable.sv \
    $(G1200_FORMAL)/tile_enable_check.sv $(G1200_FORMAL)/icg_model.sv
	$(g1200_sby_run)

# ----------------------------------------------------------------------------
# Tile and top against release 1.1, register by register
# ----------------------------------------------------------------------------
include tools/eqcheck/g1200_proof.mk

# One part at a time, so that a parallel make keeps to the thread limit
$(G1200_TOP_STATUS): %/top_enable.status: | %/strip_enable.status
$(G1200_TILE_STATUS): %/tile.status: | %/top_enable.status
$(G1200_TOP_EQUIV_STATUS): %/top.status: | %/tile.status

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
.PHONY: g1200-proof g1200-proof-bad

g1200-proof: $(call g1200_status,$(G1200_PROOF_DIR))
	@for status in $^; do printf '%-40s %s\n' $$status "$$(cat $$status)"; done
	@for status in $^; do [ "$$(cat $$status)" = PASS ] || exit 1; done

# Each fault must be caught by a counterexample, not by a tool that gave no
# answer.
g1200-proof-bad: $(foreach dir,$(G1200_BAD_DIRS),$(call g1200_status,$(dir)))
	@for status in $^; do printf '%-48s %s\n' $$status "$$(cat $$status)"; done
	@for dir in $(G1200_BAD_DIRS); do \
	    grep -q -x FAIL $$dir/*.status || { echo "$$dir: no check failed"; exit 1; }; \
	    grep -h "summary: .*\(FAIL\|failed assertion\)" $$dir/*_enable.log | head -4; \
	done
