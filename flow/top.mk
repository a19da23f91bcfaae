# TOP FLOW
# The top runs the partition's placement stages with its own settings and
# floorplan. Each stage runs again only when the hash of its inputs differs from
# the key that its last good run left.
include tools/top.mk

TOP_BUILD := $(BUILD)/ingress_buffer
TOP_SDC := constraints/ingress_buffer.func.sdc
TOP_RTL ?= rtl/ingress_pkg.sv $(filter-out rtl/ingress_pkg.sv,$(wildcard rtl/*.sv))
TOP_SETTINGS := flow/ingress_buffer/settings.tcl
TOP_KIT := flow/asap7.tcl $(TOP_SETTINGS)
TOP_STAGE_COMMON := $(TOP_KIT) $(TOP_SDC) flow/open_stage.tcl

# PARTITION VIEWS
# The partition's flow writes its abstract and timing views. Until it has,
# views of its latest placement stand in: an abstract with every partition
# layer blocked and a slow timing model from placed wires and ideal clocks.
PORT_VIEW_LEF ?= $(PORT_BUILD)/views/ingress_port.lef
PORT_VIEW_LIB ?= $(PORT_BUILD)/views/ingress_port_slow.lib
TOP_PORT_VIEWS := $(TOP_BUILD)/port_views
ifeq ($(wildcard $(PORT_VIEW_LEF)),)
top_port_lef = $(TOP_PORT_VIEWS)/ingress_port.lef
top_port_lib = $(TOP_PORT_VIEWS)/ingress_port_slow.lib
else
top_port_lef = $(PORT_VIEW_LEF)
top_port_lib = $(wildcard $(PORT_VIEW_LIB))
endif

# The top's stages run on TOP_THREADS threads; results repeat exactly only at
# the same count.
TOP_THREADS ?= 8
top-%: THREADS = $(TOP_THREADS)
top-%: export FLOW_SETTINGS := $(TOP_SETTINGS)
top-%: export FLOW_BUILD := $(TOP_BUILD)
top-%: export PORT_LEF = $(top_port_lef)
top-%: export PORT_LIB = $(top_port_lib)

# Synthesis keeps the partitions as black boxes, so it never waits for their views.
top-synth: export PORT_LEF =
top-synth: export PORT_LIB =

# $(1) stage name, $(2) input files, $(3) command
define top_keyed_stage
@mkdir -p $(TOP_BUILD)
@key=$$($(call stage_key,$(2))); \
if [ "$$key" = "$$(cat $(TOP_BUILD)/$(1).key 2>/dev/null)" ]; then \
  echo "top $(1): inputs unchanged"; \
else \
  echo "top $(1): running"; \
  rm -f $(TOP_BUILD)/$(1).key; \
  $(3); \
  echo "$$key" > $(TOP_BUILD)/$(1).key; \
fi
endef

.PHONY: top-synth top-port-view top-floorplan top-gpl top-repair top-place top-cts top-route top-gds \
  top-finish top-pads top-bumps top-signoff top-early top-image top-check

# SYNTHESIS
top_synth_inputs = $(TOP_RTL) $(TOP_SDC) $(TOP_KIT) tools/synth.tcl tools/top_synth.tcl
top_synth_command = mkdir -p $(TOP_BUILD)/synth \
  && $(call synthesize_top,$(TOP_SETTINGS),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_RTL))
top-synth:
	$(call top_keyed_stage,synth,$(top_synth_inputs),$(top_synth_command))

# PARTITION VIEWS
top_port_views_command = mkdir -p $(TOP_PORT_VIEWS) \
  && PORT_DB=$(PORT_BUILD)/4_detail_place.odb PORT_ABSTRACT=$(top_port_lef) PORT_MODEL=$(top_port_lib) \
     $(call layout_stage,flow/ingress_buffer/port_views.tcl,$(TOP_PORT_VIEWS)/port_views.log)
ifeq ($(wildcard $(PORT_VIEW_LEF)),)
top-port-view: port-place
	$(call top_keyed_stage,port_views,$(PORT_BUILD)/4_detail_place.odb $(PORT_KIT) $(PORT_SDC) flow/ingress_buffer/port_views.tcl,$(top_port_views_command))
else
top-port-view:
	@echo "top partition views: $(PORT_VIEW_LEF) $(top_port_lib)"
endif

# FLOORPLAN, SCAN FLOPS, MACROS, TAPS, POWER GRID AND PINS
top_floorplan_inputs = $(TOP_BUILD)/synth/synth.v $(TOP_KIT) $(TOP_SDC) $(top_port_lef) $(top_port_lib) \
  flow/ingress_buffer/floorplan.tcl flow/ingress_buffer/power_grid.tcl flow/scan_swap.tcl
top-floorplan: top-synth top-port-view
	$(call top_keyed_stage,1_floorplan,$(top_floorplan_inputs),$(call layout_stage,flow/ingress_buffer/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log))

# GLOBAL PLACEMENT AND SCAN STITCHING
# The floorplan database holds no timing, so the partition's timing view keys
# the timed stages below as well.
top_gpl_inputs = $(TOP_BUILD)/1_floorplan.odb $(TOP_STAGE_COMMON) $(top_port_lib) flow/global_place.tcl flow/scan_stitch.tcl
top-gpl: top-floorplan
	$(call top_keyed_stage,2_global_place,$(top_gpl_inputs),$(call layout_stage,flow/global_place.tcl,$(TOP_BUILD)/2_global_place.log))

# REPAIR AND DETAILED PLACEMENT
top_repair_inputs = $(TOP_BUILD)/2_global_place.odb $(TOP_STAGE_COMMON) $(top_port_lib) flow/repair.tcl
top-repair: top-gpl
	$(call top_keyed_stage,3_repair,$(top_repair_inputs),$(call layout_stage,flow/repair.tcl,$(TOP_BUILD)/3_repair.log))

top_place_inputs = $(TOP_BUILD)/3_repair.odb $(TOP_STAGE_COMMON) $(top_port_lib) flow/detail_place.tcl
top-place: top-repair
	$(call top_keyed_stage,4_detail_place,$(top_place_inputs),$(call layout_stage,flow/detail_place.tcl,$(TOP_BUILD)/4_detail_place.log))

# CLOCK TREE, TIMING REPAIR AND HOLD
# The stages from the clock tree on add their own settings and time both modes
# at both corners, with the partition's view of each corner.
TOP_ROUTE_SETTINGS := flow/ingress_buffer/route_settings.tcl
TOP_ROUTED_COMMON = $(TOP_KIT) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) constraints/ingress_buffer.shift.sdc \
  flow/open_corners.tcl flow/ingress_buffer/clock_report.tcl tools/layout_hooks.tcl $(top_port_lib) $(top_port_lib:_slow.lib=_fast.lib)
top-cts top-route top-finish: private export FLOW_SETTINGS := $(TOP_ROUTE_SETTINGS)

top_cts_inputs = $(TOP_BUILD)/4_detail_place.odb $(TOP_ROUTED_COMMON) flow/ingress_buffer/clock_tree.tcl
top-cts: top-place
	$(call top_keyed_stage,5_cts,$(top_cts_inputs),$(call layout_stage,flow/ingress_buffer/clock_tree.tcl,$(TOP_BUILD)/5_cts.log))

# ROUTING
# The finishing stage's IR estimate feeds the grid at the bumps, at the SS
# supply.
top_route_inputs = $(TOP_BUILD)/5_cts.odb $(TOP_ROUTED_COMMON) flow/ingress_buffer/route.tcl scripts/bump_sources.py
top_route_command = mkdir -p $(TOP_BUILD)/bumps \
  && $(PYTHON) scripts/bump_sources.py $(TOP_BUILD)/1_floorplan.def --vsrc-dir $(TOP_BUILD)/bumps --supply 0.63 > /dev/null \
  && $(call layout_stage,flow/ingress_buffer/route.tcl,$(TOP_BUILD)/6_route.log)
top-route: top-cts
	$(call top_keyed_stage,6_route,$(top_route_inputs),$(top_route_command))

# ECO ROUTING, FILL, EXTRACTION AND IR ESTIMATE
# The stage's database, DEF, netlist and SPEF are kept as 7_finish.*, the
# input of the stage after it. A run of this stage always runs the pads stage
# again, which writes final.*, even when it leaves the same database.
top_finish_inputs = $(TOP_BUILD)/6_route.odb $(TOP_ROUTED_COMMON) flow/ingress_buffer/finish.tcl
top_finish_command = $(call layout_stage,flow/ingress_buffer/finish.tcl,$(TOP_BUILD)/7_finish.log) \
  && for kind in odb def v spef; do mv $(TOP_BUILD)/final.$$kind $(TOP_BUILD)/7_finish.$$kind; done \
  && rm -f $(TOP_BUILD)/8_pads.key
top-finish: top-route
	$(call top_keyed_stage,7_finish,$(top_finish_inputs),$(top_finish_command))

# MAC RESET PADS
# An ECO on the finished database: further delay cells at the partitions' MAC
# reset pins, where their shift view asks for them. It writes final.*.
top_pads_inputs = $(TOP_BUILD)/7_finish.odb $(TOP_KIT) $(TOP_ROUTE_SETTINGS) constraints/ingress_buffer.shift.sdc \
  $(PORT_VIEWS)/ingress_port_shift_fast.lib tools/layout_hooks.tcl flow/ingress_buffer/reset_pads.tcl
top-pads: private export FLOW_SETTINGS := $(TOP_ROUTE_SETTINGS)
top-pads: top-finish
	$(call top_keyed_stage,8_pads,$(top_pads_inputs),$(call layout_stage,flow/ingress_buffer/reset_pads.tcl,$(TOP_BUILD)/8_pads.log))

# GDS
# The routed DEF is merged with the kit's cell layouts and the partition's GDS.
# The memory macros have no layout in the kit and stay empty cells.
PORT_GDS ?= $(PORT_BUILD)/final.gds
top_lefs = $(shell echo 'source $(TOP_SETTINGS); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | PORT_LEF=$(top_port_lef) tclsh)
top_gds_inputs = $(TOP_BUILD)/final.def $(PORT_GDS) $(top_port_lef) $(TOP_KIT) flow/merge_gds.py
top_gds_command = $(KLAYOUT) -zz -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$(TOP_BUILD)/final.gds \
  -rd technology_file=$(kit_dir)/KLayout/asap7.lyt -rd lef_files="$(top_lefs)" -rd cell_gds_files="$(kit_gds) $(PORT_GDS)" \
  -rd empty_cells='fake.*' -r flow/merge_gds.py > $(TOP_BUILD)/7_gds.log 2>&1 \
  || { tail -n 30 $(TOP_BUILD)/7_gds.log; exit 1; }
top-gds: top-pads
	$(call top_keyed_stage,7_gds,$(top_gds_inputs),$(top_gds_command))

# SUPPLY FEED POINTS
# The sign-off's supply sources are the bumps over the top's M9 straps. The
# file is generated and committed, and made again when the grid changes.
top-bumps: top-floorplan
	$(PYTHON) scripts/bump_sources.py $(TOP_BUILD)/1_floorplan.def > signoff/ingress_buffer.bumps.toml

# SIGN-OFF
# The configuration names its build files under the variable build, so that a
# build folder other than build/ serves too.
top-signoff: top-gds
	signoff run signoff/ingress_buffer.toml -D build=$(BUILD) -j 6 --out $(BUILD)/signoff/ingress_buffer $(SIGNOFF_ARGS)

# PICTURE
top-image: top-place
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/ingress_buffer/image.tcl > $(TOP_BUILD)/image.log 2>&1

# EARLY SIGN-OFF
# CI does not place the top, so its constraints are checked on the netlist.
top-early: top-synth
	signoff run signoff/ingress_buffer.toml --early $(TOP_BUILD)/synth/synth.v

# FLOORPLAN RULES
top-check: top-place
	$(PYTHON) scripts/check_floorplan.py --def $(TOP_BUILD)/4_detail_place.def \
	  --settings $(TOP_SETTINGS) --rules flow/ingress_buffer.rules.json

# README PICTURE
# doc/ingress_buffer.png is generated here, from the top's routed layout.
top-readme-image: top-pads
	IMAGE_WIDTH=720 IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$(CURDIR)/doc/ingress_buffer.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/ingress_buffer/image.tcl > $(TOP_BUILD)/readme_image.log 2>&1
