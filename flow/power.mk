# ---------------------------------------------------------------------------
# POWER REPORT PER LEVEL
# ---------------------------------------------------------------------------
# Power by group from the sign-off output of each level, and each SRAM's accesses in the
# workload run. A release's own folders are given as, for example,
#   make power-report POWER_SIGNOFF_DIR=/path/build/signoff POWER_REPAIR=emt_repair_eco POWER_TOP=emt_top_eco
# and POWER_SOURCE_DIR names the checkout whose RTL and bench made that run.

include tools/power.mk

POWER_SIGNOFF_DIR ?= build/signoff
POWER_WAY ?= $(WAY)
POWER_REPAIR ?= emt_repair
POWER_TOP ?= $(TOP)
POWER_SOURCE_DIR ?= .
POWER_DIR := build/power$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)
POWER_TOLERANCE ?= 0.001
POWER_SRAM_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
# The SRAMs' added power of the IR floor, as the checkout's way configuration gives it
POWER_MACRO_MW ?= $(shell python3 -c "import tomllib; \
  print(tomllib.load(open('$(POWER_SOURCE_DIR)/signoff/$(POWER_WAY).toml', 'rb')).get('power', {}).get('macro_mw', {}).get('fakeram_256x128', 0))")
# Workload power targets, for example --way-target-mw 21.5 --block-target-mw 92.0
POWER_TARGETS ?=

# RTL and bench files of a checkout, as the design description of the build's top lists them
power_sources = $(shell python3 -c "import json; d = json.load(open('$(1)/$(call design_json,$(TOP))')); \
  print(' '.join('$(1)/' + f for f in d['files'] + d['bench']['files']))")

# $(call power_report,ACCESS LOG,ACTIVITY,OUTPUT,MORE ARGUMENTS)
define power_report
python3 scripts/power_report.py --signoff $(POWER_SIGNOFF_DIR) --way $(POWER_WAY) \
  --repair $(POWER_REPAIR) --top $(POWER_TOP) --access $(1) --activity $(2) \
  --liberty $(POWER_SRAM_LIBERTY) --tolerance $(POWER_TOLERANCE) --macro-mw $(POWER_MACRO_MW) \
  $(POWER_TARGETS) $(4) --output $(3)
endef

.PHONY: power-report power-access power-report-selftest
power-access: $(POWER_DIR)/access.log

# The clock gate wrapper's cell, modelled from its Liberty function
POWER_GATE_LIBERTY := $(lastword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib*)))

$(POWER_DIR)/cells.v: scripts/cell_models.py $(POWER_SOURCE_DIR)/rtl/emt_clock_gate.sv
	mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@ --liberty $(POWER_GATE_LIBERTY) $(POWER_SOURCE_DIR)/rtl/emt_clock_gate.sv

# The checkout's name is kept, so that counts from another checkout are made again.
$(POWER_DIR)/sources.list: FORCE
	mkdir -p $(@D)
	echo '$(abspath $(POWER_SOURCE_DIR))' | cmp -s - $@ || echo '$(abspath $(POWER_SOURCE_DIR))' > $@

$(POWER_DIR)/access.log: $(POWER_COUNTER) $(POWER_DIR)/cells.v $(POWER_DIR)/sources.list \
                         $(call power_sources,$(POWER_SOURCE_DIR))
	$(call access_simulation,$(POWER_SOURCE_DIR),$(POWER_DIR)/simulation,$@.run,$(POWER_DIR)/cells.v)
	grep -q '^BENCH PASS' $@.run || { grep -m5 -E 'BENCH|Error' $@.run; exit 1; }
	grep '^ACCESS ' $@.run > $@

power-report: $(POWER_DIR)/access.log
	$(call power_report,$<,$(POWER_SIGNOFF_DIR)/$(POWER_WAY)/activity/activity.tcl,$(POWER_DIR))

# BAD INPUTS
# Each case edits a copy of one input, and the report must fail with the line given.
POWER_FAULTS := scrubs_dropped activity_unparsed clock_ungated
power_fault_line_scrubs_dropped := ^FAIL u_way0 u_sram_m1 access sum
power_fault_line_activity_unparsed := ^FAIL .*activity.tcl line [0-9]+ cannot be parsed
power_fault_line_clock_ungated := ^FAIL SRAMs u_sram_m1 are clocked in every cycle

