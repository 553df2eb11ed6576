# ---------------------------------------------------------------------------
# FLAT TIMING ACROSS THE LEVELS, INSERTION DELAY AND SKEW
# ---------------------------------------------------------------------------
# The top and every partition copy are timed as one design. Each level's netlist and
# parasitics are written from its database: the stage's extraction where the flow made one,
# else estimates from its global routes or placement. FLAT_STAGE names the stage of every
# level, or latest for the newest database of each; FLAT_STAGE_<level> sets one level apart.
# The inputs are written afresh on every call, because the layout databases change under
# other targets and the checks must judge what is there.

include tools/flat.mk

FLAT_LEVELS := emt_top emt_way emt_repair
FLAT_STAGES := 6_final 5_2_route 5_1_global_route 4_cts 3_3_place
FLAT_STAGE ?= latest
FLAT_UNANNOTATED_LIMIT ?= 0

# Newest stage with a database, or the stage named
flat_stage_of = $(if $(filter latest,$(FLAT_STAGE)),$(firstword $(foreach stage,$(FLAT_STAGES),$(if \
  $(wildcard $(call level_dir,$(1))/$(stage).odb),$(stage))) $(lastword $(FLAT_STAGES))),$(FLAT_STAGE))
FLAT_STAGE_emt_top ?= $(call flat_stage_of,emt_top)
FLAT_STAGE_emt_way ?= $(call flat_stage_of,emt_way)
FLAT_STAGE_emt_repair ?= $(call flat_stage_of,emt_repair)

# The run's folder is named by the stage, or by each level's stage where they differ.
FLAT_STAGE_LIST := $(foreach level,$(FLAT_LEVELS),$(FLAT_STAGE_$(level)))
flat_space := $(subst x, ,x)
FLAT_NAME := $(if $(filter 1,$(words $(sort $(FLAT_STAGE_LIST)))),$(firstword $(FLAT_STAGE_LIST)),$(subst $(flat_space),-,$(FLAT_STAGE_LIST)))
FLAT_DIR := build/flat$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)
FLAT_RUN := $(FLAT_DIR)/$(FLAT_NAME)
FLAT_INPUTS := $(foreach level,$(FLAT_LEVELS),$(FLAT_RUN)/$(level)/inputs)
FLAT_SCRIPTS := scripts/flat_open.tcl flow/settings/kit.tcl $(foreach level,$(FLAT_LEVELS),$(call level_settings,$(notdir $(call level_dir,$(level)))))

# Setup at SS, hold at SS and FF, in each mode, one corner a session
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

.PHONY: flat-inputs $(addprefix flat-inputs-,$(FLAT_LEVELS)) flat-timing clock-insertion
flat-inputs: $(addprefix flat-inputs-,$(FLAT_LEVELS))

$(addprefix flat-inputs-,$(FLAT_LEVELS)): flat-inputs-%: scripts/flat_level.tcl
	mkdir -p $(FLAT_RUN)/$*
	$(call flat_level,$*,$(call level_dir,$*)/$(FLAT_STAGE_$*).odb,$(FLAT_RUN)/$*,$(FLAT_RUN)/$*/inputs.log) \
	  || { grep '^FAIL' $(FLAT_RUN)/$*/inputs.log || tail -20 $(FLAT_RUN)/$*/inputs.log; exit 1; }
	grep '^FLAT INPUTS' $(FLAT_RUN)/$*/inputs.log

flat-timing: flat-inputs scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; log=$(FLAT_RUN)/timing_$${mode}_$$corner.log; \
	  $(call flat_session,scripts/flat_timing.tcl,$$mode,$$corner,$(FLAT_INPUTS),$(FLAT_RUN)/reports,$$log) || status=1; \
	  grep -E '^(PASS|FAIL|  worst)' $$log || { tail -20 $$log; status=1; }; \
	done; \
	grep '^INPUT' $(FLAT_RUN)/timing_func_SS.log; \
	exit $$status

