# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy
THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# Kit libraries as the flow's kit settings list them, for the commands below that
# take them on the command line.
kit_libs = $(shell echo 'source flow/asap7.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

# SYNTHESIS
# $(1) top, $(2) SDC, $(3) output folder, $(4) RTL files
synthesize = $(GATESYN) tools/synth.tcl flow/asap7.tcl $(1) $(2) $(3) $(THREADS) $(4) \
  > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }

# LAYOUT
# $(1) stage script, $(2) log file
layout_stage = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) \
  > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# EQUIVALENCE
# The reference is the RTL without the ports that only the layout drives.
# $(1) top, $(2) reference file, $(3) ports to remove, $(4) RTL files
equivalence_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(kit_libs),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(2).findings -o $(2) $(4) \
  > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }

# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down (in/).
# $(1) folder, $(2) top, $(3) clocks, $(4) constant inputs as name: value
equivalence_check = mkdir -p $(1)/in && cd "$$(realpath $(1))" \
  && sed -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(kit_libs))|' \
     -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(3))|' -e 's|@CONSTANTS@|$(4)|' \
     -e 's|@THREADS@|$(THREADS)|' $(CURDIR)/tools/eqcheck_job.yaml > job.yaml \
  && $(EQCHECK) --config job.yaml > check.log 2>&1 || { tail -n 30 check.log; exit 1; }
