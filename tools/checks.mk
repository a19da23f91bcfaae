# PROJECT CHECKS
# The simulator runs the four-state reset bench. It exits non-zero on $error.
# $(1) file list, $(2) top, $(3) log
reset_simulation = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# The simulator runs the top's bench on another copy of the RTL. It exits
# non-zero on a failed bench item.
# $(1) file list, $(2) plusargs, $(3) log
bench_simulation = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top ingress_tb --seed 1 $(2) > $(3) 2>&1

# Layout checks are flow scripts run like a stage, with a time limit.
# $(1) script, $(2) log
layout_check = timeout $(CHECK_TIMEOUT) $(call layout_stage,$(1),$(2))
