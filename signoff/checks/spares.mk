# ============================================================================
# spares.mk
# Spare cell checks of both levels
# ============================================================================

# The rules name the netlists of checks.mk, so this file is included after
# them.
ifndef CHECK_TILE_NETLIST
$(error spares.mk: include it after the netlist rules of checks.mk)
endif

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

# The tile's bar is the specification's. The strip's 12 points stand 30.2 um
# apart at the mid-height of its 20.25 um, so the farthest corner of a
# point's share is 18.2 um away, and the bin choice moves a cluster up to
# one 6.75 um bin from its point.
SPARE_TILE_CLUSTERS ?= 18
SPARE_TILE_CHAINS   := 0-4
SPARE_TILE_REACH    := 20
SPARE_TOP_CLUSTERS  := 12
SPARE_TOP_CHAINS    := 20-24
SPARE_TOP_REACH     := 25

spare_check = $(CHECK_PY)/spares.py --lef $(CELL_LEFS) $(CHECK_LIBS)

.PHONY: check-tile-spares check-top-spares checks-bad-spares

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
check-tile-spares: $(CHECK_TILE_NETLIST)
	@$(spare_check) --top mma_tile --netlist $< --def $(TILE_DIR)/final.def \
	    --clusters $(SPARE_TILE_CLUSTERS) --chains $(SPARE_TILE_CHAINS) --max-distance $(SPARE_TILE_REACH)

check-top-spares: $(CHECK_TOP_NETLIST)
	@$(spare_check) --top mma_top --netlist $< --def $(TOP_DIR)/$(CHECK_TOP_STAGE).def \
	    --clusters $(SPARE_TOP_CLUSTERS) --chains $(SPARE_TOP_CHAINS) --max-distance $(SPARE_TOP_REACH)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# One cluster of two expected, with an untied input, a driven output, a scan
# flop off its chain and a register out of reach.
checks-bad-spares:
	@$(call expect_fail,$(spare_check) --top spares_bad --netlist $(CHECK_CASES)/spares_bad.v \
	    --def $(CHECK_CASES)/spares_bad.def --clusters 2 --chains 0 --max-distance 20,spares)
	@echo "checks-bad-spares: the spare check failed on its bad input"
