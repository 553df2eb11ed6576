# ---------------------------------------------------------------------------
# TOP LEVEL: CLOCK TREE
# ---------------------------------------------------------------------------
# The scripted H-tree from the clock pin to the six taps, then the top logic's own tree
# below its tap, with timing repair after it.

include tools/clock.mk

CLOCK_COMMON := flow/settings/clock_top.tcl flow/settings/htree_surroundings.tcl
TOP_BLOCK_CLOCKS = $(foreach lef,$(TOP_BLOCK_LEFS),$(dir $(lef))6_final.clock)

.PHONY: top-clock htree-report htree-report-fault
top-clock: build/emt_top/4_cts.def

# The tree's wires are drawn before the other nets are routed, so their extraction passes
# over the other nets' opens. An open on a net of the tree itself fails the stage.
build/emt_top/4_1_htree.odb build/emt_top/4_1_htree.spef &: build/emt_top/4_1_htree.odb.sum
	$(call top_layout,flow/htree_top.tcl,4_1_htree)
	! grep -E '$(HTREE_OPEN_WARNING).* (clk|clock_htree_[a-z0-9_]*) is open' build/emt_top/4_1_htree.log
	grep -E '^HTREE (u_|top|balanced)' build/emt_top/4_1_htree.log

build/emt_top/4_1_htree.odb.sum: build/emt_top/3_3_place.odb flow/htree_top.tcl flow/htree_wires.tcl $(CLOCK_COMMON) $(TOP_COMMON) \
    $(TOP_BLOCK_LIBS) $(TOP_BLOCK_CLOCKS) FORCE
	$(stamp)

build/emt_top/4_cts.odb build/emt_top/4_cts.def &: build/emt_top/4_cts.odb.sum
	$(call top_layout,flow/cts_top.tcl,4_cts)
	cat build/emt_top/reports/4_cts_timing.txt

build/emt_top/4_cts.odb.sum: build/emt_top/4_1_htree.odb build/emt_top/4_1_htree.spef flow/htree_wires.tcl flow/cts_top.tcl flow/scan_restitch.tcl \
    flow/settings/backend.tcl tools/backend.mk $(CLOCK_COMMON) $(TOP_COMMON) $(TOP_BLOCK_LIBS) \
    $(TOP_BLOCK_CLOCKS) FORCE
	$(stamp)

# TAP REPORT
# On the latest clock stage by default; HTREE_DATABASE names another.
HTREE_DATABASE ?= build/emt_top/4_cts.odb
HTREE_REPORT := build/emt_top/reports/htree_taps.txt
# A routed database is read with its extracted parasitics.
HTREE_PARASITICS = $(if $(filter %/6_final.odb,$(HTREE_DATABASE)),$(HTREE_DATABASE:.odb=.spef))
export HTREE_PARASITICS

htree-report: $(HTREE_DATABASE) scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p $(dir $(HTREE_REPORT))
	$(call htree_report,$(HTREE_DATABASE),$(HTREE_REPORT),build/emt_top/htree_report.log) \
	  || { cat $(HTREE_REPORT) 2>/dev/null || tail -20 build/emt_top/htree_report.log; exit 1; }
	cat $(HTREE_REPORT)

# SURROUNDINGS OF THE TREE
# Writes what the other wires of the final layout added to each tap into the clock
# settings, for the next build's balancing. HTREE_RUN names the run that built the layout.
.PHONY: htree-surroundings
htree-surroundings:
	test -n "$(HTREE_RUN)" || { echo "HTREE_RUN names the run of the final layout"; exit 1; }
	$(MAKE) --no-print-directory htree-report HTREE_DATABASE=build/emt_top/6_final.odb
	tclsh scripts/htree_surroundings.tcl $(HTREE_REPORT) $(HTREE_RUN)

