# TOP SYNTHESIS
# Same script and settings as the partition, with the partitions as black boxes
# and the top's own kit settings (packet buffer macros).
# $(1) settings, $(2) SDC, $(3) output folder, $(4) RTL files
synthesize_top = $(GATESYN) tools/top_synth.tcl $(1) ingress_buffer $(2) $(3) $(THREADS) $(4) \
  > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }
