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
# Across the hierarchy: core clock insertion at top flops and macros, at
# partition flops, and skew; MAC clock insertion and skew; scheduled offsets
# (earliest, latest, realized within).
FLAT_CORE_CLOCK_LIMITS := 350 600 100
FLAT_MAC_CLOCK_LIMITS := 600 80
SCHEDULE_LIMITS := -150 -30 15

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
  slvt-share slvt-share-fails hold-area hold-area-fails clock-tree clock-tree-fails \
  flat-timing flat-timing-fails clock-tree-flat clock-tree-flat-fails metal-spacing metal-spacing-fails

checks: reset-xcheck scan-shift slvt-share hold-area clock-tree flat-timing clock-tree-flat metal-spacing
checks-fail: reset-xcheck-fails scan-shift-fails slvt-share-fails hold-area-fails clock-tree-fails pending-own-fails \
  flat-timing-fails clock-tree-flat-fails metal-spacing-fails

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

# METAL SPACING
# Every gap between shapes of each routing layer of a level's GDS, over the
# whole die and at edges of any length, against the layer's smallest spacing.
# METAL_GDS replaces the GDS of the levels named in LEVELS, METAL_LAYERS their
# layers.
PORT_METAL_LAYERS := M1 M2 M3 M4 M5 M6
TOP_METAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
METAL_GDS ?=
METAL_LAYERS ?=
METAL_BUILD ?= $(CHECKS_BUILD)/metal_spacing
metal_layers = $(or $(METAL_LAYERS),$(if $(filter ingress_port,$(1)),$(PORT_METAL_LAYERS),$(TOP_METAL_LAYERS)))
metal-spacing:
	@mkdir -p $(METAL_BUILD)
	@status=0; $(foreach level,$(LEVELS),timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/metal_spacing.py --name $(level) \
	  --gds $(or $(METAL_GDS),$(call level_build,$(level))/final.gds) --layers $(call metal_layers,$(level)) \
	  --threads $(THREADS) --report $(METAL_BUILD)/$(level).gaps.txt || status=1;) exit $$status

# The bad input holds two M3 line ends 14 nm apart, a line end 12 nm from a long
# edge and two wires 18 nm apart, which is legal.
metal-spacing-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) tests/cases/metal_spacing/write_gds.py tests/cases/metal_spacing/short_edges.txt \
	  $(CHECKS_BUILD)/metal_spacing_bad.gds
	$(call expect_failure,metal-spacing LEVELS=ingress_port METAL_GDS=$(CHECKS_BUILD)/metal_spacing_bad.gds \
	  METAL_LAYERS=M3 METAL_BUILD=$(CHECKS_BUILD)/metal_spacing_bad,$(CHECKS_BUILD)/metal_spacing_bad.log,M3 2 gaps under 18 nm over 6 shapes: FAIL at (2.009$(comma) 1.494) 12.0 nm; (1.009$(comma) 1.507) 14.0 nm)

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

# FLAT LOAD OF BOTH LEVELS
# The top's and the partition's routed netlists are linked flat, and the
# partition's SPEF is read under each copy. Until the top is routed, its netlist
# and a placement estimate of its wires are written from FLAT_TOP_STAGE, timing
# then uses ideal clocks, and FLAT_SIGNOFF=1 fails both checks.
FLAT_TOP_BUILD ?= $(TOP_BUILD)
FLAT_TOP_STAGE ?= $(if $(wildcard $(FLAT_TOP_BUILD)/final.spef),,4_detail_place)
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_STAGE),,$(FLAT_TOP_BUILD)/final.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_TOP_STAGE),,$(FLAT_TOP_BUILD)/final.spef)
FLAT_PORT_NETLIST ?= $(PORT_BUILD)/final.v
FLAT_PORT_SPEF ?= $(PORT_BUILD)/final.spef
FLAT_SIGNOFF ?= 0

