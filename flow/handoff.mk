# HAND-OFF VIEWS
# Views of both routed levels for chip integration. The target takes the routed
# files and the sign-off reports that make signoff leaves and builds no layout:
# it stops if one is missing.
HANDOFF := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/ingress_port
HANDOFF_TOP := $(HANDOFF)/ingress_buffer
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
PORT_SIGNOFF := $(BUILD)/signoff/ingress_port
TOP_SIGNOFF := $(BUILD)/signoff/ingress_buffer

# The partition's timing view of a mode and corner as its view step names it:
# the functional views keep the names that the top's flow reads.
# $(1) mode, $(2) corner
port_view = $(PORT_BUILD)/views/ingress_port_$(if $(filter func,$(1)),,$(1)_)$(2).lib

handoff_inputs = $(foreach level,$(PORT_BUILD) $(TOP_BUILD),$(foreach kind,odb def gds v,$(level)/final.$(kind))) \
  $(foreach level,$(PORT_SIGNOFF) $(TOP_SIGNOFF),$(level)/report.json $(level)/parasitics/SS.spef) \
  $(PORT_BUILD)/views/ingress_port.lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call port_view,$(mode),$(corner))))

# $(1) level, $(2) mode
handoff_sdc = constraints/$(1).$(2).sdc
handoff_levels_modes_corners = $(foreach level,ingress_port ingress_buffer,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)/$(corner))))
handoff_sections = $(foreach item,$(handoff_levels_modes_corners),--section $(item))

# Flat sessions: each mode at SS for setup and at FF for hold. In func every
# crossing into the eight partition copies must be bounded: 15 in each copy,
# the 6 bits of each Gray pointer and the up, parked and core up levels.
HANDOFF_FLAT_SESSIONS := $(foreach mode,$(HANDOFF_MODES),flat/$(mode)/slow flat/$(mode)/fast)
HANDOFF_PORT_CROSSINGS := 120
handoff_flat_sections = $(foreach item,$(HANDOFF_FLAT_SESSIONS),--section $(item) \
  $(if $(filter flat/func/%,$(item)),--bounded $(item)=$(HANDOFF_PORT_CROSSINGS)))
handoff_references = $(foreach item,$(handoff_levels_modes_corners),--reference $(item)=$(HANDOFF_WORK)/$(word 1,$(subst /, ,$(item)))/reference.$(word 2,$(subst /, ,$(item))).$(word 3,$(subst /, ,$(item))).rpt)
handoff_signoff = --signoff ingress_port=$(PORT_SIGNOFF)/report.json --signoff ingress_buffer=$(TOP_SIGNOFF)/report.json \
  --explained flow/handoff_differences.txt

# Settings and folders of each level's sessions. The top's sessions take the
# partition's delivered abstract and timing views.
handoff_port_env = FLOW_SETTINGS=flow/ingress_port.tcl FLOW_BUILD=$(PORT_BUILD) \
  HANDOFF_DIR=$(HANDOFF_PORT) HANDOFF_WORK=$(HANDOFF_WORK)/ingress_port
handoff_top_env = FLOW_SETTINGS=$(TOP_ROUTE_SETTINGS) FLOW_BUILD=$(TOP_BUILD) \
  HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK)/ingress_buffer \
  PORT_LEF=$(HANDOFF_PORT)/ingress_port.lef PORT_LIB=$(HANDOFF_PORT)/ingress_port_func_slow.lib
handoff_env = $(if $(filter ingress_port,$(1)),$(handoff_port_env),$(handoff_top_env))

# $(1) level, $(2) mode, $(3) corner
define handoff_constraints
$(call handoff_env,$(1)) MODE=$(2) MODE_SDC=$(call handoff_sdc,$(1),$(2)) CORNER=$(3) \
  $(call layout_stage,flow/handoff_constraints.tcl,$(HANDOFF_WORK)/$(1)/constraints.$(2).$(3).log)
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_load_test
$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) REPORT=$(HANDOFF_WORK)/$(1)/load_test.$(2).$(3).rpt \
  $(call layout_stage,flow/handoff_load.tcl,$(HANDOFF_WORK)/$(1)/load_test.$(2).$(3).log)
endef

