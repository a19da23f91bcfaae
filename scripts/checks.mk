# PROJECT CHECKS
# A check that cannot run fails, as on a miss: a missing database, netlist or
# tool gives a FAIL line, never a skip.
include tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks
CHECK_TIMEOUT := 1800

# LIMITS
SLVT_LIMIT_PCT := 25
PORT_HOLD_LIMIT_PCT := 8
TOP_HOLD_LIMIT_PCT := 10
PORT_CLOCK_LIMITS := core_clk {600 100} mac_rx_clk {600 80}
TOP_CLOCK_LIMITS := core_clk {350 100} mac*_rx_clk {600 80}

# LEVELS AND STAGES
# Scan is checked on the placed netlist, the rest on the layout after the clock
# tree and hold repair.
LEVELS ?= ingress_port ingress_buffer
SCAN_STAGE ?= 4_detail_place
LAYOUT_STAGE ?= 5_cts

level_build = $(if $(filter ingress_port,$(1)),$(PORT_BUILD),$(TOP_BUILD))
level_settings = $(if $(filter ingress_port,$(1)),flow/ingress_port.tcl,$(TOP_SETTINGS))
level_sdc = $(if $(filter ingress_port,$(1)),$(PORT_SDC),$(TOP_SDC))

# Kit cell LEFs and the level's macro LEFs.
# $(1) level
level_lefs = $(shell echo 'source flow/asap7.tcl; source $(call level_settings,$(1)); puts [concat $$cell_lefs $$macro_lefs]' \
  | PORT_LEF=$(top_port_lef) tclsh)

.PHONY: checks checks-fail reset-xcheck reset-xcheck-fails scan-shift scan-shift-fails \
  slvt-share slvt-share-fails hold-area hold-area-fails clock-tree clock-tree-fails

checks: reset-xcheck scan-shift slvt-share hold-area clock-tree
checks-fail: reset-xcheck-fails scan-shift-fails slvt-share-fails hold-area-fails clock-tree-fails

# Runs a check that writes its figure lines to a log, prints those lines, and
# fails if the check failed or printed none.
# $(1) check name, $(2) log, $(3) command
define run_check
status=0; ( $(3) ) || status=$$?; \
grep -h "$(1)" $(2) 2> /dev/null | sed 's/^.*\($(1)\)/\1/' || true; \
if ! grep -q "$(1)" $(2) 2> /dev/null; then echo "$(1): FAIL, no result, see $(2)"; exit 1; fi; \
exit $$status
endef

# Passes only if a check run on a bad input failed with the line expected.
# $(1) check target and its settings, $(2) log, $(3) expected text
define expect_failure
@mkdir -p $(CHECKS_BUILD)
@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
  cat $(2); echo "$(firstword $(1)) passed a bad input"; exit 1; fi
@cat $(2)
@grep -q "$(3)" $(2) || { echo "$(firstword $(1)) failed, but not with '$(3)'"; exit 1; }
endef

