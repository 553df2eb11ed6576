# X-PROPAGATION RUN
# Four-state simulation of emt_top from an unknown start. The run must end with its pass line;
# an unknown output, a compile error, a missing file or the time limit fails it.
POPPY ?= poppy
XPROP_TIME_LIMIT_S ?= 120
XPROP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_RTL ?= rtl/emt_pkg.sv $(filter-out rtl/emt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_BENCH := tb/fakeram_256x128.sv tests/xprop/emt_xprop_tb.sv
XPROP_DIR := build/xprop$(SLOTS_SUFFIX)

# $(call xprop_run,RTL,LOG)
# Registers start unknown: no -initreg or --x-initial, and the clock gate cell runs without timing.
define xprop_run
timeout $(XPROP_TIME_LIMIT_S) $(POPPY) sim --timescale 1ns/1ps -nospecify $(addprefix -D,$($(TOP)_DEFINES)) \
  -v $(XPROP_CELLS) $(1) $(XPROP_BENCH) --top emt_xprop_tb > $(2) 2>&1
endef

.PHONY: xprop
xprop:
	mkdir -p $(XPROP_DIR)
	$(call xprop_run,$(XPROP_RTL),$(XPROP_DIR)/xprop.log) || { tail -30 $(XPROP_DIR)/xprop.log; exit 1; }
	grep 'XPROP' $(XPROP_DIR)/xprop.log
	grep -qx 'XPROP PASS' $(XPROP_DIR)/xprop.log

# RUNS ON DELIBERATE FAULTS
# Each fault is a patch on a copy of the RTL, and the run on that copy must report an unknown output.
XPROP_FAULTS := core_ready_reset seed_gate_reset

.PHONY: xprop-selftest $(addprefix xprop-fault-,$(XPROP_FAULTS))
xprop-selftest: $(addprefix xprop-fault-,$(XPROP_FAULTS))

$(addprefix xprop-fault-,$(XPROP_FAULTS)): xprop-fault-%: tests/cases/xprop_%.patch
	rm -rf $(XPROP_DIR)/$*
	mkdir -p $(XPROP_DIR)/$*
	cp -r rtl $(XPROP_DIR)/$*/rtl
	patch -d $(XPROP_DIR)/$* -p1 --no-backup-if-mismatch < $<
	! $(call xprop_run,$(patsubst rtl/%,$(XPROP_DIR)/$*/rtl/%,$(XPROP_RTL)),$(XPROP_DIR)/$*/xprop.log)
	grep 'XPROP' $(XPROP_DIR)/$*/xprop.log
	grep -q 'XPROP X ' $(XPROP_DIR)/$*/xprop.log
