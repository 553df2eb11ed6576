# SRAM ACCESS COUNTS
# The workload run of the testbench with a counter bound into every way. We build it with
# Verilator and run it with seed 1, as the sign-off activity run does, so that both see the
# same traffic. Neither run passes +verilator+rand+reset, so registers without a reset start
# at zero.
VERILATOR ?= verilator
POWER_SIMULATION_TIME_LIMIT_S ?= 900
POWER_THREADS ?= $(FLOW_THREADS)
POWER_COUNTER := tests/power/emt_way_access_count.sv

# $(call access_simulation,SOURCES,DIRECTORY,LOG,CELLS): RTL and bench named by SOURCES/design.json
define access_simulation
rm -rf $(2)
mkdir -p $(2)
timeout $(POWER_SIMULATION_TIME_LIMIT_S) $(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --binary --build-jobs $(POWER_THREADS) --Mdir $(2)/obj --prefix Vbench --top-module emt_tb -o bench \
  $(addprefix -D,$($(TOP)_DEFINES)) \
  -I$(1)/rtl -I$(1)/tb $(4) $(call power_sources,$(1)) $(POWER_COUNTER) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; exit 1; }
timeout $(POWER_SIMULATION_TIME_LIMIT_S) $(2)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.833 \
  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