# The report must fail on a tree whose drawn wire takes a long detour on one branch.
htree-report-fault: build/emt_top/4_1_htree.odb build/emt_top/4_1_htree.spef tests/cases/htree_detour.tcl scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p build/emt_top/cases
	cp build/emt_top/4_1_htree.spef build/emt_top/cases/4_1_htree.spef
	$(call case_layout,emt_top,build/emt_top/4_1_htree.odb,tests/cases/htree_detour.tcl,build/emt_top/cases/htree_detour.odb)
	! $(call htree_report,build/emt_top/cases/htree_detour.odb,build/emt_top/cases/htree_detour.txt,build/emt_top/cases/htree_detour.log)
	cat build/emt_top/cases/htree_detour.txt
	grep -q '^FAIL spread:' build/emt_top/cases/htree_detour.txt

# ---------------------------------------------------------------------------
# TOP LEVEL: ROUTING AND GDS
# ---------------------------------------------------------------------------
# After its own tree the top takes the partitions' stages, with the partitions' views, and
# its GDS takes in theirs.
.PHONY: backend-emt_top
backend-emt_top: build/emt_top/6_final.gds build/emt_top/6_final.v

build/emt_top/4_1_global_route.odb.sum build/emt_top/5_1_global_route.odb.sum build/emt_top/5_2_route.odb.sum \
    build/emt_top/6_final.odb.sum: $(TOP_BLOCK_LIBS) build/emt_top/4_1_htree.spef
build/emt_top/6_final.gds.sum: $(foreach lef,$(TOP_BLOCK_LEFS),$(dir $(lef))6_final.gds)

# TOP VIEWS
# The top's own abstract and timing views, as the partitions' are written
$(eval $(call partition_views,emt_top))
$(foreach corner,SS TT FF,build/emt_top/emt_top_$(corner).lib.sum): $(TOP_BLOCK_LIBS)

# ---------------------------------------------------------------------------
# HAND-OFF VIEWS
# ---------------------------------------------------------------------------
# Each level's GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF and the
# constraints of both modes, with a checksum list. A partition's constraints are its
# budgets. The top's folder also takes the H-tree tap report and the flat timing, insertion
# and skew summary of the final databases, which are made again here.
HANDOFF_LEVELS := emt_top $(PARTITIONS)
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),build/handoff/$(level)/SHA256SUMS)

define handoff_top_reports
$(MAKE) --no-print-directory htree-report HTREE_DATABASE=build/emt_top/6_final.odb > build/emt_top/htree_handoff.log 2>&1 \
  || { tail -30 build/emt_top/htree_handoff.log; exit 1; }
cp $(HTREE_REPORT) $(1)/htree_taps.txt
$(MAKE) --no-print-directory flat-timing clock-insertion FLAT_STAGE=6_final > build/flat/handoff.log 2>&1 \
  || { tail -30 build/flat/handoff.log; exit 1; }
grep -E '^(INPUT|PASS|FAIL|  worst)' build/flat/6_final/timing_*.log > $(1)/flat_timing.txt
grep -E '^(INPUT|CLOCK|H-TREE|  |PASS|FAIL)' build/flat/6_final/clock_insertion_SS.log build/flat/6_final/clock_insertion_FF.log > $(1)/clock_insertion.txt
endef

build/handoff/%/SHA256SUMS: build/%/6_final.gds build/$$*/$$*.lef $(foreach corner,SS TT FF,build/$$*/$$*_$(corner).lib) build/%/6_final.v build/%/6_final.spef constraints/%.func.sdc constraints/%.shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp build/$*/6_final.gds $(@D)/$*.gds
	cp build/$*/$*.lef $(foreach corner,SS TT FF,build/$*/$*_$(corner).lib) $(@D)/
	cp build/$*/6_final.v $(@D)/$*.v
	cp build/$*/6_final.spef $(@D)/$*.spef
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(@D)/
	$(if $(filter emt_top,$*),$(call handoff_top_reports,$(@D)))
	cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS
	cat $@
