set stage_input 1_floorplan
source flow/open_stage.tcl
set members [group_members]

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
# Where timing-driven placement moves flops far from their first places, as
# on the top's wide die, the chains are stitched after it instead, so that the
# walk follows the final places and does not pull flops back to a rough order.
if {!$stitch_after_timing} {
  source flow/scan_stitch.tcl
}

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density
release_added_cells $members
if {$stitch_after_timing} {
  source flow/scan_stitch.tcl
}

save_stage 2_global_place