# Both delivered netlists linked flat, with the delivered SPEFs, the top's
# constraints of the mode and corner and then the flat ones.
# $(1) mode, $(2) corner, $(3) flat constraints, $(4) report without .rpt
define handoff_flat_load_test
FLOW_SETTINGS=$(TOP_ROUTE_SETTINGS) PORT_LEF= PORT_LIB= HANDOFF_DIR=$(HANDOFF_TOP) PORT_DIR=$(HANDOFF_PORT) \
  MODE=$(1) CORNER=$(2) FLAT_SDC=$(3) REPORT=$(4).rpt $(call layout_stage,flow/handoff_load.tcl,$(4).log)
endef

# $(1) flat/MODE/CORNER
handoff_flat_report = $(HANDOFF_WORK)/flat/load_test.$(word 2,$(subst /, ,$(1))).$(word 3,$(subst /, ,$(1))).rpt
handoff_flat_sdc = $(HANDOFF_TOP)/ingress_buffer.$(word 2,$(subst /, ,$(1))).$(word 3,$(subst /, ,$(1))).flat.sdc
handoff_flat_session = $(call handoff_flat_load_test,$(word 2,$(subst /, ,$(1))),$(word 3,$(subst /, ,$(1))),$(call handoff_flat_sdc,$(1)),$(basename $(call handoff_flat_report,$(1))))

.PHONY: handoff handoff-fails

handoff:
	@missing=0; for file in $(handoff_inputs); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing; run make signoff first, the hand-off builds no layout"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF_WORK)/ingress_port $(HANDOFF_WORK)/ingress_buffer $(HANDOFF_WORK)/flat

# PARTITION
# The SPEF is the extraction that the sign-off timed. The timing views are the
# ones that the top was signed off with, each renamed by mode and corner.
	cp $(PORT_BUILD)/final.gds $(HANDOFF_PORT)/ingress_port.gds
	cp $(PORT_SIGNOFF)/parasitics/SS.spef $(HANDOFF_PORT)/ingress_port.spef
	cp $(PORT_BUILD)/views/ingress_port.lef $(HANDOFF_PORT)/ingress_port.lef
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  view=$(PORT_BUILD)/views/ingress_port_$$([ $$mode = func ] || echo $${mode}_)$$corner.lib; \
	  sed "0,/^library (/s/^library (.*) {/library (ingress_port_$${mode}_$${corner}) {/" $$view \
	    > $(HANDOFF_PORT)/ingress_port_$${mode}_$${corner}.lib || exit 1; \
	done; done
	@$(handoff_port_env) VIEW=netlist $(call layout_stage,flow/handoff_views.tcl,$(HANDOFF_WORK)/ingress_port/netlist.log)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,ingress_port,$(mode),$(corner)) &&)) true

# TOP
	cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/ingress_buffer.gds
	cp $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP)/ingress_buffer.spef
	@$(handoff_top_env) VIEW=netlist $(call layout_stage,flow/handoff_views.tcl,$(HANDOFF_WORK)/ingress_buffer/netlist.log)
	@$(handoff_top_env) VIEW=abstract $(call layout_stage,flow/handoff_views.tcl,$(HANDOFF_WORK)/ingress_buffer/abstract.log)
	$(PYTHON) scripts/handoff_abstract.py $(HANDOFF_WORK)/ingress_buffer/ingress_buffer.raw.lef $(HANDOFF_TOP)/ingress_buffer.lef \
	  --layers M1 M2 M3 M4 M5 M6 M7 --pin-layers M4 M5 --strip 0.5 \
	  --opening monitor $$(cat $(HANDOFF_WORK)/ingress_buffer/keepout.txt) --opening-layers M1 M2 M3 M4 M5 M6 \
	  --straps $(HANDOFF_WORK)/ingress_buffer/ingress_buffer.straps --strap-layers M8 --bump-layer M9
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_top_env) VIEW=$(corner) MODE=$(mode) \
	  MODE_SDC=$(call handoff_sdc,ingress_buffer,$(mode)) \
	  $(call layout_stage,flow/handoff_views.tcl,$(HANDOFF_WORK)/ingress_buffer/timing.$(mode).$(corner).log) &&)) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,ingress_buffer,$(mode),$(corner)) &&)) true

# FLAT CONSTRAINTS
# What the partition's constraints add when both levels are linked as netlists.
# The files are plain SDC, so each goes out as it is, beside the top's
# constraints of every corner that it follows.
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cp constraints/ingress_buffer.$$mode.flat.sdc $(HANDOFF_TOP)/ingress_buffer.$$mode.$$corner.flat.sdc || exit 1; \
	done; done