# The limits are judged at SS, and the FF session gives the range that the chip sees there.
clock-insertion: flat-inputs scripts/clock_insertion.tcl $(FLAT_SCRIPTS) flow/settings/clock_top.tcl
	status=0; \
	for corner in SS FF; do \
	  log=$(FLAT_RUN)/clock_insertion_$$corner.log; \
	  $(call flat_session,scripts/clock_insertion.tcl,func,$$corner,$(FLAT_INPUTS),$(FLAT_RUN)/reports,$$log) || status=1; \
	  grep -E '^(INPUT|CLOCK|H-TREE|  |PASS|FAIL)' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# CHECKS SEEN TO FAIL
# Each check runs on a copy of one level's netlist with a deliberate fault, and on inputs
# that are not there, and must fail with the lines given. Both faults are named in the
# reports, so a design that already fails elsewhere does not pass them.
FLAT_CASES := $(FLAT_RUN)/cases
flat_inputs_with = $(foreach level,$(FLAT_LEVELS),$(if $(filter $(level),$(1)),$(2),$(FLAT_RUN)/$(level)/inputs))

.PHONY: flat-timing-selftest clock-insertion-selftest flat-timing-fault-way-input flat-timing-fault-missing \
        clock-insertion-fault-tap clock-insertion-fault-missing
flat-timing-selftest: flat-timing-fault-way-input flat-timing-fault-missing
clock-insertion-selftest: clock-insertion-fault-tap clock-insertion-fault-missing

flat-timing-fault-way-input: flat-inputs tests/cases/flat_way_input_delay.tcl scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	tclsh tests/cases/flat_way_input_delay.tcl $(FLAT_RUN)/emt_way/inputs $(FLAT_CASES)/way_input
	! $(call flat_session,scripts/flat_timing.tcl,func,SS,$(call flat_inputs_with,emt_way,$(FLAT_CASES)/way_input/inputs),$(FLAT_CASES)/way_input/reports,$(FLAT_CASES)/way_input/timing.log)
	grep -E '^(PASS|FAIL).* into u_way' $(FLAT_CASES)/way_input/timing.log
	for way in u_way0 u_way1 u_way2 u_way3; do \
	  grep -q "^FAIL setup into $$way func SS:" $(FLAT_CASES)/way_input/timing.log \
	    && grep -q "$$way/fault_delay9/Y" $(FLAT_CASES)/way_input/reports/func_SS_setup_into_$$way.txt || exit 1; \
	done

flat-timing-fault-missing: scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	mkdir -p $(FLAT_CASES)/missing
	rm -f $(FLAT_CASES)/missing/inputs
	! $(call flat_session,scripts/flat_timing.tcl,func,SS,$(call flat_inputs_with,emt_way,$(FLAT_CASES)/missing/inputs),$(FLAT_CASES)/missing/reports,$(FLAT_CASES)/missing/timing.log)
	grep '^FAIL inputs:' $(FLAT_CASES)/missing/timing.log

clock-insertion-fault-tap: flat-inputs tests/cases/flat_tap_delay.tcl scripts/clock_insertion.tcl $(FLAT_SCRIPTS)
	tclsh tests/cases/flat_tap_delay.tcl $(FLAT_RUN)/emt_top/inputs $(FLAT_CASES)/tap
	! $(call flat_session,scripts/clock_insertion.tcl,func,SS,$(call flat_inputs_with,emt_top,$(FLAT_CASES)/tap/inputs),$(FLAT_CASES)/tap/reports,$(FLAT_CASES)/tap/clock_insertion.log)
	grep -E '^(  u_way3|PASS|FAIL)' $(FLAT_CASES)/tap/clock_insertion.log
	grep -q '^FAIL insertion core_clk: .*latest u_way3/' $(FLAT_CASES)/tap/clock_insertion.log
	grep -q '^FAIL tap-spread: .* to u_way3 at' $(FLAT_CASES)/tap/clock_insertion.log

