# ============================================================================
# checks.mk
# The project's own checks beside sign-off
# ============================================================================

include tools/checks.mk

CHECKS_DIR    := build/checks
CHECKS_BAD    := build/checks-bad
CHECK_CASES   := tests/cases/checks
CHECK_THREADS := 4
CHECK_PY      := PYTHONDONTWRITEBYTECODE=1 python3 signoff/checks
CHECK_CACHE   := $(CHECKS_DIR)/cells_ss.json
CHECK_LIBS     = --lib $(SS_LIBS) --cache $(CHECK_CACHE)
TT_LIBS       ?= $(call kit_libs,TT)

# The routed top once it exists, else the placed top with a wire estimate
CHECK_TOP_STAGE ?= $(if $(wildcard $(TOP_DIR)/final.odb),final,placed)

CHECK_TILE_NETLIST := $(CHECKS_DIR)/tile/final.v
CHECK_TOP_NETLIST  := $(CHECKS_DIR)/top/$(CHECK_TOP_STAGE).v
CHECK_TOP_SPEF     := $(if $(filter final,$(CHECK_TOP_STAGE)),$(TOP_DIR)/final.spef,$(CHECKS_DIR)/top/placed.spef)
CHECK_TOP_RTL       = $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL))

TILE_CONTROL_OUTPUTS := rd_valid err_residue err_ckpt err_ckpt_fatal err_busy ring_out
TOP_CONTROL_OUTPUTS  := op_ready rd_valid rd_last err_valid err_tag err_kind err_retry err_resend err_fatal ring_out

# Core clock period in ns, and the bench options that run it
CLK_PERIOD_NS  ?= 0.9375
BENCH_PLUSARGS ?=

# Shift with both clocks at 100 MHz and the resets released
SCAN_ARGS  := --clock clk --clock ring_clk --high rst_n --high ring_rst_n --period 10
RESET_ARGS := --clock clk:$(CLK_PERIOD_NS) --clock ring_clk:4.0 --reset rst_n --reset ring_rst_n

# A check's verdict line decides; a check that cannot run fails too.
judge_status = status=$$?; $(CHECK_PY)/$(1) --status $$status

.PHONY: checks checks-tile checks-top checks-power checks-bad
.PHONY: check-tile-gated_share check-tile-slvt_share check-tile-scan_shift check-tile-reset_x
.PHONY: check-top-gated_share check-top-slvt_share check-top-scan_shift check-top-reset_x check-top-flat_timing check-top-clock_tree

checks: checks-tile checks-top checks-power

checks-tile: check-tile-gated_share check-tile-slvt_share check-tile-scan_shift check-tile-reset_x

checks-top: check-top-gated_share check-top-slvt_share check-top-scan_shift check-top-reset_x check-top-flat_timing check-top-clock_tree

# ----------------------------------------------------------------------------
# Netlists from the layout databases
# ----------------------------------------------------------------------------

# The checks read what the levels' flows left and never start those flows,
# so a database is no prerequisite here. A netlist is written again when its
# database is newer: $(call from_layout,DATABASE,NETLIST,LOG,SETTINGS)
from_layout = test -s $(1) || { echo "checks: $(1) is missing"; exit 1; }; \
    if [ ! $(2) -nt $(1) ]; then mkdir -p $(dir $(2)); \
    CHECK_DB=$(1) CHECK_NETLIST=$(2) $(4) $(call run_check_layout,signoff/checks/write_netlist.tcl,$(3)); fi

$(CHECK_TILE_NETLIST): FORCE
	@$(call from_layout,$(TILE_DIR)/final.odb,$@,$(CHECKS_DIR)/tile/write_netlist.log)

$(CHECKS_DIR)/top/final.v: FORCE
	@$(call from_layout,$(TOP_DIR)/final.odb,$@,$(CHECKS_DIR)/top/write_netlist.log)

# A placed top has no extracted parasitics, so its wires are estimated.
$(CHECKS_DIR)/top/placed.v: FORCE
	@$(call from_layout,$(TOP_DIR)/placed.odb,$@,$(CHECKS_DIR)/top/write_netlist.log,\
	    CHECK_SPEF=$(CHECKS_DIR)/top/placed.spef CHECK_LIBS="$(SS_LIBS) $(TOP_TILE_LIB)" CHECK_SDC=$(TOP_SDC))

# ----------------------------------------------------------------------------
# Spare cells, at a revision that has them
# ----------------------------------------------------------------------------
include signoff/checks/spares.mk

