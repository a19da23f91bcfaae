set stage_input 2_global_place
source flow/open_stage.tcl
estimate_parasitics -placement
set members [group_members]

# PORT BUFFERS
# Every port that switches gets its own buffer. The test inputs are under case
# analysis, so repair_design buffers their nets only with -case_ports.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design -case_ports
release_added_cells $members

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here. Hold is repaired once
# the clock tree is built.
repair_timing -setup
release_added_cells $members

save_stage 3_repair
