# ---------------------------------------------------------------------------
# TOP LEVEL: CLOCK TREE
# ---------------------------------------------------------------------------
# The scripted H-tree from the clock pin to the six taps, then the top logic's own tree
# below its tap, with timing repair after it.

include tools/clock.mk

HTREE_SURROUNDINGS := flow/settings/htree_surroundings$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX).tcl
CLOCK_COMMON := flow/settings/clock_top.tcl $(HTREE_SURROUNDINGS)
TOP_BLOCK_CLOCKS = $(foreach lef,$(TOP_BLOCK_LEFS),$(dir $(lef))6_final.clock)

.PHONY: top-clock htree-report htree-report-fault
top-clock: build/$(TOP)/4_cts.def

# The tree's wires are drawn before the other nets are routed, so their extraction passes
# over the other nets' opens. An open on a net of the tree itself fails the stage.
build/$(TOP)/4_1_htree.odb build/$(TOP)/4_1_htree.spef &: build/$(TOP)/4_1_htree.odb.sum
	$(call top_layout,flow/htree_top.tcl,4_1_htree)
	! grep -E '$(HTREE_OPEN_WARNING).* (clk|clock_htree_[a-z0-9_]*) is open' build/$(TOP)/4_1_htree.log
	grep -E '^HTREE (u_|top|balanced)' build/$(TOP)/4_1_htree.log

build/$(TOP)/4_1_htree.odb.sum: build/$(TOP)/3_3_place.odb flow/htree_top.tcl flow/htree_wires.tcl $(CLOCK_COMMON) $(TOP_COMMON) \
    $(TOP_BLOCK_LIBS) $(TOP_BLOCK_CLOCKS) FORCE
	$(stamp)

build/$(TOP)/4_cts.odb build/$(TOP)/4_cts.def &: build/$(TOP)/4_cts.odb.sum
	$(call top_layout,flow/cts_top.tcl,4_cts)
	cat build/$(TOP)/reports/4_cts_timing.txt

build/$(TOP)/4_cts.odb.sum: build/$(TOP)/4_1_htree.odb build/$(TOP)/4_1_htree.spef flow/htree_wires.tcl flow/cts_top.tcl flow/scan_restitch.tcl \
    flow/settings/backend.tcl tools/backend.mk $(CLOCK_COMMON) $(TOP_COMMON) $(TOP_BLOCK_LIBS) \
    $(TOP_BLOCK_CLOCKS) FORCE
	$(stamp)

# TAP REPORT
# On the latest clock stage by default; HTREE_STAGE or HTREE_DATABASE names another.
HTREE_STAGE ?= 4_cts
HTREE_DATABASE ?= build/$(TOP)/$(HTREE_STAGE).odb
HTREE_REPORT := build/$(TOP)/reports/htree_taps.txt
# A routed database is read with its extracted parasitics.
HTREE_PARASITICS = $(if $(filter %/6_final.odb,$(HTREE_DATABASE)),$(HTREE_DATABASE:.odb=.spef))
export HTREE_PARASITICS

htree-report: $(HTREE_DATABASE) scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p $(dir $(HTREE_REPORT))
	$(call htree_report,$(HTREE_DATABASE),$(HTREE_REPORT),build/$(TOP)/htree_report.log) \
	  || { cat $(HTREE_REPORT) 2>/dev/null || tail -20 build/$(TOP)/htree_report.log; exit 1; }
	cat $(HTREE_REPORT)

# SURROUNDINGS OF THE TREE
# Writes what the other wires of the final layout added to each tap into the clock
# settings, for the next build's balancing. HTREE_RUN names the run that built the layout.
.PHONY: htree-surroundings
htree-surroundings:
	test -n "$(HTREE_RUN)" || { echo "HTREE_RUN names the run of the final layout"; exit 1; }
	$(MAKE) --no-print-directory htree-report HTREE_DATABASE=build/$(TOP)/6_final.odb
	tclsh scripts/htree_surroundings.tcl $(HTREE_REPORT) $(HTREE_RUN) $(HTREE_SURROUNDINGS)

