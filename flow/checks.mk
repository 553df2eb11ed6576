# ---------------------------------------------------------------------------
# PROJECT CHECKS: SCAN SHIFT AND TARGETS
# ---------------------------------------------------------------------------
# The checks that the sign-off command does not make. Each one runs on the placed levels
# and once on deliberate faults, on which it must fail.

include tools/checks.mk

CHECK_DIR := build/checks$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)

# CELL MODELS
# The newest Liberty file of each group and threshold flavour at the typical corner
CELL_LIBERTY := $(foreach flavour,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(lastword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))))
# The chains are shifted through the placed netlists, or with SCAN_STAGE = 6_final through
# the final ones, whose repairs can touch the scan paths.
SCAN_STAGE ?= 3_3_place
SCAN_NETLISTS := $(foreach level,$(WAY) emt_repair $(TOP),build/$(level)/$(SCAN_STAGE).v)
SCAN_PARTITIONS := $(foreach level,$(WAY) emt_repair,build/$(level)/$(SCAN_STAGE).v)
# The SRAM model and a counter of its clock's edges, which the bench binds to every SRAM
SCAN_MODELS := tb/fakeram_256x128.sv tests/scan/emt_sram_clock_count.sv
SCAN_BENCH := scripts/check_scan_shift.py tests/scan/emt_scan_tb.sv $(SCAN_MODELS) $(CHECK_DIR)/scan/cells.v

$(CHECK_DIR)/scan/cells.v: scripts/cell_models.py $(SCAN_NETLISTS)
	mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@ $(addprefix --liberty ,$(CELL_LIBERTY)) $(SCAN_NETLISTS)

# SCAN SHIFT
# Lengths and polarity of every chain against the chains that the flow stitched at each level,
# and every SRAM clocked at each shift edge.
# The placed netlists hold the placement's chains, and every later one those that each level's
# tree stage stitched again along its tree.
SCAN_STITCH := $(if $(filter 3_%,$(SCAN_STAGE)),3_2_scan_stitch,4_cts)

# $(call check_scan_shift,LOG,REPORT)
define check_scan_shift
python3 scripts/check_scan_shift.py --simulation $(1) --way build/$(WAY)/$(SCAN_STITCH).log \
  --repair build/emt_repair/$(SCAN_STITCH).log --top build/$(TOP)/$(SCAN_STITCH).log --slots $(SLOTS) | tee $(2)
endef

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(SCAN_NETLISTS) $(SCAN_BENCH)
	$(call scan_simulation,$(CHECK_DIR)/scan/cells.v $(SCAN_NETLISTS) $(SCAN_MODELS),$(CHECK_DIR)/scan/shift.log) \
	  || { grep -A1 -E '^(ERROR|Error|error)' $(CHECK_DIR)/scan/shift.log | head -20; tail -5 $(CHECK_DIR)/scan/shift.log; exit 1; }
	$(call check_scan_shift,$(CHECK_DIR)/scan/shift.log,$(CHECK_DIR)/scan/shift.report)

# FAULTY NETLISTS
# Each case edits the top's netlist, and the comparison must fail with the line given. The
# simulation reports the broken chains as errors, so its exit status is not asked.
SCAN_FAULTS := swap_si join_chains
scan_fault_swap_si := ^FAIL chain [0-9]+:
scan_fault_join_chains := ^FAIL chain [0-9]+: .*over 600

scan-shift-selftest: $(addprefix scan-shift-fault-,$(SCAN_FAULTS)) scan-shift-fault-sram_gate_tied scan-shift-fault-sram_lines

.PHONY: $(addprefix scan-shift-fault-,$(SCAN_FAULTS))
$(addprefix scan-shift-fault-,$(SCAN_FAULTS)): scan-shift-fault-%: tests/cases/scan_%.tcl $(SCAN_NETLISTS) $(SCAN_BENCH)
	mkdir -p $(CHECK_DIR)/scan/cases
	tclsh $< build/$(TOP)/3_3_place.v $(CHECK_DIR)/scan/cases/$*.v
	$(call scan_simulation,$(CHECK_DIR)/scan/cells.v $(SCAN_PARTITIONS) $(CHECK_DIR)/scan/cases/$*.v $(SCAN_MODELS),$(CHECK_DIR)/scan/cases/$*.log) || true
	! $(call check_scan_shift,$(CHECK_DIR)/scan/cases/$*.log,$(CHECK_DIR)/scan/cases/$*.report)
	grep -qE '$(scan_fault_$*)' $(CHECK_DIR)/scan/cases/$*.report

