# Build, check and sign off the ingress buffer.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3
export PYTHON

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/sensitivity.mk
include scripts/checks.mk
include flow/handoff.mk

.PHONY: help model-test bench bench-mutants bench-fails coverage lock ci signoff-early signoff

help:
	@echo "make ci          what continuous integration runs"
	@echo "make model-test  reference model tests"
	@echo "make bench       lock, design and bench checks of the top"
	@echo "make port-place  partition to detailed placement"
	@echo "make top-place   top to detailed placement"
	@echo "make top-sensitivity  top routed with the partition's south outputs LATE_OUTPUTS_PS later"
	@echo "make signoff     both levels to GDS, the sign-off command and the own checks"
	@echo "make handoff     views of both routed levels for chip integration, into build/handoff"

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest model/tests -q

# FUNCTION
bench:
	signoff run signoff/ingress_buffer.toml --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run signoff/ingress_buffer.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# The bad input is the slot arbiter with a push subtracted, not added, where a
# granted port's next 'several' flag is formed; it leaves a port with a
# descriptor at the top ineligible. Bench item fifo_join must fail on it.
BENCH_BAD := $(BUILD)/bench_bad
bench-fails:
	@rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	@cp -r rtl tb $(BENCH_BAD)/
	@patch -s -d $(BENCH_BAD) -p1 -F0 < tests/cases/bench/several_count.patch
	@sed -e 's|^rtl/|$(BENCH_BAD)/rtl/|' -e 's|^tb/|$(BENCH_BAD)/tb/|' -e 's|^+incdir+tb|+incdir+$(BENCH_BAD)/tb|' \
	  tb/ingress_tb.f > $(BENCH_BAD)/files.f
	@if $(call bench_simulation,$(BENCH_BAD)/files.f,+test=fifo_join,$(BENCH_BAD)/simulation.log); then \
	  tail -n 3 $(BENCH_BAD)/simulation.log; echo "bench-fails: fifo_join passed a bad input"; exit 1; fi
	@grep -m 1 "BENCH FAIL" $(BENCH_BAD)/simulation.log || true
	@grep -q "BENCH FAIL fifo_join: backlog" $(BENCH_BAD)/simulation.log \
	  || { echo "bench-fails: the bench failed, but not in fifo_join"; exit 1; }

# Line and branch coverage of the bench at both levels.
coverage:
	signoff run signoff/ingress_buffer.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage_top
	signoff run signoff/ingress_port.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage_port

# SIGN-OFF OF EVERY LEVEL
# Builds both levels to GDS and views, runs the sign-off command on each
# (partition first) and the project's own checks on the routed layouts, which
# write their misses into signoff/pending. It fails if any of them fails.
# SIGNOFF_ARGS goes to the sign-off command: --release for the release bars,
# --record to write the figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory port-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory checks-routed || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The partition is the level that CI places; the top is held to its constraints
# on its synthesized netlist.
ci: model-test bench-mutants bench-fails coverage port-gpl port-check port-equiv port-early top-early \
  floorplan-check-fails reset-xcheck checks-fail late-outputs-fails
