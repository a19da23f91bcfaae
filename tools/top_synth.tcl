# The partitions are hardened on their own, so the top is built with each one
# as a black box that keeps the ports of its RTL.
read_rtl -blackbox ingress_port

# Each write lane segment and the east read merge stay modules of their own, so
# that their OR chains are not rebalanced into trees across the spine.
set_keep_hierarchy {top_lane_segment top_read_merge}
source tools/synth.tcl
