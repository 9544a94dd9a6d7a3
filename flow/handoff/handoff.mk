# ============================================================================
# handoff.mk
# Hand-off views of the unit for chip integration
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4

# Routed databases that sign-off judges, and their extraction
HANDOFF_TOP_DB    := $(TOP_DIR)/final.odb
HANDOFF_TILE_DB   := $(TILE_DIR)/final.odb
HANDOFF_TOP_SPEF  := $(TOP_DIR)/final.spef
HANDOFF_TILE_SPEF := $(TILE_DIR)/final.spef

# The kit's extraction rules hold one RC corner, so one extraction serves SS
# and FF, and its copy is named for both.
HANDOFF_SPEF_NOTE := // One extraction serves SS and FF: the kit's extraction rules hold one RC corner.

# Largest difference in ps between the top's model and flat timing at a port
HANDOFF_LIMIT_PS := 10

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
    mma_top.gds mma_top.lef mma_top_ss.lib mma_top_ff.lib \
    mma_top.v mma_tile.v mma_top_ss_ff.spef mma_tile_ss_ff.spef \
    mma_top_func.sdc mma_top_shift.sdc \
    mma_tile.lef mma_tile_ss.lib mma_tile_tt.lib mma_tile_ff.lib)

handoff_env = TOP_DB=$(HANDOFF_TOP_DB) TOP_SPEF=$(HANDOFF_TOP_SPEF) TILE_LEF=$(TILE_VIEWS)/mma_tile.lef \
    TILE_LIB=$(TILE_VIEWS)/mma_tile_ss.lib

handoff_libs = $(if $(filter ss,$(1)),$(SS_LIBS),$(FF_LIBS))

$(HANDOFF_VIEWS): THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/%.txt: THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/mma_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/mma_top.lef: $(HANDOFF_TOP_DB) $(TILE_VIEWS)/mma_tile.lef flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_LEF=$@ $(call run_layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log) > /dev/null

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/mma_top.v: $(HANDOFF_TOP_DB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_top.log) > /dev/null

$(HANDOFF_DIR)/mma_tile.v: $(HANDOFF_TILE_DB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(call run_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_tile.log) > /dev/null

$(HANDOFF_DIR)/mma_top_ss_ff.spef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF)
	@mkdir -p $(dir $@)
	{ echo "$(HANDOFF_SPEF_NOTE)"; cat $(HANDOFF_TOP_SPEF); } > $@

$(HANDOFF_DIR)/mma_tile_ss_ff.spef: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SPEF)
	@mkdir -p $(dir $@)
	{ echo "$(HANDOFF_SPEF_NOTE)"; cat $(HANDOFF_TILE_SPEF); } > $@

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Each mode's SDC with its reference registers written out, then read back
# alone on the routed top.
$(HANDOFF_DIR)/mma_top_%.sdc: $(dir $(TOP_SDC))mma_top_%.sdc $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) \
                              $(TILE_VIEWS)/mma_tile.lef $(TILE_VIEWS)/mma_tile_ss.lib \
                              flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_MODE=$* HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$@ \
	    $(call run_layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log) > /dev/null
	$(handoff_env) HANDOFF_SDC=$@ \
	    $(call run_layout,flow/handoff/sdc_check.tcl,$(HANDOFF_WORK)/sdc_check_$*.log) > /dev/null
	@grep "WNS" $(HANDOFF_WORK)/sdc_check_$*.log

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/mma_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(TILE_VIEWS)/mma_tile.lef \
                              $(TILE_VIEWS)/mma_tile_%.lib $(HANDOFF_WORK)/views.sdc flow/handoff/timing_model.tcl
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_TILE_LIB=$(TILE_VIEWS)/mma_tile_$*.lib \
	HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_LIB=$@ \
	    $(call run_layout,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/model_$*.log) > /dev/null

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/mma_tile.lef: $(TILE_VIEWS)/mma_tile.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/mma_tile_%.lib: $(TILE_VIEWS)/mma_tile_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# Port timing of the model and of the flat design
# ----------------------------------------------------------------------------
boundary_env = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
    HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/mma_top.v HANDOFF_TABLE=$(HANDOFF_WORK)/$(2)_$(1).txt

$(HANDOFF_WORK)/model_%.txt: $(HANDOFF_DIR)/mma_top_%.lib $(HANDOFF_DIR)/mma_top.v $(HANDOFF_WORK)/views.sdc \
                             flow/handoff/boundary.tcl
	$(call boundary_env,$*,model) HANDOFF_SIDE=model HANDOFF_TOP_LIB=$< HANDOFF_SHELL=$(HANDOFF_WORK)/shell_$*.v \
	    $(call run_layout,flow/handoff/boundary.tcl,$(HANDOFF_WORK)/boundary_model_$*.log) > /dev/null