ifneq ($(SPARE_CHECKS),)
checks-tile: check-tile-spares
checks-top: check-top-spares
endif

checks-bad: checks-bad-spares

# ----------------------------------------------------------------------------
# Clock-gated flops and SLVT cells
# ----------------------------------------------------------------------------
check-tile-gated_share: $(CHECK_TILE_NETLIST)
	@$(CHECK_PY)/gated_share.py --top mma_tile --netlist $< $(CHECK_LIBS)

check-tile-slvt_share: $(CHECK_TILE_NETLIST)
	@$(CHECK_PY)/slvt_share.py --top mma_tile --netlist $< $(CHECK_LIBS)

# The top's figures count the flops and cells of all 16 tiles too.
check-top-gated_share: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(CHECK_PY)/gated_share.py --top mma_top --netlist $^ $(CHECK_LIBS)

check-top-slvt_share: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(CHECK_PY)/slvt_share.py --top mma_top --netlist $^ $(CHECK_LIBS)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-tile-scan_shift: $(CHECK_TILE_NETLIST)
	@$(CHECK_PY)/scan_shift.py prepare --top mma_tile --netlist $^ $(CHECK_LIBS) $(SCAN_ARGS) \
	    --out $(CHECKS_DIR)/tile/scan_shift
	@($(call run_check_sim,$(CHECKS_DIR)/tile/scan_shift,scan_shift_tb)); \
	    $(call judge_status,scan_shift.py judge --out $(CHECKS_DIR)/tile/scan_shift)

check-top-scan_shift: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(CHECK_PY)/scan_shift.py prepare --top mma_top --netlist $^ $(CHECK_LIBS) $(SCAN_ARGS) \
	    --out $(CHECKS_DIR)/top/scan_shift
	@($(call run_check_sim,$(CHECKS_DIR)/top/scan_shift,scan_shift_tb)); \
	    $(call judge_status,scan_shift.py judge --out $(CHECKS_DIR)/top/scan_shift)

# ----------------------------------------------------------------------------
# Control outputs known after reset, in four states
# ----------------------------------------------------------------------------
check-tile-reset_x:
	@$(CHECK_PY)/reset_x.py prepare --top mma_tile --netlist --source $(TILE_DIR)/synth.v $(CHECK_LIBS) $(RESET_ARGS) \
	    $(addprefix --output ,$(TILE_CONTROL_OUTPUTS)) --out $(CHECKS_DIR)/tile/reset_x
	@($(call run_check_sim,$(CHECKS_DIR)/tile/reset_x,reset_x_tb)); \
	    $(call judge_status,reset_x.py judge --out $(CHECKS_DIR)/tile/reset_x)

check-top-reset_x:
	@$(CHECK_PY)/reset_x.py prepare --top mma_top --source $(CHECK_TOP_RTL) $(CHECK_LIBS) $(RESET_ARGS) \
	    $(addprefix --output ,$(TOP_CONTROL_OUTPUTS)) --out $(CHECKS_DIR)/top/reset_x
	@($(call run_check_sim,$(CHECKS_DIR)/top/reset_x,reset_x_tb)); \
	    $(call judge_status,reset_x.py judge --out $(CHECKS_DIR)/top/reset_x)

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy, both modes at SS and FF
# ----------------------------------------------------------------------------
FLAT_RUNS := func_ss func_ff shift_ss shift_ff

# Pins whose worst path the flat runs name, where a level asks for them
FLAT_NAMED_PINS ?=
flat_sdc   = $(if $(filter func_%,$(1)),$(TOP_SDC),$(TOP_SHIFT_SDC))
flat_libs  = $(if $(filter %_ss,$(1)),$(SS_LIBS),$(FF_LIBS))

$(CHECKS_DIR)/top/flat/%.rpt: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(TOP_SDC) $(TOP_SHIFT_SDC) \
                              signoff/checks/flat_timing.tcl
	@mkdir -p $(dir $@)
	@FLAT_LIBS="$(call flat_libs,$*)" FLAT_TOP=mma_top \
	FLAT_NETLISTS="$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)" FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
	FLAT_BLOCK_SPEFS="u_tile_* $(TILE_DIR)/final.spef" FLAT_SDC=$(call flat_sdc,$*) \
	FLAT_LABEL=$* FLAT_REPORT=$@ FLAT_NAMED="$(FLAT_NAMED_PINS)" \
	    $(call run_check_layout,signoff/checks/flat_timing.tcl,$(CHECKS_DIR)/top/flat/$*.log)

