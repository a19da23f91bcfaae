# FIFO MACROS
# The partition's FIFO macro has a typical view only, so its delays take twice
# the usual derate. The top's constraints, which these follow when both levels
# are linked as netlists, derate only the SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# PARTITION CROSSINGS
# In capture every clock mux passes scan_clk, so both sides of each partition run
# on the one clock. The paths between them are timed from one edge to the next,
# as in the partition's own capture constraints, and take no bound.