# CHECKS
# Pins of each abstract against its DEF and its timing views, constraints
# that stand alone, and a load of each level's delivered views in a fresh
# session for each mode and corner. The report must hold every level, mode and
# corner; each section repeats the slack that the layout has under the
# project's constraints at that corner, and its worst setup and hold stand
# within 2 ps of the sign-off's figure of the same level, mode and corner, or
# flow/handoff_differences.txt gives the cause. The flat sessions list every
# endpoint between two clocks, and in func each one in a partition copy must be
# bounded by a max delay and have no hold check.
	$(PYTHON) scripts/handoff_check.py pins --lef $(HANDOFF_PORT)/ingress_port.lef --def $(PORT_BUILD)/final.def \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_PORT)/ingress_port_$(mode)_$(corner).lib)) \
	  | tee $(HANDOFF_WORK)/checks.txt
	$(PYTHON) scripts/handoff_check.py pins --lef $(HANDOFF_TOP)/ingress_buffer.lef --def $(TOP_BUILD)/final.def \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_TOP)/ingress_buffer_$(mode)_$(corner).lib)) \
	  | tee -a $(HANDOFF_WORK)/checks.txt
	$(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_PORT)/*.sdc $(HANDOFF_TOP)/*.sdc \
	  --forbid $(CURDIR) --forbid $(realpath $(BUILD)) --forbid $(kit_dir) | tee -a $(HANDOFF_WORK)/checks.txt
	@$(foreach item,$(handoff_levels_modes_corners),$(call handoff_load_test,$(word 1,$(subst /, ,$(item))),$(word 2,$(subst /, ,$(item))),$(word 3,$(subst /, ,$(item)))) &&) true
	@$(foreach item,$(HANDOFF_FLAT_SESSIONS),$(call handoff_flat_session,$(item)) &&) true
	cat $(foreach item,$(handoff_levels_modes_corners),$(HANDOFF_WORK)/$(word 1,$(subst /, ,$(item)))/load_test.$(word 2,$(subst /, ,$(item))).$(word 3,$(subst /, ,$(item))).rpt) \
	  $(foreach item,$(HANDOFF_FLAT_SESSIONS),$(call handoff_flat_report,$(item))) > $(HANDOFF)/load_test.rpt
	$(PYTHON) scripts/handoff_check.py report $(HANDOFF)/load_test.rpt $(handoff_sections) $(handoff_flat_sections) \
	  $(handoff_references) $(handoff_signoff) --table $(HANDOFF)/load_test_table.rst | tee -a $(HANDOFF_WORK)/checks.txt

# MANIFEST
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --checks $(HANDOFF_WORK)/checks.txt \
	  --rules $(kit_dir)/rcx_patterns.rules \
	  $(foreach level,ingress_port ingress_buffer,$(foreach mode,$(HANDOFF_MODES),--sdc $(level)/$(mode)=$(call handoff_sdc,$(level),$(mode)))) \
	  $(foreach mode,$(HANDOFF_MODES),--flat-sdc $(mode)=constraints/ingress_buffer.$(mode).flat.sdc)

# BAD INPUTS
# A top build without its routed database, a delivered SDC that sources a file,
# a partition abstract without a pin, a load test report without the top's
# capture mode at FF or without the flat sessions, a partition slack that the
# load test does not repeat, a sign-off figure 10 ps away from the load test's,
# a written cause that names a path other than the worst one and a flat load
# whose flat constraints lack the partitions' crossing bounds must each fail.
# They take the files of a finished make handoff.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff_bad_sdc = $(PYTHON) scripts/handoff_check.py sdc $(HANDOFF_BAD)/sourced.sdc
handoff_bad_pins = $(PYTHON) scripts/handoff_check.py pins --lef $(HANDOFF_BAD)/ingress_port.lef --def $(PORT_BUILD)/final.def
handoff_bad_report = $(PYTHON) scripts/handoff_check.py report $(HANDOFF_BAD)/load_test.rpt $(handoff_sections)
handoff_bad_slack = $(PYTHON) scripts/handoff_check.py report $(HANDOFF)/load_test.rpt --section ingress_port/func/slow \
  --reference ingress_port/func/slow=$(HANDOFF_BAD)/reference.func.rpt
handoff_bad_signoff = $(PYTHON) scripts/handoff_check.py report $(HANDOFF)/load_test.rpt --section ingress_port/func/fast \
  --signoff ingress_port=$(HANDOFF_BAD)/report.json --explained flow/handoff_differences.txt
handoff_bad_cause = $(PYTHON) scripts/handoff_check.py report $(HANDOFF)/load_test.rpt --section ingress_buffer/shift/slow \
  --signoff ingress_buffer=$(TOP_SIGNOFF)/report.json --explained $(HANDOFF_BAD)/differences.txt
handoff_bad_flat_report = $(PYTHON) scripts/handoff_check.py report $(HANDOFF_BAD)/load_test_flat.rpt $(handoff_flat_sections)
handoff_bad_bounds = $(PYTHON) scripts/handoff_check.py report $(HANDOFF_BAD)/unbounded.rpt \
  --bounded flat/func/slow=$(HANDOFF_PORT_CROSSINGS)

# $(1) check command, $(2) log, $(3) text of the expected failure
define handoff_expect_failure
@if $(1) > $(2) 2>&1; then cat $(2); echo "a hand-off check passed a bad input: $(1)"; exit 1; fi
@cat $(2)
@grep -q "$(3)" $(2) || { echo "a hand-off check failed, but not with '$(3)'"; exit 1; }
endef

handoff-fails:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/build/ingress_buffer
	@ln -s $(abspath $(PORT_BUILD)) $(HANDOFF_BAD)/build/ingress_port
	@for kind in def gds spef v; do ln -s $(abspath $(TOP_BUILD))/final.$$kind $(HANDOFF_BAD)/build/ingress_buffer/; done
	$(call expect_failure,handoff BUILD=$(HANDOFF_BAD)/build,$(HANDOFF_BAD)/database.log,ingress_buffer/final.odb is missing)
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_PORT)/ingress_port.func.slow.sdc; } > $(HANDOFF_BAD)/sourced.sdc
	$(call handoff_expect_failure,$(handoff_bad_sdc),$(HANDOFF_BAD)/sdc.log,line 1: sources a file)
	@awk '/^  PIN core_clk$$/ { skip = 1 } !skip { print } /^  END core_clk$$/ { skip = 0 }' \
	  $(HANDOFF_PORT)/ingress_port.lef > $(HANDOFF_BAD)/ingress_port.lef
	$(call handoff_expect_failure,$(handoff_bad_pins),$(HANDOFF_BAD)/pins.log,core_clk: in the DEF)
	@sed '/^== ingress_buffer capture fast$$/,$$d' $(HANDOFF)/load_test.rpt > $(HANDOFF_BAD)/load_test.rpt
	$(call handoff_expect_failure,$(handoff_bad_report),$(HANDOFF_BAD)/report.log,ingress_buffer capture fast: no section)
	@sed '/^== flat /,$$d' $(HANDOFF)/load_test.rpt > $(HANDOFF_BAD)/load_test_flat.rpt
	$(call handoff_expect_failure,$(handoff_bad_flat_report),$(HANDOFF_BAD)/flat_report.log,flat func slow: no section)
	@$(call handoff_flat_load_test,func,slow,tests/cases/handoff_flat/ingress_buffer.func.flat.sdc,$(HANDOFF_BAD)/unbounded)
	$(call handoff_expect_failure,$(handoff_bad_bounds),$(HANDOFF_BAD)/bounds.log,0 of $(HANDOFF_PORT_CROSSINGS) crossing endpoints in the partitions bounded by a max delay)
	@sed 's/^worst slack max .*/worst slack max 999.00/' $(HANDOFF_WORK)/ingress_port/reference.func.slow.rpt \
	  > $(HANDOFF_BAD)/reference.func.rpt
	$(call handoff_expect_failure,$(handoff_bad_slack),$(HANDOFF_BAD)/slack.log,differs from the layout)
	@$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  f = r["checks"]["slack"]["figures"]["hold_slack_func_FF_ns"]; f["value"] += 0.010; \
	  json.dump(r, open(sys.argv[2], "w"))' $(PORT_SIGNOFF)/report.json $(HANDOFF_BAD)/report.json
	$(call handoff_expect_failure,$(handoff_bad_signoff),$(HANDOFF_BAD)/signoff.log,ingress_port func fast: hold differs from the sign-off)
	@sed 's/^ingress_buffer shift slow setup [^ ]*/ingress_buffer shift slow setup scan_out[42]/' \
	  flow/handoff_differences.txt > $(HANDOFF_BAD)/differences.txt
	$(call handoff_expect_failure,$(handoff_bad_cause),$(HANDOFF_BAD)/cause.log,the written cause names scan_out\[42\])