# Session settings. A check that estimates the top's wires writes the netlist
# and the estimate into its own folder.
# $(1) check folder
flat_environment = FLOW_SETTINGS=$(TOP_SETTINGS) FLAT_PORT_MODULE=$(PORT_TOP) \
  FLAT_TOP_NETLIST=$(or $(FLAT_TOP_NETLIST),$(1)/top.v) FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(1)/top.estimate.spef) \
  FLAT_TOP_ESTIMATED=$(if $(FLAT_TOP_STAGE),1,0) FLAT_TOP_SOURCE=$(FLAT_TOP_BUILD)/$(FLAT_TOP_STAGE).odb \
  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_SIGNOFF=$(FLAT_SIGNOFF)

# Writes the top's netlist and wire estimate from FLAT_TOP_STAGE, if one is set.
# $(1) check name, $(2) check folder
flat_estimate = $(if $(FLAT_TOP_STAGE),( FLOW_SETTINGS=$(TOP_SETTINGS) FLAT_CHECK=$(1) \
  FLAT_TOP_DATABASE=$(FLAT_TOP_BUILD)/$(FLAT_TOP_STAGE).odb FLAT_TOP_NETLIST=$(2)/top.v \
  FLAT_TOP_SPEF=$(2)/top.estimate.spef \
  $(call layout_check,scripts/flat_top_estimate.tcl,$(2)/logs/estimate.log) ) > /dev/null || status=1;)

# FLAT TIMING
# Setup at SS and hold at FF in each mode, one corner per session. Ideal clocks
# stand in only while the top has no clock tree. Each mode's flat constraints
# follow the top's and add what the partition's own constraints hold: the FIFO
# macro's derate and, in func, the bounds of its crossings.
FLAT_TIMING_BUILD ?= $(CHECKS_BUILD)/flat_timing
FLAT_MODES ?= func shift capture
FLAT_SDC_func ?= $(TOP_SDC) constraints/ingress_buffer.func.flat.sdc
FLAT_SDC_shift ?= constraints/ingress_buffer.shift.sdc constraints/ingress_buffer.shift.flat.sdc
FLAT_SDC_capture ?= constraints/ingress_buffer.capture.sdc constraints/ingress_buffer.capture.flat.sdc
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_% 4_%,$(FLAT_TOP_STAGE)),ideal,propagated)