FLAT_NOTE := $(if $(filter placed,$(CHECK_TOP_STAGE)),top placed with estimated wires and an ideal clock,top routed)

check-top-flat_timing: $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/top/flat/$(run).rpt)
	@$(CHECK_PY)/flat_timing.py --report $^ --note "$(FLAT_NOTE)"

# ----------------------------------------------------------------------------
# Clock arrival, skew and slew across the hierarchy, both modes at SS and FF
# ----------------------------------------------------------------------------

# Only the routed top has its tree, so a missing final database fails here.
$(CHECKS_DIR)/top/clock_tree/%.rpt: $(CHECK_TILE_NETLIST) $(CHECKS_DIR)/top/final.v $(TOP_SDC) $(TOP_SHIFT_SDC) \
                                    signoff/checks/clock_tree.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	@CLOCK_LIBS="$(call flat_libs,$*)" CLOCK_TOP=mma_top \
	CLOCK_NETLISTS="$(CHECK_TILE_NETLIST) $(CHECKS_DIR)/top/final.v" CLOCK_TOP_SPEF=$(TOP_DIR)/final.spef \
	CLOCK_BLOCK_SPEFS="u_tile_* $(TILE_DIR)/final.spef" CLOCK_BLOCKS="u_tile_*" CLOCK_SDC=$(call flat_sdc,$*) \
	CLOCK_LABEL=$* CLOCK_REPORT=$@ \
	    $(call run_check_layout,signoff/checks/clock_tree.tcl,$(CHECKS_DIR)/top/clock_tree/$*.log)

check-top-clock_tree: $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/top/clock_tree/$(run).rpt)
	@$(CHECK_PY)/clock_tree.py --report $^

# ----------------------------------------------------------------------------
# Power of the three workloads on netlist activity
# ----------------------------------------------------------------------------

# With the top routed, the bench runs on the top's and tile's netlists. Until
# then it runs on the top's RTL with the routed tile netlist in every tile,
# and the power covers the 16 tiles alone.
CHECK_POWER_MODE ?= $(if $(wildcard $(TOP_DIR)/final.odb),top,tiles)
POWER_WORKLOADS  := workload idle partial
BENCH_FILES      := tb/mma_model_pkg.sv tb/mma_tb.sv

ifeq ($(CHECK_POWER_MODE),top)
POWER_SIM_SOURCE   :=
POWER_SIM_NETLISTS := $(CHECK_TILE_NETLIST) $(CHECKS_DIR)/top/final.v
POWER_DESIGN        = POWER_TOP=mma_top POWER_NETLISTS="$(POWER_SIM_NETLISTS)" \
                      POWER_TOP_SPEF=$(TOP_DIR)/final.spef POWER_SDC=$(TOP_SDC)
POWER_RANDOM_START := mma_top mma_tile
POWER_NOTE         := routed top and tiles
else
POWER_SIM_SOURCE    = $(TOP_RTL)
POWER_SIM_NETLISTS := $(CHECK_TILE_NETLIST)
POWER_DESIGN        = POWER_TOP=mma_tile_array POWER_NETLISTS="$(CHECK_TILE_NETLIST) $(CHECKS_DIR)/power/array.v" \
                      POWER_TOP_SPEF= POWER_SDC=$(CHECKS_DIR)/power/array.sdc
POWER_RANDOM_START := mma_tile
POWER_NOTE         := 16 routed tiles under the RTL top without the top's own logic
endif

# The RTL run gives the window that the netlist run dumps.
.PRECIOUS: $(CHECKS_DIR)/power/rtl-%/sim.log

$(CHECKS_DIR)/power/rtl-%/sim.log: $(CHECK_TOP_RTL) $(BENCH_FILES)
	@$(CHECK_PY)/power_ratios.py reference --source $(CHECK_TOP_RTL) --bench $(BENCH_FILES) $(CHECK_LIBS) \
	    --out $(dir $@)
	@($(call run_check_sim,$(dir $@),mma_tb,+test=$* $(BENCH_PLUSARGS))) || \
	    { echo "CHECK power_ratios FAIL cannot run: the bench fails on the RTL ($*)"; exit 1; }

$(CHECKS_DIR)/power/array.v:
	@$(CHECK_PY)/power_ratios.py array --period $(CLK_PERIOD_NS) --out $(CHECKS_DIR)/power

