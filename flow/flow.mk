# PARTITION FLOW
# Each stage starts from the files of the stage before it and runs again only when
# the hash of its inputs (scripts, settings, constraints, the previous stage's
# database) differs from the key that its last good run left.
PORT_BUILD := $(BUILD)/ingress_port
PORT_TOP := ingress_port
PORT_SDC := constraints/ingress_port.func.sdc
PORT_RTL ?= rtl/ingress_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv \
  rtl/regfile_32x46.sv $(wildcard rtl/port_*.sv) rtl/ingress_port.sv
PORT_KIT := flow/asap7.tcl flow/ingress_port.tcl
PORT_STAGE_COMMON := $(PORT_KIT) $(PORT_SDC) flow/open_stage.tcl
KLAYOUT ?= klayout

port-%: export FLOW_SETTINGS := flow/ingress_port.tcl
port-%: export FLOW_BUILD := $(PORT_BUILD)

# The key hashes the inputs' contents in order, not their paths, so that a
# build folder other than build/ reuses what its own stages made.
stage_key = sha256sum $(1) | cut -d' ' -f1 | sha256sum | cut -c1-64

# $(1) stage name, $(2) input files, $(3) output file, $(4) command
define keyed_stage
@mkdir -p $(PORT_BUILD)
@key=$$($(call stage_key,$(2))); \
if [ -e $(3) ] && [ "$$key" = "$$(cat $(PORT_BUILD)/$(1).key 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1): running"; \
  rm -f $(PORT_BUILD)/$(1).key; \
  $(4); \
  echo "$$key" > $(PORT_BUILD)/$(1).key; \
fi
endef

.PHONY: port-synth port-floorplan port-gpl port-repair port-place port-image \
  port-check port-equiv port-early floorplan-check-fails port-cts port-route port-gds \
  port-views port-signoff

# SYNTHESIS
port_synth_inputs = $(PORT_RTL) $(PORT_SDC) tools/synth.tcl flow/asap7.tcl
port_synth_command = mkdir -p $(PORT_BUILD)/synth \
  && $(call synthesize,$(PORT_TOP),$(PORT_SDC),$(PORT_BUILD)/synth,$(PORT_RTL))
port-synth:
	$(call keyed_stage,synth,$(port_synth_inputs),$(PORT_BUILD)/synth/synth.v,$(port_synth_command))

# FLOORPLAN, SCAN FLOPS, TAPS AND POWER GRID
port_floorplan_inputs = $(PORT_BUILD)/synth/synth.v $(PORT_KIT) $(PORT_SDC) \
  flow/ingress_port_floorplan.tcl flow/ingress_port_grid.tcl flow/scan_swap.tcl
port-floorplan: port-synth
	$(call keyed_stage,1_floorplan,$(port_floorplan_inputs),$(PORT_BUILD)/1_floorplan.odb,$(call layout_stage,flow/ingress_port_floorplan.tcl,$(PORT_BUILD)/1_floorplan.log))

# GLOBAL PLACEMENT, SCAN STITCHING AND ITS CHECKS
port_gpl_inputs = $(PORT_BUILD)/1_floorplan.odb $(PORT_STAGE_COMMON) \
  flow/global_place.tcl flow/scan_stitch.tcl flow/placement_checks.tcl scripts/check_placement_reports.py
port_gpl_command = $(call layout_stage,flow/global_place.tcl,$(PORT_BUILD)/2_global_place.log) \
  && $(call layout_stage,flow/placement_checks.tcl,$(PORT_BUILD)/2_checks.log) \
  && $(PYTHON) scripts/check_placement_reports.py $(PORT_BUILD)/checks
port-gpl: port-floorplan
	$(call keyed_stage,2_global_place,$(port_gpl_inputs),$(PORT_BUILD)/2_global_place.odb,$(port_gpl_command))

# REPAIR AND DETAILED PLACEMENT
port_repair_inputs = $(PORT_BUILD)/2_global_place.odb $(PORT_STAGE_COMMON) flow/repair.tcl
port-repair: port-gpl
	$(call keyed_stage,3_repair,$(port_repair_inputs),$(PORT_BUILD)/3_repair.odb,$(call layout_stage,flow/repair.tcl,$(PORT_BUILD)/3_repair.log))

port_place_inputs = $(PORT_BUILD)/3_repair.odb $(PORT_STAGE_COMMON) flow/detail_place.tcl
port-place: port-repair
	$(call keyed_stage,4_detail_place,$(port_place_inputs),$(PORT_BUILD)/4_detail_place.odb,$(call layout_stage,flow/detail_place.tcl,$(PORT_BUILD)/4_detail_place.log))

# CLOCK TREE, TIMING REPAIR AND HOLD
PORT_ROUTED_COMMON := $(PORT_KIT) $(PORT_SDC) constraints/ingress_port.shift.sdc flow/open_corners.tcl tools/layout_hooks.tcl
port_cts_inputs = $(PORT_BUILD)/4_detail_place.odb $(PORT_ROUTED_COMMON) flow/clock_tree.tcl
port-cts: port-place
	$(call keyed_stage,5_cts,$(port_cts_inputs),$(PORT_BUILD)/5_cts.odb,$(call layout_stage,flow/clock_tree.tcl,$(PORT_BUILD)/5_cts.log))

# ROUTING AND FILL
port_route_inputs = $(PORT_BUILD)/5_cts.odb $(PORT_ROUTED_COMMON) flow/route.tcl
port-route: port-cts
	$(call keyed_stage,6_route,$(port_route_inputs),$(PORT_BUILD)/final.odb,$(call layout_stage,flow/route.tcl,$(PORT_BUILD)/6_route.log))

# GDS
# The routed DEF is merged with the kit's cell layouts where they lie. The FIFO
# macro has no layout in the kit and stays an empty cell.
kit_lefs = $(shell echo 'source flow/asap7.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
kit_dir = $(shell echo 'source flow/asap7.tcl; puts $$platform_dir' | tclsh)
kit_gds = $(foreach vt,L R SL,$(kit_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
port_gds_inputs = $(PORT_BUILD)/final.def $(PORT_KIT) flow/merge_gds.py
port_gds_command = $(KLAYOUT) -zz -rd def_file=$(PORT_BUILD)/final.def -rd gds_file=$(PORT_BUILD)/final.gds \
  -rd technology_file=$(kit_dir)/KLayout/asap7.lyt -rd lef_files="$(kit_lefs)" -rd cell_gds_files="$(kit_gds)" \
  -rd empty_cells='fake.*' -r flow/merge_gds.py > $(PORT_BUILD)/7_gds.log 2>&1 \
  || { tail -n 30 $(PORT_BUILD)/7_gds.log; exit 1; }
port-gds: port-route
	$(call keyed_stage,7_gds,$(port_gds_inputs),$(PORT_BUILD)/final.gds,$(port_gds_command))

# ABSTRACT AND TIMING VIEWS
# Each timing view is written in a session of its own, with one mode and one
# corner loaded: func, shift and capture at SS, TT and FF.
PORT_VIEWS := $(PORT_BUILD)/views
PORT_VIEW_MODES := func shift capture
PORT_VIEW_CORNERS := slow typical fast
port_views_inputs = $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef $(PORT_KIT) \
  $(foreach mode,$(PORT_VIEW_MODES),constraints/ingress_port.$(mode).sdc) flow/views.tcl scripts/abstract_pins.py
port_views_command = mkdir -p $(PORT_VIEWS) \
  && VIEW=abstract $(call layout_stage,flow/views.tcl,$(PORT_VIEWS)/abstract.log) \
  $(foreach mode,$(PORT_VIEW_MODES),$(foreach corner,$(PORT_VIEW_CORNERS),\
  && VIEW=$(corner) VIEW_MODE=$(mode) $(call layout_stage,flow/views.tcl,$(PORT_VIEWS)/$(mode).$(corner).log)))
port-views: port-route
	$(call keyed_stage,8_views,$(port_views_inputs),$(PORT_VIEWS)/ingress_port_capture_fast.lib,$(port_views_command))

# SIGN-OFF
port-signoff: port-gds port-views
	signoff run signoff/ingress_port.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/ingress_port $(SIGNOFF_ARGS)

# PICTURE
port-image: port-place
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(PORT_BUILD)/image.log 2>&1

# FLOORPLAN AND SCAN RULES
# CI places globally only, so the checks below take that stage unless told otherwise.
PORT_STAGE ?= 2_global_place
port-check: port-gpl
	$(PYTHON) scripts/check_floorplan.py --def $(PORT_BUILD)/$(PORT_STAGE).def \
	  --settings flow/ingress_port.tcl --rules flow/ingress_port.rules.json

# The checker must reject a layout that breaks the rules.
floorplan-check-fails:
	@mkdir -p $(PORT_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/ingress_port.def \
	  --settings flow/ingress_port.tcl --rules flow/ingress_port.rules.json \
	  > $(PORT_BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a layout that breaks the rules"; exit 1; fi
	@cat $(PORT_BUILD)/floorplan_bad.log
	@for rule in $$(cat tests/cases/floorplan_bad/expected_failures.txt); do \
	  grep -q "FAIL $$rule" $(PORT_BUILD)/floorplan_bad.log || { echo "missed: $$rule"; exit 1; }; done

# EQUIVALENCE
# The last netlist of the flow against the RTL, in functional mode: scan_en is
# held low and the scan outputs, which the RTL ties low, are left out.
port-equiv: port-gpl
	@rm -rf $(PORT_BUILD)/equivalence && mkdir -p $(PORT_BUILD)/equivalence/in
	@$(call equivalence_reference,$(PORT_TOP),$(PORT_BUILD)/equivalence/in/reference.v,scan_out,$(PORT_RTL))
	@STAGE=$(PORT_STAGE) $(call layout_stage,flow/write_netlist.tcl,$(PORT_BUILD)/equivalence/netlist.log)
	@$(PYTHON) scripts/strip_ports.py --port scan_out $(PORT_BUILD)/equivalence/$(PORT_STAGE).v \
	  > $(PORT_BUILD)/equivalence/in/netlist.v
	@cp -r $(PORT_BUILD)/synth/stages $(PORT_BUILD)/equivalence/in/stages
	@$(call equivalence_check,$(PORT_BUILD)/equivalence,$(PORT_TOP),core_clk mac_rx_clk,scan_en: 0)
	@tail -n 1 $(PORT_BUILD)/equivalence/check.log

# EARLY SIGN-OFF
port-early: port-gpl
	signoff run signoff/ingress_port.toml --early $(PORT_BUILD)/$(PORT_STAGE).def