# A way whose u_sram_p0 gate has its test enable tied to 0. That SRAM of each of the four
# ways must fail, and every other SRAM and every chain must still pass.
.PHONY: scan-shift-fault-sram_gate_tied
scan-shift-fault-sram_gate_tied: tests/cases/scan_sram_gate_tied.tcl $(SCAN_NETLISTS) $(SCAN_BENCH)
	mkdir -p $(CHECK_DIR)/scan/cases
	tclsh $< build/emt_way/$(SCAN_STAGE).v $(CHECK_DIR)/scan/cases/sram_gate_tied.v
	$(call scan_simulation,$(CHECK_DIR)/scan/cells.v $(CHECK_DIR)/scan/cases/sram_gate_tied.v \
	  build/emt_repair/$(SCAN_STAGE).v build/$(TOP)/$(SCAN_STAGE).v $(SCAN_MODELS),$(CHECK_DIR)/scan/cases/sram_gate_tied.log) || true
	! $(call check_scan_shift,$(CHECK_DIR)/scan/cases/sram_gate_tied.log,$(CHECK_DIR)/scan/cases/sram_gate_tied.report)
	test $$(grep -cE '^FAIL SRAM CLOCK \S+\.u_way[0-3]\.u_sram_p0\.u_macro: edges [0-9]+ of [0-9]+ shift edges; [0-9]+ edges missing$$' \
	  $(CHECK_DIR)/scan/cases/sram_gate_tied.report) -eq 4
	test $$(grep -c '^FAIL' $(CHECK_DIR)/scan/cases/sram_gate_tied.report) -eq 4
	grep -q '^SCAN SHIFT PASS' $(CHECK_DIR)/scan/cases/sram_gate_tied.report

# The passing log with SRAM lines dropped, garbled and repeated. Each must fail, and so must
# the count of lines.
.PHONY: scan-shift-fault-sram_lines
scan-shift-fault-sram_lines: tests/cases/scan_sram_lines.sed scan-shift
	mkdir -p $(CHECK_DIR)/scan/cases
	sed -f $< $(CHECK_DIR)/scan/shift.log > $(CHECK_DIR)/scan/cases/sram_lines.log
	! $(call check_scan_shift,$(CHECK_DIR)/scan/cases/sram_lines.log,$(CHECK_DIR)/scan/cases/sram_lines.report)
	grep -q '^FAIL SRAM CLOCK line not parsed: SRAM CLOCK \S*\.u_way1\.u_sram_p2\.' $(CHECK_DIR)/scan/cases/sram_lines.report
	grep -qE '^FAIL SRAM CLOCK \S+\.u_way0\.u_sram_p0\.u_macro: .*; reported twice$$' $(CHECK_DIR)/scan/cases/sram_lines.report
	grep -q '^FAIL SRAM CLOCK u_way3\.u_sram_m2: no count reported' $(CHECK_DIR)/scan/cases/sram_lines.report
	grep -q '^FAIL SRAM CLOCK u_way3\.u_sram_m3: no count reported' $(CHECK_DIR)/scan/cases/sram_lines.report
	grep -q '^FAIL SRAM CLOCK count: 31 SRAMs reported, 32 expected' $(CHECK_DIR)/scan/cases/sram_lines.report

# TOP FLOORPLAN
# The placed top of the outline against its settings: die, partitions in place and turned,
# their pins on the top's tracks, the plain channels between them, keep-outs, and the top's
# pins on their edges and layers.
.PHONY: check-floorplan-top check-floorplan-top-selftest
# FLOORPLAN_DATABASE names another layout of the outline, such as an earlier release's.
FLOORPLAN_DATABASE ?= build/$(TOP)/3_3_place.odb
check-floorplan-top: scripts/check_floorplan_top.tcl $(FLOORPLAN_DATABASE)
	mkdir -p $(CHECK_DIR)/floorplan
	$(call check_layout,emt_top,$(FLOORPLAN_DATABASE),scripts/check_floorplan_top.tcl,$(CHECK_DIR)/floorplan/emt_top.log) \
	  || { grep -E '^(PASS|FAIL|CHANNEL)' $(CHECK_DIR)/floorplan/emt_top.log || tail -5 $(CHECK_DIR)/floorplan/emt_top.log; exit 1; }
	grep -E '^(PASS|FAIL|CHANNEL)' $(CHECK_DIR)/floorplan/emt_top.log

