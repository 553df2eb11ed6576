# ---------------------------------------------------------------------------
# HARDENED PARTITIONS: CLOCK TREE TO GDS
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own. The final database and
# DEF are written before extraction, and the GDS is streamed from the DEF with the cells'
# layouts.

include tools/backend.mk

BACKEND_COMMON := flow/open_corners.tcl flow/htree_wires.tcl flow/settings/kit.tcl flow/settings/backend.tcl $$(call level_settings,$$*) $$($$*_SDC)

.PHONY: backend $(addprefix backend-,$(PARTITIONS))
backend: $(addprefix backend-,$(PARTITIONS))
$(addprefix backend-,$(PARTITIONS)): backend-%: build/%/6_final.gds build/%/6_final.v

# CLOCK TREE AND TIMING REPAIR
build/%/4_cts.odb: build/%/4_cts.odb.sum
	$(call layout,$*,flow/cts_partition.tcl,4_cts,$($*_SDC))
	grep -E '^(CLOCK|SRAM CLOCK|HOLD|SLACK)' build/$*/4_cts.log

build/%/4_cts.odb.sum: build/%/3_3_place.odb flow/cts_partition.tcl flow/scan_restitch.tcl flow/settings/spares.tcl tools/backend.mk $(BACKEND_COMMON) FORCE
	$(stamp)

# GLOBAL ROUTE, REPAIR ON ITS WIRES, FILLER
build/%/5_1_global_route.odb: build/%/5_1_global_route.odb.sum
	$(call layout,$*,flow/route_global.tcl,5_1_global_route,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK)|GRT-9011' build/$*/5_1_global_route.log

build/%/5_1_global_route.odb.sum: build/%/4_cts.odb flow/route_global.tcl $(BACKEND_COMMON) FORCE
	$(stamp)

# DETAILED ROUTE
build/%/5_2_route.odb: build/%/5_2_route.odb.sum
	$(call layout,$*,flow/route_detail.tcl,5_2_route,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK|ROUTE)' build/$*/5_2_route.log

build/%/5_2_route.odb.sum: build/%/5_1_global_route.odb flow/route_detail.tcl $(BACKEND_COMMON) FORCE
	$(stamp)

# FINAL DATABASE, NETLIST AND EXTRACTED TIMING
# The setup ECO, where a level's settings ask for it, changes the final database in place.
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final.files &: build/%/6_final.odb.sum
	$(call layout,$*,flow/finish.tcl,6_final,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK)' build/$*/6_final.log
	$(call layout,$*,flow/eco_setup.tcl,6_eco,$($*_SDC))
	grep -E '^(ECO|SLACK)' build/$*/6_eco.log

# A stamp that the targets of a group share is an explicit rule for each level, because
# make remakes the later targets of a group whose stamp it finds only through a pattern.
$(foreach level,$(PARTITIONS) $(TOP),build/$(level)/6_final.odb.sum): build/%/6_final.odb.sum: build/%/5_2_route.odb flow/finish.tcl flow/eco_setup.tcl \
    $(BACKEND_COMMON) FORCE
	$(stamp)

# TREE DEPTH
# The final clock arrivals at the flip-flops, which the top matches its levels to
build/%/6_final.clock: build/%/6_final.clock.sum
	grep '^CLOCK 6_final' build/$*/6_final.log > $@

build/%/6_final.clock.sum: build/%/6_final.odb FORCE
	$(stamp)

# GDS
# The cells' layouts come from the kit; an SRAM, which has none, stays an empty cell.
build/%/6_final.gds: build/%/6_final.gds.sum
	$(PYTHON_EXE) flow/gds.py build/$*/6_final.files build/$*/6_final.def $@ > build/$*/6_gds.log 2>&1 \
	  || { tail -20 build/$*/6_gds.log; exit 1; }
	tail -2 build/$*/6_gds.log

build/%/6_final.gds.sum: build/%/6_final.def build/%/6_final.files flow/gds.py FORCE
	$(stamp)
