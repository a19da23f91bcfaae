# The partitions are hardened on their own, so the top is built with each one
# as a black box that keeps the ports of its RTL.
read_rtl -blackbox ingress_port
source tools/synth.tcl