power-report-selftest: $(addprefix power-fault-,$(POWER_FAULTS)) power-fault-floor

.PHONY: $(addprefix power-fault-,$(POWER_FAULTS))
$(addprefix power-fault-,$(POWER_FAULTS)): power-fault-%: tests/cases/power_%.sed $(POWER_DIR)/access.log
	mkdir -p $(POWER_DIR)/cases/$*
	sed -f $< $(POWER_DIR)/access.log > $(POWER_DIR)/cases/$*/access.log
	sed -f $< $(POWER_SIGNOFF_DIR)/$(POWER_WAY)/activity/activity.tcl > $(POWER_DIR)/cases/$*/activity.tcl
	! $(call power_report,$(POWER_DIR)/cases/$*/access.log,$(POWER_DIR)/cases/$*/activity.tcl,$(POWER_DIR)/cases/$*) \
	  > $(POWER_DIR)/cases/$*/report.log 2>&1
	grep -E '$(power_fault_line_$*)' $(POWER_DIR)/cases/$*/report.log

# A floor that the least-accessed SRAM with the configured figure does not reach must fail.
.PHONY: power-fault-floor
power-fault-floor: $(POWER_DIR)/access.log
	mkdir -p $(POWER_DIR)/cases/floor
	! $(call power_report,$<,$(POWER_SIGNOFF_DIR)/$(POWER_WAY)/activity/activity.tcl,$(POWER_DIR)/cases/floor,--ir-floor-mw 2.5) \
	  > $(POWER_DIR)/cases/floor/report.log 2>&1
	grep -E '^FAIL IR floor: ' $(POWER_DIR)/cases/floor/report.log

# ---------------------------------------------------------------------------
# IR DROP THROUGH THE LEVELS
# ---------------------------------------------------------------------------
# The drops of the top and of each partition below it add. Each level's sign-off run
# judges its own share (2.0% at the top, 1.0% in a partition), and this check holds their
# sum on each rail to the specification's 3%.
IR_REPORTS = --top $(POWER_SIGNOFF_DIR)/$(POWER_TOP)/report.json --partition $(POWER_SIGNOFF_DIR)/$(POWER_WAY)/report.json \
  --partition $(POWER_SIGNOFF_DIR)/$(POWER_REPAIR)/report.json

.PHONY: ir-stacked ir-stacked-selftest
ir-stacked: scripts/check_ir_stacked.py
	python3 scripts/check_ir_stacked.py $(IR_REPORTS)

# A copy of the top's report with 2.6% on each rail, and a report that is not there, must fail.
# The first must fail on the top's 2.6% with the way's own drop added, whatever that drop is.
ir-stacked-selftest: scripts/check_ir_stacked.py tests/cases/ir_stacked_over.sed
	mkdir -p $(POWER_DIR)/cases/ir
	sed -f tests/cases/ir_stacked_over.sed $(POWER_SIGNOFF_DIR)/$(POWER_TOP)/report.json > $(POWER_DIR)/cases/ir/report.json
	! python3 scripts/check_ir_stacked.py --top $(POWER_DIR)/cases/ir/report.json \
	  --partition $(POWER_SIGNOFF_DIR)/$(POWER_WAY)/report.json > $(POWER_DIR)/cases/ir/over.log
	grep -q '^FAIL ir-stacked VDD: [0-9.]*% = top 2.60% + ' $(POWER_DIR)/cases/ir/over.log
	rm -f $(POWER_DIR)/cases/ir/missing.json
	! python3 scripts/check_ir_stacked.py --top $(POWER_DIR)/cases/ir/missing.json \
	  --partition $(POWER_SIGNOFF_DIR)/$(POWER_WAY)/report.json > $(POWER_DIR)/cases/ir/missing.log
	grep -q '^FAIL inputs: cannot read $(POWER_DIR)/cases/ir/missing.json' $(POWER_DIR)/cases/ir/missing.log