$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_DIR)/mma_top.v $(HANDOFF_DIR)/mma_tile.v $(HANDOFF_DIR)/mma_top_ss_ff.spef \
                            $(HANDOFF_DIR)/mma_tile_ss_ff.spef $(HANDOFF_WORK)/views.sdc flow/handoff/boundary.tcl
	$(call boundary_env,$*,flat) HANDOFF_SIDE=flat HANDOFF_TILE_NETLIST=$(HANDOFF_DIR)/mma_tile.v \
	TOP_SPEF=$(HANDOFF_DIR)/mma_top_ss_ff.spef TILE_SPEF=$(HANDOFF_DIR)/mma_tile_ss_ff.spef \
	    $(call run_layout,flow/handoff/boundary.tcl,$(HANDOFF_WORK)/boundary_flat_$*.log) > /dev/null

HANDOFF_TABLES := $(foreach corner,ss ff,$(corner) $(HANDOFF_WORK)/model_$(corner).txt $(HANDOFF_WORK)/flat_$(corner).txt)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-views handoff-bad

# Release 1.3.2 from revision B0's databases, into a folder of its own
B0_BUILT := $(addprefix $(B0_DIR)/tile/,final.odb final.def final.spef final.gds views/mma_tile.lef \
              views/mma_tile_ss.lib views/mma_tile_tt.lib views/mma_tile_ff.lib) \
            $(addprefix $(B0_DIR)/top/,final.odb final.def final.spef final.gds)

handoff:
	@for file in $(B0_BUILT); do test -s $$file || { echo "handoff: $$file is missing, run make b0-layout"; exit 1; }; done
	$(MAKE) --no-print-directory handoff-views $(B0_VARS) HANDOFF_DIR=build/handoff-1.3.2 $(addprefix -o ,$(B0_BUILT))

# Every view present, the abstract's pins, then the model against flat timing
handoff-views: $(HANDOFF_VIEWS) $(filter %.txt,$(HANDOFF_TABLES)) flow/handoff/check_abstract.tcl flow/handoff/compare.tcl
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; done
	@tclsh flow/handoff/check_abstract.tcl $(HANDOFF_DIR)/mma_top.lef
	@tclsh flow/handoff/compare.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_DIR)/compare.rpt $(HANDOFF_TABLES)
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/compare.rpt

# Both checks on broken copies of the views: pins swapped between the north
# and west edges with the M8 straps moved off M8, and the FF model compared
# against flat timing at SS.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_DIR)/mma_top.lef $(HANDOFF_WORK)/model_ff.txt $(HANDOFF_WORK)/flat_ss.txt
	@mkdir -p $(HANDOFF_BAD)
	@sed -e 's/^\(  \(PIN\|END\)\) op_valid$$/\1 swapped_valid/' -e 's/^\(  \(PIN\|END\)\) rd_valid$$/\1 op_valid/' \
	     -e 's/^\(  \(PIN\|END\)\) swapped_valid$$/\1 rd_valid/' -e 's/LAYER M8 ;/LAYER M7 ;/' \
	    $(HANDOFF_DIR)/mma_top.lef > $(HANDOFF_BAD)/mma_top.lef
	@status=0; tclsh flow/handoff/check_abstract.tcl $(HANDOFF_BAD)/mma_top.lef > $(HANDOFF_BAD)/abstract.log || status=$$?; \
	cat $(HANDOFF_BAD)/abstract.log; \
	test $$status -eq 1 || { echo "handoff-bad: abstract check gave $$status, not 1"; exit 1; }; \
	test "$$(grep '^FAIL' $(HANDOFF_BAD)/abstract.log | cut -d: -f1 | LC_ALL=C sort | tr '\n' ' ')" = \
	     "FAIL pin VDD FAIL pin VSS FAIL pin op_valid FAIL pin rd_valid " || \
	    { echo "handoff-bad: abstract check missed a planted fault"; exit 1; }
	@status=0; tclsh flow/handoff/compare.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_BAD)/compare.rpt \
	    ss $(HANDOFF_WORK)/model_ff.txt $(HANDOFF_WORK)/flat_ss.txt > $(HANDOFF_BAD)/compare.log || status=$$?; \
	tail -1 $(HANDOFF_BAD)/compare.log; \
	test $$status -eq 1 || { echo "handoff-bad: comparison gave $$status, not 1"; exit 1; }; \
	! grep -q 'cannot run' $(HANDOFF_BAD)/compare.log || { echo "handoff-bad: comparison did not run"; exit 1; }
	@echo "handoff-bad: both checks failed on their broken inputs"
