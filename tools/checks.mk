# ============================================================================
# checks.mk
# Tool commands of the project's own checks
# ============================================================================

# Simulator run of a check's generated bench, in that bench's folder:
# $(call run_check_sim,DIR,TOP[,EXTRA])
run_check_sim = cd $(1) && poppy sim -f files.f --top $(2) $(3) --seed 1 --threads $(CHECK_THREADS) > sim.log 2>&1

# Simulator top that only dumps activity, beside the bench's own top
check_sim_second_top = --top $(1)

# Layout tool session of a check: $(call run_check_layout,SCRIPT,LOG)
run_check_layout = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -log $(2) $(1) > /dev/null

# Flops of these modules start from random values in place of X
check_sim_random_start = --two-state=random:1 $(addprefix --two-state-module ,$(1))
