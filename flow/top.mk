# ---------------------------------------------------------------------------
# TOP LEVEL: PARTITION VIEWS, SYNTHESIS, FLOORPLAN AND PLACEMENT
# ---------------------------------------------------------------------------
# The partitions enter as their abstracts and timing views, written from their placed
# databases.

include tools/top.mk

TOP_BLOCK_LEFS ?= build/$(WAY)/$(WAY).lef build/emt_repair/emt_repair.lef
TOP_BLOCK_LIBS = $(foreach lef,$(TOP_BLOCK_LEFS),$(foreach corner,SS TT FF,$(basename $(lef))_$(corner).lib))
TOP_COMMON := flow/open.tcl flow/settings/kit.tcl $(call level_settings,$(TOP)) $(emt_top_SDC)

# Synthesis takes the whole design's RTL as its sign-off description lists it, builds the
# top's units and keeps the partitions as black boxes.

# $(call top_layout,SCRIPT,LOG): a top stage, with the partitions' abstracts and views
top_layout = FLOW_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" $(call layout,$(TOP),$(1),$(2),$(emt_top_SDC))

# PARTITION VIEWS
# A LEF abstract and one Liberty view per corner, each corner in a session of its own. The
# views are written from the functional constraints without the port drivers, because the
# driver on the clock port would be counted into every arc.
.PHONY: partition-views
partition-views: $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
                   $(foreach corner,SS TT FF,build/$(level)/$(level)_$(corner).lib))

# $(call partition_views,FOLDER,LEVEL)
define partition_views
build/$(1)/$(2).view.sdc: build/$(1)/$(2).view.sdc.sum
	grep -v '^set_driving_cell' $$($(2)_SDC) > $$@

build/$(1)/$(2).view.sdc.sum: $$($(2)_SDC) FORCE
	$$(stamp)

build/$(1)/$(2).lef: build/$(1)/$(2).lef.sum
	FLOW_VIEW_STAGE=6_final $$(call layout,$(1),flow/abstract.tcl,7_abstract,$$($(2)_SDC))

build/$(1)/$(2).lef.sum: build/$(1)/6_final.odb flow/abstract.tcl flow/open.tcl flow/settings/kit.tcl $(call level_settings,$(1)) FORCE
	$$(stamp)

build/$(1)/$(2)_%.lib: build/$(1)/$(2)_%.lib.sum
	FLOW_CORNER=$$* FLOW_VIEW_STAGE=6_final $$(call layout,$(1),flow/timing_view.tcl,7_view_$$*,build/$(1)/$(2).view.sdc)

build/$(1)/$(2)_%.lib.sum: build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/$(2).view.sdc flow/timing_view.tcl flow/settings/kit.tcl $(call level_settings,$(1)) FORCE
	$$(stamp)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level),$(level))))

# SYNTHESIS
.PHONY: synth-emt_top
synth-emt_top: build/$(TOP)/1_synth.v

build/$(TOP)/1_synth.v: build/$(TOP)/1_synth.v.sum
	mkdir -p $(@D)
	$(call synthesize_top,$(TOP))
	grep -E 'FLOW-040|^cells|^registers|^area' build/$(TOP)/1_synth.log

build/$(TOP)/1_synth.v.sum: tools/synth_top.tcl $(TOP_COMMON) build/$(TOP)/rtl.list $($(TOP)_RTL) $(filter %_SS.lib,$(TOP_BLOCK_LIBS)) FORCE
	$(stamp)

# FLOORPLAN, SCAN AND POWER GRID
.PHONY: top-floorplan emt_top
top-floorplan: build/$(TOP)/2_3_pdn.odb signoff/$(TOP).bumps.toml
emt_top: build/$(TOP)/3_3_place.def

build/$(TOP)/2_1_floorplan.odb: build/$(TOP)/2_1_floorplan.odb.sum
	$(call top_layout,flow/floorplan_top.tcl,2_1_floorplan)
	grep -E '^(WAYS|REPAIR)' build/$(TOP)/2_1_floorplan.log

build/$(TOP)/2_1_floorplan.odb.sum: build/$(TOP)/1_synth.v flow/floorplan_top.tcl $(TOP_COMMON) $(TOP_BLOCK_LEFS) FORCE
	$(stamp)

build/$(TOP)/2_2_scan.odb: build/$(TOP)/2_2_scan.odb.sum
	$(call top_layout,flow/scan_swap.tcl,2_2_scan)

build/$(TOP)/2_2_scan.odb.sum: build/$(TOP)/2_1_floorplan.odb flow/scan_swap.tcl $(TOP_COMMON) FORCE
	$(stamp)

build/$(TOP)/2_3_pdn.odb build/$(TOP)/2_3_pdn.def &: build/$(TOP)/2_3_pdn.odb.sum
	$(call top_layout,flow/pdn_top.tcl,2_3_pdn)
	grep -E 'PSM-0040' build/$(TOP)/2_3_pdn.log
	! grep 'PDN-0252' build/$(TOP)/2_3_pdn.log

build/$(TOP)/2_3_pdn.odb.sum: build/$(TOP)/2_2_scan.odb flow/pdn_top.tcl $(TOP_COMMON) FORCE
	$(stamp)

# PLACEMENT
build/$(TOP)/3_1_global_place.odb: build/$(TOP)/3_1_global_place.odb.sum
	$(call top_layout,flow/place_top.tcl,3_1_global_place)
	grep -E '^STATIONS' build/$(TOP)/3_1_global_place.log

build/$(TOP)/3_1_global_place.odb.sum: build/$(TOP)/2_3_pdn.odb flow/place_top.tcl $(TOP_COMMON) $(TOP_BLOCK_LIBS) FORCE
	$(stamp)

build/$(TOP)/3_2_scan_stitch.odb: build/$(TOP)/3_2_scan_stitch.odb.sum
	$(call top_layout,flow/scan_stitch_top.tcl,3_2_scan_stitch)
	grep -E '^SCAN' build/$(TOP)/3_2_scan_stitch.log

build/$(TOP)/3_2_scan_stitch.odb.sum: build/$(TOP)/3_1_global_place.odb flow/scan_stitch_top.tcl $(TOP_COMMON) FORCE
	$(stamp)

build/$(TOP)/3_3_place.odb build/$(TOP)/3_3_place.def build/$(TOP)/3_3_place.v build/$(TOP)/3_3_place.spares &: build/$(TOP)/3_3_place.odb.sum
	$(call top_layout,flow/place_detail_top.tcl,3_3_place)
	grep -hE '^(CELLS|SETUP)' build/$(TOP)/3_3_place.log

build/$(TOP)/3_3_place.odb.sum: build/$(TOP)/3_2_scan_stitch.odb flow/place_detail_top.tcl flow/spares.tcl flow/settings/spares.tcl \
    $(TOP_COMMON) $(TOP_BLOCK_LIBS) FORCE
	$(stamp)

# EARLY SIGN-OFF ON THE PLACED TOP
.PHONY: early-emt_top
early-emt_top: build/$(TOP)/3_3_place.def
	signoff run signoff/$(TOP).toml --early build/$(TOP)/3_3_place.def --out build/early_$(TOP)

# BUMP FEED POINTS FOR SIGN-OFF
signoff/$(TOP).bumps.toml: flow/bump_sources.tcl $(call level_settings,$(TOP))
	tclsh flow/bump_sources.tcl