# The tiles' flops start from random values: from X the scan chains drive
# unknown values on scan_out, which the bench refuses.
$(CHECKS_DIR)/power/%/instances.json: $(CHECKS_DIR)/power/rtl-%/sim.log $(POWER_SIM_NETLISTS) \
                                      $(CHECKS_DIR)/power/array.v signoff/checks/power.tcl
	@$(CHECK_PY)/power_ratios.py bench --reference $< --source $(POWER_SIM_SOURCE) \
	    --netlist $(POWER_SIM_NETLISTS) --bench $(BENCH_FILES) $(CHECK_LIBS) --period $(CLK_PERIOD_NS) \
	    --out $(CHECKS_DIR)/power/$*
	@($(call run_check_sim,$(CHECKS_DIR)/power/$*,mma_tb,+test=$* $(BENCH_PLUSARGS) $(call check_sim_second_top,power_dump) \
	    $(call check_sim_random_start,$(POWER_RANDOM_START)))); \
	    $(call judge_status,power_ratios.py activity --out $(CHECKS_DIR)/power/$*)
	@$(POWER_DESIGN) POWER_LIBS="$(TT_LIBS)" POWER_BLOCK_SPEFS="u_tile_* $(TILE_DIR)/final.spef" \
	POWER_VCD=$(CHECKS_DIR)/power/$*/activity.vcd POWER_SCOPE=mma_tb/dut \
	POWER_STEPS="$$(cat $(CHECKS_DIR)/power/$*/steps.txt)" POWER_DIR=$(CHECKS_DIR)/power/$* \
	    $(call run_check_layout,signoff/checks/power.tcl,$(CHECKS_DIR)/power/$*/power.log)
	@rm -f $(CHECKS_DIR)/power/$*/activity.vcd

checks-power: $(foreach workload,$(POWER_WORKLOADS),$(CHECKS_DIR)/power/$(workload)/instances.json)
	@$(CHECK_PY)/power_ratios.py judge --run $(addprefix $(CHECKS_DIR)/power/,$(POWER_WORKLOADS)) \
	    --note "$(POWER_NOTE)"

# ----------------------------------------------------------------------------
# Retry on the routed netlists
# ----------------------------------------------------------------------------
RETRY_DIR       := $(CHECKS_DIR)/retry_gate
ROUTED_NETLISTS := $(CHECK_TILE_NETLIST) $(CHECKS_DIR)/top/final.v

.PHONY: check-top-retry_gate
checks-top: check-top-retry_gate

# The RTL step of the power runs writes the cell models and the file list,
# here with the netlists as its sources.
check-top-retry_gate: $(ROUTED_NETLISTS)
	@$(CHECK_PY)/power_ratios.py reference --source $(ROUTED_NETLISTS) --bench $(BENCH_FILES) $(CHECK_LIBS) \
	    --out $(RETRY_DIR)
	@rm -f $(RETRY_DIR)/sim.log $(RETRY_DIR)/result.json
	@($(call run_check_sim,$(RETRY_DIR),mma_tb,+test=retry $(BENCH_PLUSARGS) $(call check_sim_random_start,mma_top mma_tile))); \
	    $(call judge_status,power_report.py retry --out $(RETRY_DIR) --netlist $(ROUTED_NETLISTS))

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

# The report reads what checks-power and check-top-retry_gate left, and
# refuses outputs older than the netlists.
POWER_REPORT        ?= doc/power.rst
SIGNOFF_TOP_REPORT  ?= build/signoff/mma_top/report.json
SIGNOFF_TILE_REPORT ?= build/signoff/mma_tile/report.json

.PHONY: power-report

# The share verdicts are kept, pass or fail, for the report to give.
$(CHECKS_DIR)/power/%_share.log: $(ROUTED_NETLISTS)
	@$(CHECK_PY)/$*_share.py --top mma_top --netlist $(ROUTED_NETLISTS) $(CHECK_LIBS) > $@; true

power-report: $(CHECKS_DIR)/power/gated_share.log $(CHECKS_DIR)/power/slvt_share.log
	@$(CHECK_PY)/power_report.py write --top mma_top --netlist $(ROUTED_NETLISTS) $(CHECK_LIBS) \
	    --power-lib $(TT_LIBS) --spef $(TOP_DIR)/final.spef $(TILE_DIR)/final.spef --sdc $(TOP_SDC) \
	    --power $(CHECKS_DIR)/power --retry $(RETRY_DIR) --gated $(word 1,$^) --slvt $(word 2,$^) \
	    --signoff-top $(SIGNOFF_TOP_REPORT) --signoff-tile $(SIGNOFF_TILE_REPORT) --out $(POWER_REPORT)