clock-insertion-fault-missing: scripts/clock_insertion.tcl $(FLAT_SCRIPTS)
	mkdir -p $(FLAT_CASES)/missing
	rm -f $(FLAT_CASES)/missing/inputs
	! $(call flat_session,scripts/clock_insertion.tcl,func,SS,$(call flat_inputs_with,emt_top,$(FLAT_CASES)/missing/inputs),$(FLAT_CASES)/missing/reports,$(FLAT_CASES)/missing/clock_insertion.log)
	grep '^FAIL inputs:' $(FLAT_CASES)/missing/clock_insertion.log

# ---------------------------------------------------------------------------
# WORST PATHS OF THE FINAL DATABASES
# ---------------------------------------------------------------------------
# The five worst setup paths at SS and hold paths at FF of each level and of the flat design,
# in each mode, with the stages that take their time, and the worst scan link and the worst
# functional path apart from it, read from every endpoint. It is a report and judges nothing,
# but fails where it cannot open a database or its parasitics or finds no path, no scan link
# or no functional path. The fast corner runs first, so that the slow session can report
# setup on the hold paths. WORST_RUN names the run of the databases in every report, and
# their checksums are kept beside them.
# WORST_PARASITICS_<level> times a level with other parasitics than its own extraction.
WORST_RUN ?= unnamed
WORST_DIR := build/worst$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)
WORST_LEVELS := emt_way emt_repair emt_top
WORST_MODES := func shift
WORST_STAGE := 6_final
worst_parasitics = $(or $(WORST_PARASITICS_$(1)),$(call level_dir,$(1))/$(WORST_STAGE).spef)
# WORST_THROUGH_<level> (or _flat) names nets whose worst paths are reported as well.
worst_through = $(if $(WORST_THROUGH_$*),WORST_THROUGH="$(WORST_THROUGH_$*)")

.PHONY: worst-paths $(addprefix worst-paths-,$(WORST_LEVELS) flat) worst-paths-fault-missing worst-paths-fault-through \
        worst-paths-fault-ungated worst-paths-fault-unstitched
worst-paths: $(addprefix worst-paths-,$(WORST_LEVELS) flat)
	cat $(addsuffix /summary.txt,$(addprefix $(WORST_DIR)/,$(WORST_LEVELS) flat)) > $(WORST_DIR)/summary.txt
	cat $(WORST_DIR)/summary.txt

$(addprefix worst-paths-,$(WORST_LEVELS)): worst-paths-%: scripts/worst_paths.tcl
	mkdir -p $(WORST_DIR)/$*
	sha256sum $(call level_dir,$*)/$(WORST_STAGE).odb $(call worst_parasitics,$*) | sed 's/^/$(WORST_RUN) /' > $(WORST_DIR)/$*/databases.txt
	status=0; \
	for mode in $(WORST_MODES); do \
	  for corner in FF SS; do \
	    log=$(WORST_DIR)/$*/$${mode}_$$corner.log; \
	    $(call worst_session,$*,$$mode,$$corner,WORST_RUN=$(WORST_RUN) WORST_REPORTS=$(WORST_DIR)/$* $(worst_through) \
	      WORST_DATABASE=$(call level_dir,$*)/$(WORST_STAGE).odb WORST_PARASITICS=$(call worst_parasitics,$*),$$log) \
	      || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	grep -h -E '^(WORST|SCANLINK|FUNCTION|CLASS|THROUGH|SRAM|GATE|FAIL)' $(WORST_DIR)/$*/*.log > $(WORST_DIR)/$*/summary.txt; \
	exit $$status