# A copy of the placed top with W1 turned, W0 moved away from W1, the repair partition off its
# tracks, a flop in a halo, a lookup pin on the south edge and a result pin on M8 must fail
# each of those checks.
check-floorplan-top-selftest: tests/cases/floorplan_top_faults.tcl scripts/check_floorplan_top.tcl build/$(TOP)/3_3_place.odb
	mkdir -p $(CHECK_DIR)/floorplan/cases
	$(call case_layout,emt_top,build/$(TOP)/3_3_place.odb,$<,$(CHECK_DIR)/floorplan/cases/faults.odb)
	! $(call check_layout,emt_top,$(CHECK_DIR)/floorplan/cases/faults.odb,scripts/check_floorplan_top.tcl,$(CHECK_DIR)/floorplan/cases/faults.log)
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/floorplan/cases/faults.log
	for check in orientation partitions channels keep-outs pin-sides pin-layers; do \
	  grep -q "^FAIL $$check $(OUTLINE): " $(CHECK_DIR)/floorplan/cases/faults.log || { echo "not failed: $$check"; exit 1; }; \
	done
	grep -q '^FAIL partitions $(OUTLINE): .*u_repair/.* off the M[45] tracks' $(CHECK_DIR)/floorplan/cases/faults.log
	grep -q '^FAIL pin-sides $(OUTLINE): .*lkp_valid (top ' $(CHECK_DIR)/floorplan/cases/faults.log
	grep -q '^FAIL pin-layers $(OUTLINE): .*res_valid on M8' $(CHECK_DIR)/floorplan/cases/faults.log

# TARGETS: SLVT SHARE, HOLD BUFFER AREA, PARTITION UTILIZATION
# Each level is judged on the database of the stage named, the placed one by default. The
# final run judges the SLVT share and the hold buffers on the routed databases, and prints
# the utilization, whose target is judged at placement.
CHECK_LEVELS := $(TOP) $(WAY) emt_repair
CHECK_STAGE ?= 3_3_place
CHECK_UTILIZATION ?= 1
export CHECK_UTILIZATION

.PHONY: check-targets check-targets-final check-targets-selftest
check-targets: scripts/check_targets.tcl $(foreach level,$(CHECK_LEVELS),build/$(level)/$(CHECK_STAGE).odb)
	mkdir -p $(CHECK_DIR)/targets/$(CHECK_STAGE)
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(call check_layout,$$(echo $$level | sed -E 's/^(emt_top|emt_way)_.*/\1/'),build/$$level/$(CHECK_STAGE).odb,scripts/check_targets.tcl,$(CHECK_DIR)/targets/$(CHECK_STAGE)/$$level.log) || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|SIZE|SPARES|FLAVOURS)' $(CHECK_DIR)/targets/$(CHECK_STAGE)/$$level.log || { tail -5 $(CHECK_DIR)/targets/$(CHECK_STAGE)/$$level.log; status=1; }; \
	done; \
	exit $$status

check-targets-final:
	$(MAKE) --no-print-directory check-targets CHECK_STAGE=6_final CHECK_UTILIZATION=0

# FAULTY CASES
# The level that each case copies, and the line that must fail on it
TARGET_FAULTS := slvt hold utilization
target_fault_slvt := emt_repair slvt-share
target_fault_hold := emt_way hold-buffer-area
target_fault_utilization := emt_repair utilization

check-targets-selftest: $(addprefix check-targets-fault-,$(TARGET_FAULTS) missing)

