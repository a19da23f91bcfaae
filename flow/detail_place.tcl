set stage_input 3_repair
source flow/open_stage.tcl

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_detail_place
