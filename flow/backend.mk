# ---------------------------------------------------------------------------
# HARDENED PARTITIONS: CLOCK TREE TO GDS
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own. The final database and
# DEF are written before extraction, and the GDS is streamed from the DEF with the cells'
# layouts.

include tools/backend.mk

BACKEND_COMMON := flow/open_corners.tcl flow/settings/kit.tcl flow/settings/backend.tcl flow/settings/$$*.tcl

.PHONY: backend $(addprefix backend-,$(PARTITIONS))
backend: $(addprefix backend-,$(PARTITIONS))
$(addprefix backend-,$(PARTITIONS)): backend-%: build/%/6_final.gds build/%/6_final.v

# CLOCK TREE AND TIMING REPAIR
build/%/4_cts.odb: build/%/3_3_place.odb flow/cts_partition.tcl tools/backend.mk $(BACKEND_COMMON) $$($$*_SDC)
	$(call layout,$*,flow/cts_partition.tcl,4_cts,$($*_SDC))
	grep -E '^(CLOCK|SRAM CLOCK|HOLD|SLACK)' build/$*/4_cts.log

# GLOBAL ROUTE, REPAIR ON ITS WIRES, FILLER
build/%/5_1_global_route.odb: build/%/4_cts.odb flow/route_global.tcl $(BACKEND_COMMON)
	$(call layout,$*,flow/route_global.tcl,5_1_global_route,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK)|GRT-9011' build/$*/5_1_global_route.log

# DETAILED ROUTE
build/%/5_2_route.odb: build/%/5_1_global_route.odb flow/route_detail.tcl $(BACKEND_COMMON)
	$(call layout,$*,flow/route_detail.tcl,5_2_route,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK|ROUTE)' build/$*/5_2_route.log

# FINAL DATABASE, NETLIST AND EXTRACTED TIMING
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final.files &: build/%/5_2_route.odb flow/finish.tcl $(BACKEND_COMMON)
	$(call layout,$*,flow/finish.tcl,6_final,$($*_SDC))
	grep -E '^(CLOCK|HOLD|SLACK)' build/$*/6_final.log

# TREE DEPTH
# The final clock arrivals at the flip-flops, which the top matches its levels to
build/%/6_final.clock: build/%/6_final.odb
	grep '^CLOCK 6_final' build/$*/6_final.log > $@

# GDS
# The cells' layouts come from the kit; an SRAM, which has none, stays an empty cell.
build/%/6_final.gds: build/%/6_final.def build/%/6_final.files flow/gds.py
	$(PYTHON_EXE) flow/gds.py build/$*/6_final.files build/$*/6_final.def $@ > build/$*/6_gds.log 2>&1 \
	  || { tail -20 build/$*/6_gds.log; exit 1; }
	tail -2 build/$*/6_gds.log
