# TOP SYNTHESIS
# $(call synthesize_top,LEVEL): the partitions stay black boxes, timed by their slow views
define synthesize_top
FLOW_RTL="$($(1)_RTL)" FLOW_DEFINES="$($(1)_DEFINES)" FLOW_SDC=$($(1)_SDC) FLOW_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" \
  $(GATESYN) tools/synth_top.tcl $(call folder_level,$(1)) build/$(1) > build/$(1)/1_synth.log 2>&1 \
  || { tail -20 build/$(1)/1_synth.log; exit 1; }
endef