# ----------------------------------------------------------------------------
# Each check on its bad input must fail, and not for want of running
# ----------------------------------------------------------------------------
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | grep '^CHECK'; \
    if [ $$status -eq 0 ] || echo "$$out" | grep -q 'cannot run'; then echo "checks-bad: $(2) did not fail"; exit 1; fi

checks-bad:
	@mkdir -p $(CHECKS_BAD)
	@$(call expect_fail,$(CHECK_PY)/gated_share.py --top gated_bad --netlist $(CHECK_CASES)/gated_share_bad.v $(CHECK_LIBS),gated_share)
	@$(call expect_fail,$(CHECK_PY)/slvt_share.py --top slvt_bad --netlist $(CHECK_CASES)/slvt_share_bad.v $(CHECK_LIBS),slvt_share)
	@$(CHECK_PY)/scan_shift.py prepare --top scan_bad --netlist $(CHECK_CASES)/scan_shift_bad.v $(CHECK_LIBS) \
	    --clock clk --out $(CHECKS_BAD)/scan_shift > /dev/null
	@($(call run_check_sim,$(CHECKS_BAD)/scan_shift,scan_shift_tb)); sim=$$?; \
	    $(call expect_fail,$(CHECK_PY)/scan_shift.py judge --out $(CHECKS_BAD)/scan_shift --status $$sim,scan_shift)
	@$(CHECK_PY)/reset_x.py prepare --top reset_bad --source $(CHECK_CASES)/reset_x_bad.sv $(RESET_ARGS) \
	    --output err_valid --output ring_out --out $(CHECKS_BAD)/reset_x > /dev/null
	@($(call run_check_sim,$(CHECKS_BAD)/reset_x,reset_x_tb)); sim=$$?; \
	    $(call expect_fail,$(CHECK_PY)/reset_x.py judge --out $(CHECKS_BAD)/reset_x --status $$sim,reset_x)
	@FLAT_LIBS="$(SS_LIBS)" FLAT_TOP=timing_bad FLAT_NETLISTS=$(CHECK_CASES)/flat_timing_bad.v FLAT_TOP_SPEF= \
	FLAT_BLOCK_SPEFS= FLAT_SDC=$(CHECK_CASES)/flat_timing_bad.sdc FLAT_LABEL=bad_ss \
	FLAT_REPORT=$(CHECKS_BAD)/flat_timing.rpt \
	    $(call run_check_layout,signoff/checks/flat_timing.tcl,$(CHECKS_BAD)/flat_timing.log)
	@$(call expect_fail,$(CHECK_PY)/flat_timing.py --report $(CHECKS_BAD)/flat_timing.rpt,flat_timing)
	@rm -f $(CHECKS_BAD)/clock_tree.rpt
	@CLOCK_LIBS="$(SS_LIBS)" CLOCK_TOP=clock_bad CLOCK_NETLISTS=$(CHECK_CASES)/clock_tree_bad.v CLOCK_TOP_SPEF= \
	CLOCK_BLOCK_SPEFS= CLOCK_BLOCKS="u_block_*" CLOCK_SDC=$(CHECK_CASES)/clock_tree_bad.sdc CLOCK_LABEL=bad_ss \
	CLOCK_REPORT=$(CHECKS_BAD)/clock_tree.rpt \
	    $(call run_check_layout,signoff/checks/clock_tree.tcl,$(CHECKS_BAD)/clock_tree.log)
	@$(call expect_fail,$(CHECK_PY)/clock_tree.py --report $(CHECKS_BAD)/clock_tree.rpt,clock_tree)
	@$(call expect_fail,$(CHECK_PY)/power_ratios.py judge --run $(addprefix $(CHECK_CASES)/power_ratios_bad/,$(POWER_WORKLOADS)),power_ratios)
	@echo "checks-bad: every check failed on its bad input"

.PHONY: checks-bad-retry_gate
checks-bad: checks-bad-retry_gate

checks-bad-retry_gate:
	@mkdir -p $(CHECKS_BAD)/retry_gate
	@cp $(CHECK_CASES)/retry_gate_bad.log $(CHECKS_BAD)/retry_gate/sim.log
	@$(call expect_fail,$(CHECK_PY)/power_report.py retry --out $(CHECKS_BAD)/retry_gate,retry_gate)
