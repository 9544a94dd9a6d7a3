# ============================================================================
# tools.mk
# Tool commands, log check and equivalence jobs
# ============================================================================

# ----------------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr -exit -no_init -no_splash
EQUIV_TOOL   := eqcheck
SIGNOFF_TOOL := signoff

# Steps that need the layout tool's own commands, sourced by the flow
LAYOUT_HOOKS := tools/hooks

# Run one layout script: $(call run_layout,SCRIPT,LOG)
run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -log $(2) $(1)

# Run one synthesis script: $(call run_synth,SCRIPT,LOG)
run_synth = $(SYNTH_TOOL) $(1) > $(2) 2>&1

# Fail on a layout log that shows a constraint matching nothing or an
# unconnected supply: $(call check_layout_log,LOG)
check_layout_log = @tools/check_log.sh $(1)

# ----------------------------------------------------------------------------
# Equivalence of the tile's global placement netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level down.
$(TILE_DIR)/eqcheck/in/ref.v: $(TILE_STAMPS)/synth
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) ref --top mma_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $(TILE_DIR)/eqcheck/ref.findings -o $@ $(TILE_RTL) > $(TILE_DIR)/eqcheck/ref.log 2>&1

$(TILE_DIR)/eqcheck/report.json: $(TILE_DIR)/global.odb $(TILE_DIR)/eqcheck/in/ref.v tools/eqcheck/mma_tile.yaml.in
	rm -rf $(TILE_DIR)/eqcheck/in/stages $@
	cp -r $(TILE_DIR)/stages $(TILE_DIR)/eqcheck/in/stages
	cp $(TILE_DIR)/global_eq.v $(TILE_DIR)/eqcheck/in/netlist.v
	sed -e "s|@LIBERTY@|$(foreach lib,$(SS_LIBS),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck/mma_tile.yaml.in > $(TILE_DIR)/eqcheck/job.yaml
	cd "$$(realpath $(TILE_DIR)/eqcheck)" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1

tile-equiv: $(TILE_DIR)/eqcheck/report.json