worst-paths-flat: flat-inputs scripts/worst_paths.tcl $(FLAT_SCRIPTS)
	mkdir -p $(WORST_DIR)/flat
	sha256sum $(foreach level,$(FLAT_LEVELS),$(call level_dir,$(level))/$(FLAT_STAGE_$(level)).odb) | sed 's/^/$(WORST_RUN) /' \
	  > $(WORST_DIR)/flat/databases.txt
	status=0; \
	for mode in $(WORST_MODES); do \
	  for corner in FF SS; do \
	    log=$(WORST_DIR)/flat/$${mode}_$$corner.log; \
	    $(call worst_session,flat,$$mode,$$corner,WORST_RUN=$(WORST_RUN) WORST_REPORTS=$(WORST_DIR)/flat \
	      $(if $(WORST_THROUGH_flat),WORST_THROUGH="$(WORST_THROUGH_flat)") \
	      WORST_INPUTS="$(FLAT_INPUTS)",$$log) || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	grep -h -E '^(WORST|SCANLINK|FUNCTION|CLASS|THROUGH|SRAM|GATE|FAIL)' $(WORST_DIR)/flat/*.log > $(WORST_DIR)/flat/summary.txt; \
	exit $$status

# SEEN TO FAIL
# The way's final database with parasitics that are not there must stop the report.
worst-paths-fault-missing: scripts/worst_paths.tcl
	mkdir -p $(WORST_DIR)/cases
	! $(call worst_session,emt_way,func,SS,WORST_RUN=case WORST_REPORTS=$(WORST_DIR)/cases \
	  WORST_DATABASE=build/emt_way/$(WORST_STAGE).odb WORST_PARASITICS=$(WORST_DIR)/cases/missing.spef,$(WORST_DIR)/cases/missing.log)
	grep '^FAIL worst paths emt_way func SS: cannot read' $(WORST_DIR)/cases/missing.log

# An SRAM clocked past its gate must stop it too.
worst-paths-fault-ungated: scripts/worst_paths.tcl tests/cases/sram_gate_bypassed.tcl build/emt_way/$(WORST_STAGE).odb
	mkdir -p $(WORST_DIR)/cases
	$(call case_layout,emt_way,build/emt_way/$(WORST_STAGE).odb,tests/cases/sram_gate_bypassed.tcl,$(WORST_DIR)/cases/ungated.odb)
	! $(call worst_session,emt_way,func,SS,WORST_RUN=case WORST_REPORTS=$(WORST_DIR)/cases \
	  WORST_DATABASE=$(WORST_DIR)/cases/ungated.odb WORST_PARASITICS=build/emt_way/$(WORST_STAGE).spef,$(WORST_DIR)/cases/ungated.log)
	grep '^FAIL worst paths emt_way func SS: SRAM u_sram_p0.u_macro is clocked by .*, not by a clock gate' \
	  $(WORST_DIR)/cases/ungated.log

# A way without its scan chains has no scan link to set against the function, which must
# stop it too.
worst-paths-fault-unstitched: scripts/worst_paths.tcl tests/cases/scan_chains_unstitched.tcl build/emt_way/$(WORST_STAGE).odb
	mkdir -p $(WORST_DIR)/cases
	$(call case_layout,emt_way,build/emt_way/$(WORST_STAGE).odb,tests/cases/scan_chains_unstitched.tcl,$(WORST_DIR)/cases/unstitched.odb)
	! $(call worst_session,emt_way,func,SS,WORST_RUN=case WORST_REPORTS=$(WORST_DIR)/cases \
	  WORST_DATABASE=$(WORST_DIR)/cases/unstitched.odb WORST_PARASITICS=build/emt_way/$(WORST_STAGE).spef,$(WORST_DIR)/cases/unstitched.log)
	grep '^FAIL worst paths emt_way func SS: no scan link among' $(WORST_DIR)/cases/unstitched.log

# A net to report through that the design does not hold must stop it too.
worst-paths-fault-through: scripts/worst_paths.tcl
	mkdir -p $(WORST_DIR)/cases
	! $(call worst_session,emt_way,func,SS,WORST_RUN=case WORST_REPORTS=$(WORST_DIR)/cases WORST_THROUGH=no_such_net \
	  WORST_DATABASE=build/emt_way/$(WORST_STAGE).odb WORST_PARASITICS=build/emt_way/$(WORST_STAGE).spef,$(WORST_DIR)/cases/through.log)
	grep '^FAIL worst paths emt_way func SS: no net no_such_net' $(WORST_DIR)/cases/through.log
