set stage_input 1_floorplan
source flow/open_stage.tcl

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

save_stage 2_global_place