# FOUR-STATE RESET
# The top's RTL in design.json's order, with the macro and kit cell models.
# RESET_RTL can name the parent folder of a copy of rtl/.
RESET_RTL ?= .
RESET_BUILD ?= $(CHECKS_BUILD)/reset_xcheck
reset-xcheck:
	@mkdir -p $(RESET_BUILD)
	@{ echo "--timescale 1ns/1ps"; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' $(RESET_RTL); \
	  for model in $(wildcard tb/cells/*.sv tb/macros/*.sv); do echo $$model; done; \
	  echo tests/reset_xcheck_tb.sv; } > $(RESET_BUILD)/files.f
	@$(call run_check,reset-xcheck,$(RESET_BUILD)/simulation.log,$(call reset_simulation,$(RESET_BUILD)/files.f,reset_xcheck_tb,$(RESET_BUILD)/simulation.log))

# The bad input takes the reset off the partition's PCP map.
RESET_BAD := $(CHECKS_BUILD)/reset_xcheck_bad
reset-xcheck-fails:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/rtl
	@patch -s -d $(RESET_BAD) -p1 -F0 < tests/cases/reset_xcheck/unreset_pcp_map.patch
	$(call expect_failure,reset-xcheck RESET_RTL=$(RESET_BAD) RESET_BUILD=$(RESET_BAD)/run,$(RESET_BAD)/check.log,known in 0 of 400)

# SCAN SHIFT
# SCAN_NETLISTS and SCAN_TOP name another level, SCAN_CLOCKS its clock ports.
SCAN_BUILD ?= $(CHECKS_BUILD)/scan_shift
SCAN_NETLISTS ?= $(SCAN_BUILD)/ingress_port.v
SCAN_TOP ?= ingress_port
SCAN_CLOCKS ?= core_clk mac_rx_clk
SCAN_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  tests/scan_shift_cells.v $(wildcard tb/macros/*.sv)

$(SCAN_BUILD)/ingress_port.v: port-place scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	@FLOW_SETTINGS=flow/ingress_port.tcl FLOW_BUILD=$(PORT_BUILD) STAGE=$(SCAN_STAGE) NETLIST=$@ \
	  $(call layout_check,scripts/scan_netlist.tcl,$(SCAN_BUILD)/netlist.log)

scan-shift: $(SCAN_NETLISTS)
	@$(PYTHON) scripts/scan_shift.py $(foreach netlist,$(SCAN_NETLISTS),--netlist $(netlist)) \
	  --top $(SCAN_TOP) $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) --build $(SCAN_BUILD)/simulation \
	  --timeout $(CHECK_TIMEOUT)

# The bad input is a small netlist whose second chain is cut at its third flop.
scan-shift-fails:
	$(call expect_failure,scan-shift SCAN_NETLISTS=tests/cases/scan_shift/ingress_port.v \
	  SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_bad,$(CHECKS_BUILD)/scan_shift_bad.log,chain 1: simulation shows no shift through)

# SLVT SHARE
# SLVT_DEF replaces the layouts of the levels named in LEVELS.
SLVT_DEF ?=
slvt-share:
	@status=0; $(foreach level,$(LEVELS),$(PYTHON) scripts/slvt_share.py --level $(level) \
	  --def $(or $(SLVT_DEF),$(call level_build,$(level))/$(LAYOUT_STAGE).def) --limit-pct $(SLVT_LIMIT_PCT) \
	  $(foreach lef,$(call level_lefs,$(level)),--lef $(lef)) || status=1;) exit $$status

slvt-share-fails:
	$(call expect_failure,slvt-share LEVELS=ingress_port SLVT_DEF=tests/cases/slvt_share/ingress_port.def,$(CHECKS_BUILD)/slvt_share_bad.log,50.0% (limit 25%): FAIL)

# HOLD-BUFFER AREA
# HOLD_DEF replaces the layouts of the levels named in LEVELS.
HOLD_DEF ?=
hold_limit = $(if $(filter ingress_port,$(1)),$(PORT_HOLD_LIMIT_PCT),$(TOP_HOLD_LIMIT_PCT))
hold-area:
	@status=0; $(foreach level,$(LEVELS),$(PYTHON) scripts/hold_area.py --level $(level) \
	  --def $(or $(HOLD_DEF),$(call level_build,$(level))/$(LAYOUT_STAGE).def) --limit-pct $(call hold_limit,$(level)) \
	  $(foreach lef,$(call level_lefs,$(level)),--lef $(lef)) || status=1;) exit $$status

hold-area-fails:
	$(call expect_failure,hold-area LEVELS=ingress_port HOLD_DEF=tests/cases/hold_area/ingress_port.def,$(CHECKS_BUILD)/hold_area_bad.log,16.22% (limit 8%): FAIL)

# CLOCK INSERTION AND SKEW
# One level's database at the slow corner. CLOCK_SPEF, when given, replaces the
# placement estimate of the wires, and CLOCK_SCHEDULED names a file of instance
# patterns whose offsets are scheduled. The partition's clock latency at the top
# is added to its own insertion, and is 0 until the top has a clock tree.
CLOCK_LEVEL ?= ingress_port
CLOCK_BUILD ?= $(CHECKS_BUILD)/clock_tree
CLOCK_DATABASE ?= $(call level_build,$(CLOCK_LEVEL))/$(LAYOUT_STAGE).odb
CLOCK_SDC ?= $(call level_sdc,$(CLOCK_LEVEL))
CLOCK_SPEF ?=
CLOCK_SCHEDULED ?=
PORT_CLOCK_OFFSETS ?= core_clk 0 mac_rx_clk 0
clock_offsets = $(if $(filter ingress_port,$(CLOCK_LEVEL)),$(PORT_CLOCK_OFFSETS))
clock_limits = $(if $(filter ingress_port,$(CLOCK_LEVEL)),$(PORT_CLOCK_LIMITS),$(TOP_CLOCK_LIMITS))
clock-tree:
	@mkdir -p $(CLOCK_BUILD)
	@$(call run_check,clock-tree,$(CLOCK_BUILD)/check.log,FLOW_SETTINGS=$(call level_settings,$(CLOCK_LEVEL)) \
	  PORT_LEF=$(top_port_lef) PORT_LIB=$(top_port_lib) CHECK_LEVEL=$(CLOCK_LEVEL) \
	  CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_SDC=$(CLOCK_SDC) CHECK_SPEF=$(CLOCK_SPEF) \
	  CHECK_SCHEDULED=$(CLOCK_SCHEDULED) CHECK_OFFSETS="$(clock_offsets)" CHECK_LIMITS="$(clock_limits)" \
	  $(call layout_check,scripts/clock_tree.tcl,$(CLOCK_BUILD)/check.log) > /dev/null)

# The bad input clocks one of two flops through twelve hold buffers.
clock-tree-fails:
	$(call expect_failure,clock-tree CLOCK_DATABASE=tests/cases/clock_tree/ingress_port.def \
	  CLOCK_SDC=tests/cases/clock_tree/ingress_port.sdc CLOCK_BUILD=$(CHECKS_BUILD)/clock_tree_bad,$(CHECKS_BUILD)/clock_tree_bad.log,skew 324 ps over 2 unscheduled flops)
