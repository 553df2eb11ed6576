# ---------------------------------------------------------------------------
# TOP LEVEL: FLOORPLAN AND POWER GRID
# ---------------------------------------------------------------------------
# The partitions enter as their abstracts. Scan replacement is the partitions' stage.

emt_top_SDC ?= constraints/emt_top.func.sdc
emt_top_SHIFT_SDC ?= constraints/emt_top.shift.sdc
TOP_BLOCK_LEFS := build/emt_way/emt_way.lef build/emt_repair/emt_repair.lef
TOP_COMMON := flow/open.tcl flow/settings/kit.tcl flow/settings/emt_top.tcl

.PHONY: top-floorplan
top-floorplan: build/emt_top/2_3_pdn.odb signoff/emt_top.bumps.toml

build/emt_top/2_1_floorplan.odb: build/emt_top/1_synth.v flow/floorplan_top.tcl $(TOP_COMMON) $(emt_top_SDC) $(TOP_BLOCK_LEFS)
	$(call layout,emt_top,flow/floorplan_top.tcl,2_1_floorplan,$(emt_top_SDC))
	grep -E '^(WAYS|REPAIR)' build/emt_top/2_1_floorplan.log

build/emt_top/2_3_pdn.odb build/emt_top/2_3_pdn.def &: build/emt_top/2_2_scan.odb flow/pdn_top.tcl $(TOP_COMMON)
	$(call layout,emt_top,flow/pdn_top.tcl,2_3_pdn,$(emt_top_SDC))
	grep -E 'PSM-0040' build/emt_top/2_3_pdn.log

# BUMP FEED POINTS FOR SIGN-OFF
signoff/emt_top.bumps.toml: flow/bump_sources.tcl flow/settings/emt_top.tcl
	tclsh flow/bump_sources.tcl