# $(1) mode, $(2) corner
flat_timing_session = [ $$status -ne 0 ] || ( $(call flat_environment,$(FLAT_TIMING_BUILD)) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(FLAT_SDC_$(1))" FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_REPORTS=$(FLAT_TIMING_BUILD)/reports \
  $(call layout_check,scripts/flat_timing.tcl,$(FLAT_TIMING_BUILD)/logs/$(1).$(2).log) ) > /dev/null || failed=1;

flat_timing_sessions = $(foreach mode,$(FLAT_MODES),$(mode).slow $(mode).fast)
flat_timing_command = status=0; failed=0; $(call flat_estimate,flat-timing,$(FLAT_TIMING_BUILD)) \
  $(foreach mode,$(FLAT_MODES),$(call flat_timing_session,$(mode),slow) $(call flat_timing_session,$(mode),fast)) \
  cd $(FLAT_TIMING_BUILD)/logs && cat $(if $(FLAT_TOP_STAGE),estimate.log) $(addsuffix .log,$(flat_timing_sessions)) \
  2> /dev/null | awk '!seen[$$0]++' > ../check.log; \
  passed=$$(grep -c ": PASS$$" ../check.log || true); \
  echo "flat-timing: $$passed of $(words $(flat_timing_sessions)) mode and corner sessions pass" >> ../check.log; \
  exit $$((status | failed))

flat-timing:
	@rm -rf $(FLAT_TIMING_BUILD) && mkdir -p $(FLAT_TIMING_BUILD)/logs
	@$(call run_check,flat-timing,$(FLAT_TIMING_BUILD)/check.log,$(flat_timing_command))

# The bad input is a small top whose launch flop drives both partition copies
# through 10 kohm.
flat-timing-fails:
	$(call expect_failure,flat-timing FLAT_TOP_STAGE= FLAT_MODES=func FLAT_CLOCKS=propagated \
	  FLAT_TOP_NETLIST=tests/cases/flat_timing/ingress_buffer.v FLAT_TOP_SPEF=tests/cases/flat_timing/ingress_buffer.spef \
	  FLAT_PORT_NETLIST=tests/cases/flat_timing/ingress_port.v FLAT_PORT_SPEF=tests/cases/flat_timing/ingress_port.spef \
	  FLAT_SDC_func=tests/cases/flat_timing/ingress_buffer.sdc FLAT_TIMING_BUILD=$(CHECKS_BUILD)/flat_timing_bad,$(CHECKS_BUILD)/flat_timing_bad.log,func setup SS: worst slack -1892.7 ps)

# CLOCK INSERTION, SKEW AND OFFSETS ACROSS THE HIERARCHY
# The same flat load with propagated clocks at the slow corner in the
# functional mode. The schedule is the table that the top's flow writes.
CLOCK_FLAT_BUILD ?= $(CHECKS_BUILD)/clock_tree_flat
CLOCK_FLAT_SDC ?= $(TOP_SDC) constraints/ingress_buffer.func.flat.sdc
CLOCK_SCHEDULE ?= $(firstword $(wildcard doc/clock_schedule.tsv flow/ingress_buffer/clock_schedule.tsv))

clock_flat_command = status=0; $(call flat_estimate,clock-tree-flat,$(CLOCK_FLAT_BUILD)) \
  [ $$status -ne 0 ] || ( $(call flat_environment,$(CLOCK_FLAT_BUILD)) \
  FLAT_CORNER=slow FLAT_SDC="$(CLOCK_FLAT_SDC)" FLAT_CLOCKS=propagated FLAT_SCHEDULE=$(CLOCK_SCHEDULE) \
  FLAT_CORE_LIMITS="$(FLAT_CORE_CLOCK_LIMITS)" FLAT_MAC_LIMITS="$(FLAT_MAC_CLOCK_LIMITS)" \
  FLAT_SCHEDULE_LIMITS="$(SCHEDULE_LIMITS)" \
  $(call layout_check,scripts/clock_tree_flat.tcl,$(CLOCK_FLAT_BUILD)/logs/clock.log) ) > /dev/null || status=1; \
  cd $(CLOCK_FLAT_BUILD)/logs && cat $(if $(FLAT_TOP_STAGE),estimate.log) clock.log > ../check.log 2> /dev/null; \
  exit $$status

clock-tree-flat:
	@rm -rf $(CLOCK_FLAT_BUILD) && mkdir -p $(CLOCK_FLAT_BUILD)/logs
	@$(call run_check,clock-tree-flat,$(CLOCK_FLAT_BUILD)/check.log,$(clock_flat_command))

# The bad input clocks one flop of each partition copy through twelve hold
# buffers.
clock-tree-flat-fails:
	$(call expect_failure,clock-tree-flat FLAT_TOP_STAGE= CLOCK_SCHEDULE= \
	  FLAT_TOP_NETLIST=tests/cases/flat_timing/ingress_buffer.v FLAT_TOP_SPEF=tests/cases/flat_timing/ingress_buffer.spef \
	  FLAT_PORT_NETLIST=tests/cases/clock_tree_flat/ingress_port.v FLAT_PORT_SPEF=tests/cases/flat_timing/ingress_port.spef \
	  CLOCK_FLAT_SDC=tests/cases/flat_timing/ingress_buffer.sdc CLOCK_FLAT_BUILD=$(CHECKS_BUILD)/clock_tree_flat_bad,$(CHECKS_BUILD)/clock_tree_flat_bad.log,core_clk skew: 312 ps over 4 unscheduled flops)

# CHECKS ON THE ROUTED LAYOUTS
# Each check runs on the routed layouts of both levels and leaves its log and
# status in ROUTED_RESULTS; the checks that miss are then written into the
# pending list under their own names (scripts/pending_own.py). A check that
# cannot run fails.
ROUTED_RESULTS ?= $(CHECKS_BUILD)/routed
ROUTED_CHECKS := reset-xcheck scan-shift-routed slvt-share hold-area clock-tree-routed \
  flat-timing clock-tree-flat floorplan-routed metal-spacing

.PHONY: checks-routed scan-shift-routed clock-tree-routed floorplan-routed pending-own-fails

checks-routed:
	@mkdir -p $(ROUTED_RESULTS); status=0; \
	for check in $(ROUTED_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check LAYOUT_STAGE=final > $(ROUTED_RESULTS)/$$check.log 2>&1; \
	  then echo pass > $(ROUTED_RESULTS)/$$check.status; \
	  else echo fail > $(ROUTED_RESULTS)/$$check.status; status=1; fi; \
	  sed "s/^/$$check | /" $(ROUTED_RESULTS)/$$check.log | grep -v "^$$check | make" || true; \
	done; \
	$(PYTHON) scripts/pending_own.py --results $(ROUTED_RESULTS) --pending signoff/pending \
	  $(foreach check,$(ROUTED_CHECKS),--check $(check)) || status=1; \
	exit $$status

# Scan shift through the routed netlists of the partition alone and of the top
# with its partitions, each chain flushed from its scan_in to its scan_out.
scan-shift-routed:
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLISTS=$(PORT_BUILD)/final.v \
	  SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_port
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLISTS="$(TOP_BUILD)/final.v $(PORT_BUILD)/final.v" \
	  SCAN_TOP=ingress_buffer SCAN_CLOCKS=scan_clk SCAN_BUILD=$(CHECKS_BUILD)/scan_shift_top

# Clock insertion and skew of each level on its routed wires.
clock-tree-routed:
	@status=0; \
	$(MAKE) --no-print-directory clock-tree CLOCK_LEVEL=ingress_port CLOCK_DATABASE=$(PORT_BUILD)/final.odb \
	  CLOCK_SPEF=$(PORT_BUILD)/final.spef CLOCK_BUILD=$(CHECKS_BUILD)/clock_tree_port || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_LEVEL=ingress_buffer CLOCK_DATABASE=$(TOP_BUILD)/final.odb \
	  CLOCK_SPEF=$(TOP_BUILD)/final.spef CLOCK_BUILD=$(CHECKS_BUILD)/clock_tree_top || status=1; \
	exit $$status

# Utilization and the floorplan rules on the routed layouts of both levels.
floorplan-routed:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(PORT_BUILD)/final.def \
	  --settings flow/ingress_port.tcl --rules flow/ingress_port.rules.json || status=1; \
	PORT_LEF=$(top_port_lef) $(PYTHON) scripts/check_floorplan.py --def $(TOP_BUILD)/final.def \
	  --settings $(TOP_ROUTE_SETTINGS) --rules flow/ingress_buffer.rules.json || status=1; \
	exit $$status

# The bad input is a results folder where one check failed and another left no
# status.
pending-own-fails:
	@rm -rf $(CHECKS_BUILD)/pending_bad && mkdir -p $(CHECKS_BUILD)/pending_bad
	@cp -r tests/cases/pending_own/results $(CHECKS_BUILD)/pending_bad/results
	$(call expect_failure,pending-own-run PENDING_BAD=$(CHECKS_BUILD)/pending_bad,$(CHECKS_BUILD)/pending_bad.log,missing-check: FAIL, no result)
	@grep -q "^failing-check  *hold area 16.2% (limit 8%): FAIL" $(CHECKS_BUILD)/pending_bad/pending \
	  || { echo "pending_own.py wrote no row for the failing check"; exit 1; }

.PHONY: pending-own-run
pending-own-run:
	@$(PYTHON) scripts/pending_own.py --results $(PENDING_BAD)/results --pending $(PENDING_BAD)/pending \
	  --check passing-check --check failing-check --check missing-check