.PHONY: $(addprefix check-targets-fault-,$(TARGET_FAULTS) missing)
$(addprefix check-targets-fault-,$(TARGET_FAULTS)): check-targets-fault-%: tests/cases/targets_%.tcl scripts/check_targets.tcl \
    build/$$(word 1,$$(target_fault_$$*))/$(CHECK_STAGE).odb
	mkdir -p $(CHECK_DIR)/targets/cases
	$(call case_layout,$(word 1,$(target_fault_$*)),build/$(word 1,$(target_fault_$*))/$(CHECK_STAGE).odb,$<,$(CHECK_DIR)/targets/cases/$*.odb)
	! $(call check_layout,$(word 1,$(target_fault_$*)),$(CHECK_DIR)/targets/cases/$*.odb,scripts/check_targets.tcl,$(CHECK_DIR)/targets/cases/$*.log)
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/targets/cases/$*.log
	grep -q '^FAIL $(word 2,$(target_fault_$*)) $(word 1,$(target_fault_$*)):' $(CHECK_DIR)/targets/cases/$*.log

# A database that is not there fails the check.
check-targets-fault-missing: scripts/check_targets.tcl
	mkdir -p $(CHECK_DIR)/targets/cases
	rm -f $(CHECK_DIR)/targets/cases/missing.odb
	! $(call check_layout,emt_way,$(CHECK_DIR)/targets/cases/missing.odb,scripts/check_targets.tcl,$(CHECK_DIR)/targets/cases/missing.log)
	grep '^FAIL inputs emt_way:' $(CHECK_DIR)/targets/cases/missing.log

# SPARE CELLS
# Each level's spares on the final database against the list that its placement wrote:
# every one in its place and cell, FIRM, and the logic spares dont_touch.
SPARES_STAGE ?= 6_final

.PHONY: check-spares check-spares-selftest
check-spares: scripts/check_spares.tcl $(foreach level,$(CHECK_LEVELS),build/$(level)/$(SPARES_STAGE).odb build/$(level)/3_3_place.spares)
	mkdir -p $(CHECK_DIR)/spares
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  CHECK_SPARES=build/$$level/3_3_place.spares \
	    $(call check_layout,$$(echo $$level | sed -E 's/^(emt_top|emt_way)_.*/\1/'),build/$$level/$(SPARES_STAGE).odb,scripts/check_spares.tcl,$(CHECK_DIR)/spares/$$level.log) || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(CHECK_DIR)/spares/$$level.log || { tail -5 $(CHECK_DIR)/spares/$$level.log; status=1; }; \
	done; \
	exit $$status

# FAULTY CASES
# A copy of the placed way with one spare moved, one resized and one removed, and a list
# that is not there
check-spares-selftest: check-spares-fault-changed check-spares-fault-missing

.PHONY: check-spares-fault-changed check-spares-fault-missing
check-spares-fault-changed: tests/cases/spares_changed.tcl scripts/check_spares.tcl build/emt_way/3_3_place.odb build/emt_way/3_3_place.spares
	mkdir -p $(CHECK_DIR)/spares/cases
	$(call case_layout,emt_way,build/emt_way/3_3_place.odb,$<,$(CHECK_DIR)/spares/cases/changed.odb)
	! CHECK_SPARES=build/emt_way/3_3_place.spares \
	  $(call check_layout,emt_way,$(CHECK_DIR)/spares/cases/changed.odb,scripts/check_spares.tcl,$(CHECK_DIR)/spares/cases/changed.log)
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/spares/cases/changed.log
	grep -qE '^FAIL spares-kept emt_way: .*, placed at ' $(CHECK_DIR)/spares/cases/changed.log
	grep -qE '^FAIL spares-kept emt_way: .* is PLACED' $(CHECK_DIR)/spares/cases/changed.log
	grep -qE '^FAIL spares-kept emt_way: .* is INVx2_ASAP7_75t_L, placed as INVx1_ASAP7_75t_L' $(CHECK_DIR)/spares/cases/changed.log
	grep -qE '^FAIL spares-kept emt_way: .* missing' $(CHECK_DIR)/spares/cases/changed.log

check-spares-fault-missing: scripts/check_spares.tcl build/emt_way/3_3_place.odb
	mkdir -p $(CHECK_DIR)/spares/cases
	rm -f $(CHECK_DIR)/spares/cases/missing.spares
	! CHECK_SPARES=$(CHECK_DIR)/spares/cases/missing.spares \
	  $(call check_layout,emt_way,build/emt_way/3_3_place.odb,scripts/check_spares.tcl,$(CHECK_DIR)/spares/cases/missing.log)
	grep '^FAIL inputs emt_way:' $(CHECK_DIR)/spares/cases/missing.log
