# ============================================================================
# g1200_proof.mk
# Equivalence jobs of the grade's RTL proof
# ============================================================================

# Included by tests/formal/g1200/g1200_proof.mk, which sets the run folders,
# G1200_PROOF_SRC for each, and the thread and time limits.

# ----------------------------------------------------------------------------
# References and lowering
# ----------------------------------------------------------------------------

# Reference of one design: $(call g1200_reference,TOP,OUT,FILES[,OPTIONS])
g1200_reference = $(SYNTH_TOOL) ref --top $(1) $(4) --findings $(2:.v=.findings) -o $(2) $(3) \
    > $(2:.v=.log) 2>&1

# The checker takes word cells in the golden only, and no x in the candidate.
# The candidate is therefore lowered to gate cells with its x bits tied to 0,
# while the golden keeps its x bits free, which makes the check stricter.
# Registers that nothing reads go in the lowering, among them the grade's
# tile enable registers in the top job, whose pin stays outside the box.
# Lower: $(call g1200_lower,WORDS,OUT,TOP)
g1200_lower = yosys -q -l $(1:.v=.lower.log) -p "read_verilog $(1).boxes; read_verilog -icells $(1); \
    hierarchy -top $(3); techmap; setundef -zero; clean; select $(3); \
    write_verilog -noexpr -noattr -selected $(2)" && cp $(1).boxes $(2).boxes

# Job run in the real folder, inputs one level down: $(call g1200_equiv_run,JOB,TEMPLATE)
define g1200_equiv_run
sed -e "s|@THREADS@|$(G1200_PROOF_THREADS)|; s|@WALL@|$(G1200_PROOF_WALL)|" $(2) > $(1)/job.yaml
cd "$$(realpath $(1))" && { timeout $$(( $(G1200_PROOF_WALL) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
    echo $$? > exit_code; }
case $$(cat $(1)/exit_code) in 0) echo PASS ;; 1) echo FAIL ;; 3|4) echo REFUSED ;; \
    *) echo NO_ANSWER ;; esac > $(1).status
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
G1200_TILE_STATUS := $(addsuffix /tile.status,$(G1200_PROOF_RUNS))

$(G1200_TILE_STATUS): $(ECO1_SRC)/patched tools/eqcheck/g1200_tile.yaml.in \
    $(G1200_FORMAL)/icg_model.sv $(G1200_FORMAL)/tile_port_enable.sv
	rm -rf $(@:.status=) $@
	mkdir -p $(@:.status=)/in
	$(call g1200_reference,mma_tile,$(@:.status=)/in/golden.v,\
	    $(G1200_FORMAL)/icg_model.sv $(addprefix $(ECO1_SRC)/,$(TILE_RTL)))
	$(call g1200_reference,mma_tile_port_enable,$(@:.status=)/words.v,\
	    $(G1200_FORMAL)/icg_model.sv $(addprefix $(G1200_PROOF_SRC)/,$(TILE_RTL)) \
	    $(G1200_FORMAL)/tile_port_enable.sv)
	$(call g1200_lower,$(@:.status=)/words.v,$(@:.status=)/in/candidate.v,mma_tile_port_enable)
	$(call g1200_equiv_run,$(@:.status=),tools/eqcheck/g1200_tile.yaml.in)

# ----------------------------------------------------------------------------
# Top, with the tiles as boxes
# ----------------------------------------------------------------------------
G1200_TOP_EQUIV_STATUS := $(addsuffix /top.status,$(G1200_PROOF_RUNS))

$(G1200_TOP_EQUIV_STATUS): $(ECO1_SRC)/patched tools/eqcheck/g1200_top.yaml.in \
    $(G1200_FORMAL)/icg_model.sv $(G1200_FORMAL)/tile_box.sv \
    $(G1200_FORMAL)/tile_stub_release.sv $(G1200_FORMAL)/tile_stub_grade.sv
	rm -rf $(@:.status=) $@
	mkdir -p $(@:.status=)/in
	$(call g1200_reference,mma_top,$(@:.status=)/in/golden.v,\
	    $(G1200_FORMAL)/icg_model.sv $(G1200_FORMAL)/tile_box.sv $(G1200_FORMAL)/tile_stub_release.sv \
	    $(addprefix $(ECO1_SRC)/,$(TOP_RTL)),--blackbox mma_tile_box)
	$(call g1200_reference,mma_top,$(@:.status=)/words.v,\
	    $(G1200_FORMAL)/icg_model.sv $(G1200_FORMAL)/tile_box.sv $(G1200_FORMAL)/tile_stub_grade.sv \
	    $(addprefix $(G1200_PROOF_SRC)/,$(TOP_RTL)),--blackbox mma_tile_box)
	$(call g1200_lower,$(@:.status=)/words.v,$(@:.status=)/in/candidate.v,mma_top)
	$(call g1200_equiv_run,$(@:.status=),tools/eqcheck/g1200_top.yaml.in)
