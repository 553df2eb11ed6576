# ---------------------------------------------------------------------------
# TOP LEVEL: CLOCK TREE
# ---------------------------------------------------------------------------
# The scripted H-tree from the clock pin to the six taps, then the top logic's own tree
# below its tap, with timing repair after it.

include tools/clock.mk

CLOCK_COMMON := flow/settings/clock_top.tcl

.PHONY: top-clock htree-report htree-report-fault
top-clock: build/emt_top/4_cts.def

build/emt_top/4_1_htree.odb: build/emt_top/3_3_place.odb flow/htree_top.tcl $(CLOCK_COMMON) $(TOP_COMMON) $(TOP_BLOCK_LIBS)
	$(call top_layout,flow/htree_top.tcl,4_1_htree)
	grep -E '^HTREE (u_|top)' build/emt_top/4_1_htree.log

build/emt_top/4_cts.odb build/emt_top/4_cts.def &: build/emt_top/4_1_htree.odb flow/cts_top.tcl $(CLOCK_COMMON) $(TOP_COMMON) $(TOP_BLOCK_LIBS)
	$(call top_layout,flow/cts_top.tcl,4_cts)
	cat build/emt_top/reports/4_cts_timing.txt

# TAP REPORT
# On the latest clock stage by default; HTREE_DATABASE names another.
HTREE_DATABASE ?= build/emt_top/4_cts.odb
HTREE_REPORT := build/emt_top/reports/htree_taps.txt

htree-report: $(HTREE_DATABASE) scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p $(dir $(HTREE_REPORT))
	$(call htree_report,$(HTREE_DATABASE),$(HTREE_REPORT),build/emt_top/htree_report.log) \
	  || { cat $(HTREE_REPORT) 2>/dev/null || tail -20 build/emt_top/htree_report.log; exit 1; }
	cat $(HTREE_REPORT)

# The report must fail on a tree whose most folded branch has lost its fold.
htree-report-fault: build/emt_top/4_1_htree.odb tests/cases/htree_short_fold.tcl scripts/report_htree.tcl $(CLOCK_COMMON)
	mkdir -p build/emt_top/cases
	$(call case_layout,emt_top,build/emt_top/4_1_htree.odb,tests/cases/htree_short_fold.tcl,build/emt_top/cases/htree_short_fold.odb)
	! $(call htree_report,build/emt_top/cases/htree_short_fold.odb,build/emt_top/cases/htree_short_fold.txt,build/emt_top/cases/htree_short_fold.log)
	cat build/emt_top/cases/htree_short_fold.txt
	grep -q '^FAIL spread:' build/emt_top/cases/htree_short_fold.txt