# The report must fail on a tree whose drawn wire takes a long detour on one branch.
htree-report-fault: build/$(TOP)/4_1_htree.odb build/$(TOP)/4_1_htree.spef tests/cases/htree_detour.tcl scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p build/$(TOP)/cases
	cp build/$(TOP)/4_1_htree.spef build/$(TOP)/cases/4_1_htree.spef
	$(call case_layout,emt_top,build/$(TOP)/4_1_htree.odb,tests/cases/htree_detour.tcl,build/$(TOP)/cases/htree_detour.odb)
	! $(call htree_report,build/$(TOP)/cases/htree_detour.odb,build/$(TOP)/cases/htree_detour.txt,build/$(TOP)/cases/htree_detour.log)
	cat build/$(TOP)/cases/htree_detour.txt
	grep -q '^FAIL spread:' build/$(TOP)/cases/htree_detour.txt

# ---------------------------------------------------------------------------
# TOP LEVEL: ROUTING AND GDS
# ---------------------------------------------------------------------------
# After its own tree the top takes the partitions' stages, with the partitions' views, and
# its GDS takes in theirs.
.PHONY: backend-emt_top
backend-emt_top: build/$(TOP)/6_final.gds build/$(TOP)/6_final.v

build/$(TOP)/4_1_global_route.odb.sum build/$(TOP)/5_1_global_route.odb.sum build/$(TOP)/5_2_route.odb.sum \
    build/$(TOP)/6_final.odb.sum: $(TOP_BLOCK_LIBS) build/$(TOP)/4_1_htree.spef
build/$(TOP)/6_final.gds.sum: $(foreach lef,$(TOP_BLOCK_LEFS),$(dir $(lef))6_final.gds)

# TOP VIEWS
# The top's own abstract and timing views, as the partitions' are written
$(eval $(call partition_views,$(TOP),$(TOP)))
$(foreach corner,SS TT FF,build/$(TOP)/$(TOP)_$(corner).lib.sum): $(TOP_BLOCK_LIBS)

# ---------------------------------------------------------------------------
# HAND-OFF VIEWS
# ---------------------------------------------------------------------------
# Each level's GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF and the
# constraints of both modes, with a checksum list. A partition's constraints are its
# budgets. The top's folder also takes the H-tree tap report and the flat timing, insertion
# and skew summary of the final databases, which are made again here.
HANDOFF_LEVELS := $(TOP) $(PARTITIONS)
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),build/handoff/$(level)/SHA256SUMS)

define handoff_top_reports
$(MAKE) --no-print-directory htree-report HTREE_DATABASE=build/$(TOP)/6_final.odb > build/$(TOP)/htree_handoff.log 2>&1 \
  || { tail -30 build/$(TOP)/htree_handoff.log; exit 1; }
cp $(HTREE_REPORT) $(1)/htree_taps.txt
$(MAKE) --no-print-directory flat-timing clock-insertion FLAT_STAGE=6_final > $(FLAT_DIR)/handoff.log 2>&1 \
  || { tail -30 $(FLAT_DIR)/handoff.log; exit 1; }
grep -E '^(INPUT|PASS|FAIL|  worst)' $(FLAT_DIR)/6_final/timing_*.log > $(1)/flat_timing.txt
grep -E '^(INPUT|CLOCK|H-TREE|  |PASS|FAIL)' $(FLAT_DIR)/6_final/clock_insertion_SS.log $(FLAT_DIR)/6_final/clock_insertion_FF.log > $(1)/clock_insertion.txt
endef

# A folder holds one design; the files take the design's name, and the constraints are
# those of its level.
handoff_level = $*
build/handoff/%/SHA256SUMS: build/%/6_final.gds build/$$*/$$*.lef \
    $(foreach corner,SS TT FF,build/$$*/$$*_$(corner).lib) build/%/6_final.v build/%/6_final.spef \
    constraints/$$(call folder_level,$$*).func.sdc constraints/$$(call folder_level,$$*).shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp build/$*/6_final.gds $(@D)/$(handoff_level).gds
	cp build/$*/$(handoff_level).lef $(foreach corner,SS TT FF,build/$*/$(handoff_level)_$(corner).lib) $(@D)/
	cp build/$*/6_final.v $(@D)/$(handoff_level).v
	cp build/$*/6_final.spef $(@D)/$(handoff_level).spef
	cp constraints/$(call folder_level,$*).func.sdc $(@D)/$*.func.sdc
	cp constraints/$(call folder_level,$*).shift.sdc $(@D)/$*.shift.sdc
	$(if $(filter $(TOP),$*),$(call handoff_top_reports,$(@D)))
	cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS
	cat $@
