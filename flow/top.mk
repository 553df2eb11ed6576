# ---------------------------------------------------------------------------
# TOP LEVEL: PARTITION VIEWS, SYNTHESIS, FLOORPLAN AND PLACEMENT
# ---------------------------------------------------------------------------
# The partitions enter as their abstracts and timing views, written from their placed
# databases.

include tools/top.mk

emt_top_SDC ?= constraints/emt_top.func.sdc
emt_top_SHIFT_SDC ?= constraints/emt_top.shift.sdc
TOP_BLOCK_LEFS ?= build/emt_way/emt_way.lef build/emt_repair/emt_repair.lef
TOP_BLOCK_LIBS = $(foreach lef,$(TOP_BLOCK_LEFS),$(foreach corner,SS TT FF,$(basename $(lef))_$(corner).lib))
TOP_COMMON := flow/open.tcl flow/settings/kit.tcl flow/settings/emt_top.tcl $(emt_top_SDC)

# The whole design's RTL as its sign-off description lists it. Synthesis builds the top's
# units and keeps the partitions as black boxes.
emt_top_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call top_layout,SCRIPT,LOG): a top stage, with the partitions' abstracts and views
top_layout = FLOW_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" $(call layout,emt_top,$(1),$(2),$(emt_top_SDC))

# PARTITION VIEWS
# A LEF abstract and one Liberty view per corner, each corner in a session of its own. The
# views are written from the functional constraints without the port drivers, because the
# driver on the clock port would be counted into every arc.
.PHONY: partition-views
partition-views: $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
                   $(foreach corner,SS TT FF,build/$(level)/$(level)_$(corner).lib))

define partition_views
build/$(1)/$(1).view.sdc: build/$(1)/$(1).view.sdc.sum
	grep -v '^set_driving_cell' $$($(1)_SDC) > $$@

build/$(1)/$(1).view.sdc.sum: $$($(1)_SDC) FORCE
	$$(stamp)

build/$(1)/$(1).lef: build/$(1)/$(1).lef.sum
	FLOW_VIEW_STAGE=6_final $$(call layout,$(1),flow/abstract.tcl,7_abstract,$$($(1)_SDC))

build/$(1)/$(1).lef.sum: build/$(1)/6_final.odb flow/abstract.tcl flow/open.tcl flow/settings/kit.tcl flow/settings/$(1).tcl FORCE
	$$(stamp)

build/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib.sum
	FLOW_CORNER=$$* FLOW_VIEW_STAGE=6_final $$(call layout,$(1),flow/timing_view.tcl,7_view_$$*,build/$(1)/$(1).view.sdc)

build/$(1)/$(1)_%.lib.sum: build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/$(1).view.sdc flow/timing_view.tcl flow/settings/kit.tcl flow/settings/$(1).tcl FORCE
	$$(stamp)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

# SYNTHESIS
.PHONY: synth-emt_top
synth-emt_top: build/emt_top/1_synth.v

build/emt_top/1_synth.v: build/emt_top/1_synth.v.sum
	mkdir -p $(@D)
	$(call synthesize_top,emt_top)
	grep -E 'FLOW-040|^cells|^registers|^area' build/emt_top/1_synth.log

build/emt_top/1_synth.v.sum: tools/synth_top.tcl $(TOP_COMMON) build/emt_top/rtl.list $(emt_top_RTL) $(filter %_SS.lib,$(TOP_BLOCK_LIBS)) FORCE
	$(stamp)

# FLOORPLAN, SCAN AND POWER GRID
.PHONY: top-floorplan emt_top
top-floorplan: build/emt_top/2_3_pdn.odb signoff/emt_top.bumps.toml
emt_top: build/emt_top/3_3_place.def

build/emt_top/2_1_floorplan.odb: build/emt_top/2_1_floorplan.odb.sum
	$(call top_layout,flow/floorplan_top.tcl,2_1_floorplan)
	grep -E '^(WAYS|REPAIR)' build/emt_top/2_1_floorplan.log

build/emt_top/2_1_floorplan.odb.sum: build/emt_top/1_synth.v flow/floorplan_top.tcl $(TOP_COMMON) $(TOP_BLOCK_LEFS) FORCE
	$(stamp)

build/emt_top/2_2_scan.odb: build/emt_top/2_2_scan.odb.sum
	$(call top_layout,flow/scan_swap.tcl,2_2_scan)

build/emt_top/2_2_scan.odb.sum: build/emt_top/2_1_floorplan.odb flow/scan_swap.tcl $(TOP_COMMON) FORCE
	$(stamp)

build/emt_top/2_3_pdn.odb build/emt_top/2_3_pdn.def &: build/emt_top/2_3_pdn.odb.sum
	$(call top_layout,flow/pdn_top.tcl,2_3_pdn)
	grep -E 'PSM-0040' build/emt_top/2_3_pdn.log
	! grep 'PDN-0252' build/emt_top/2_3_pdn.log

build/emt_top/2_3_pdn.odb.sum: build/emt_top/2_2_scan.odb flow/pdn_top.tcl $(TOP_COMMON) FORCE
	$(stamp)

# PLACEMENT
build/emt_top/3_1_global_place.odb: build/emt_top/3_1_global_place.odb.sum
	$(call top_layout,flow/place_top.tcl,3_1_global_place)
	grep -E '^STATIONS' build/emt_top/3_1_global_place.log

build/emt_top/3_1_global_place.odb.sum: build/emt_top/2_3_pdn.odb flow/place_top.tcl $(TOP_COMMON) $(TOP_BLOCK_LIBS) FORCE
	$(stamp)

build/emt_top/3_2_scan_stitch.odb: build/emt_top/3_2_scan_stitch.odb.sum
	$(call top_layout,flow/scan_stitch_top.tcl,3_2_scan_stitch)
	grep -E '^SCAN' build/emt_top/3_2_scan_stitch.log

build/emt_top/3_2_scan_stitch.odb.sum: build/emt_top/3_1_global_place.odb flow/scan_stitch_top.tcl $(TOP_COMMON) FORCE
	$(stamp)

build/emt_top/3_3_place.odb build/emt_top/3_3_place.def build/emt_top/3_3_place.v build/emt_top/3_3_place.spares &: build/emt_top/3_3_place.odb.sum
	$(call top_layout,flow/place_detail_top.tcl,3_3_place)
	grep -hE '^(CELLS|SETUP)' build/emt_top/3_3_place.log

build/emt_top/3_3_place.odb.sum: build/emt_top/3_2_scan_stitch.odb flow/place_detail_top.tcl flow/spares.tcl flow/settings/spares.tcl \
    $(TOP_COMMON) $(TOP_BLOCK_LIBS) FORCE
	$(stamp)

# EARLY SIGN-OFF ON THE PLACED TOP
.PHONY: early-emt_top
early-emt_top: build/emt_top/3_3_place.def
	signoff run signoff/emt_top.toml --early build/emt_top/3_3_place.def --out build/early_emt_top

# BUMP FEED POINTS FOR SIGN-OFF
signoff/emt_top.bumps.toml: flow/bump_sources.tcl flow/settings/emt_top.tcl
	tclsh flow/bump_sources.tcl
