# PROJECT CHECKS: SIMULATOR AND LAYOUT TOOL
POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 4
SCAN_TIME_LIMIT_S ?= 300

# $(call scan_simulation,FILES,LOG): the scan testbench in four states from an unknown start
define scan_simulation
timeout $(SCAN_TIME_LIMIT_S) $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) $(addprefix -D,$($(TOP)_DEFINES)) $(1) tests/scan/emt_scan_tb.sv --top emt_scan_tb > $(2) 2>&1
endef

# $(call check_layout,LEVEL,DATABASE,SCRIPT,LOG): a check script on a database
define check_layout
CHECK_LEVEL=$(1) CHECK_DATABASE=$(2) CHECK_THREADS=$(CHECK_THREADS) $(LAYPNR) -exit $(3) > $(4) 2>&1
endef

# $(call case_layout,LEVEL,DATABASE,SCRIPT,COPY): a faulty copy of a database
define case_layout
CASE_LEVEL=$(1) CASE_DATABASE=$(2) CASE_OUTPUT=$(4) $(LAYPNR) -exit $(3) > $(basename $(4)).case.log 2>&1 \
  || { tail -20 $(basename $(4)).case.log; exit 1; }
endef
