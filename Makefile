SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
# No file is intermediate, so that make judges each one by its own stamp and keeps it.
.NOTINTERMEDIATE:

include tools/tools.mk
.DEFAULT_GOAL := partitions

# OUTLINE
# The top is laid out in the strip, or with OUTLINE=quad in the quad outline. Each outline
# builds its top in a folder of its own and keeps its checks apart, and both take the same
# partitions.
OUTLINE ?= strip
export FLOW_OUTLINE := $(OUTLINE)
OUTLINE_SUFFIX := $(if $(filter strip,$(OUTLINE)),,_$(OUTLINE))

# SLOTS PER BUCKET
# The table has four slots per bucket, or with SLOTS=3 three: the three-slot derivative,
# whose way and top are levels of their own, built in folders of their own and named
# emt_way_s3 and emt_top_s3. The repair partition serves both. The derivative has the
# strip outline only.
SLOTS ?= 4
export FLOW_SLOTS := $(SLOTS)
ifeq ($(filter 3 4,$(SLOTS)),)
$(error SLOTS is 3 or 4)
endif
ifeq ($(SLOTS)$(OUTLINE),3quad)
$(error the three-slot derivative has the strip outline only)
endif
SLOTS_SUFFIX := $(if $(filter 3,$(SLOTS)),_s3)
TOP := emt_top$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)
WAY := emt_way$(SLOTS_SUFFIX)

# A level's build folder in this outline and size, the level that a folder holds, and its
# settings. A folder is named after the design that it holds.
level_dir = build/$(if $(filter emt_top,$(1)),$(TOP),$(if $(filter emt_way,$(1)),$(WAY),$(1)))
folder_level = $(patsubst emt_way_%,emt_way,$(patsubst emt_top_%,emt_top,$(1)))
level_settings = flow/settings/$(call folder_level,$(1)).tcl $(if $(filter-out $(1),$(call folder_level,$(1))),flow/settings/$(1).tcl)
include flow/stamps.mk

# ---------------------------------------------------------------------------
# HARDENED PARTITIONS: SYNTHESIS TO PLACEMENT
# ---------------------------------------------------------------------------

PARTITIONS := $(WAY) emt_repair

# RTL files and defines as the design description of each folder lists them for sign-off.
# The four-slot top is described in design.json, every other design in designs/.
design_json = $(firstword $(wildcard designs/$(1).json) design.json)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))'))['files']))")
design_defines = $(shell python3 -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))')).get('defines') or []))")
DESIGN_FOLDERS := emt_way emt_way_s3 emt_repair emt_top emt_top_quad emt_top_s3
$(foreach folder,$(DESIGN_FOLDERS),$(eval $(folder)_RTL ?= $$(call design_files,$(folder))))
$(foreach folder,$(DESIGN_FOLDERS),$(eval $(folder)_DEFINES ?= $$(call design_defines,$(folder))))
$(foreach folder,$(DESIGN_FOLDERS),$(eval $(folder)_SDC ?= constraints/$(call folder_level,$(folder)).func.sdc))
$(foreach folder,$(DESIGN_FOLDERS),$(eval $(folder)_SHIFT_SDC ?= constraints/$(call folder_level,$(folder)).shift.sdc))

# Every stage reads the functional constraints as it opens its database.
FLOW_COMMON := flow/open.tcl flow/settings/kit.tcl $$(call level_settings,$$*) $$($$*_SDC)

.PHONY: partitions $(PARTITIONS) $(addprefix synth-,$(PARTITIONS))
partitions: $(PARTITIONS)
$(PARTITIONS): %: build/%/3_3_place.def
$(addprefix synth-,$(PARTITIONS)): synth-%: build/%/1_synth.v

# The file list is kept, so that a file taken out of it also starts synthesis again.
build/%/rtl.list: FORCE
	mkdir -p $(@D)
	echo '$($*_RTL)' | cmp -s - $@ || echo '$($*_RTL)' > $@

build/%/1_synth.v: build/%/1_synth.v.sum
	mkdir -p $(@D)
	$(call synthesize,$*)
	grep -E 'FLOW-040|^cells|^registers|^area' build/$*/1_synth.log

build/%/1_synth.v.sum: tools/synth.tcl flow/settings/kit.tcl $$(call level_settings,$$*) build/%/rtl.list $$($$*_RTL) $$($$*_SDC) FORCE
	$(stamp)

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.odb.sum
	$(call layout,$*,flow/floorplan_$(subst emt_,,$(call folder_level,$*)).tcl,2_1_floorplan,$($*_SDC))
	grep -E '^(PARTITION|SRAM ROW)' build/$*/2_1_floorplan.log

build/%/2_1_floorplan.odb.sum: build/%/1_synth.v flow/floorplan_$$(subst emt_,,$$(call folder_level,$$*)).tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/2_2_scan.odb: build/%/2_2_scan.odb.sum
	$(call layout,$*,flow/scan_swap.tcl,2_2_scan,$($*_SDC))

build/%/2_2_scan.odb.sum: build/%/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/2_3_pdn.odb: build/%/2_3_pdn.odb.sum
	$(call layout,$*,flow/pdn_partition.tcl,2_3_pdn,$($*_SDC))

build/%/2_3_pdn.odb.sum: build/%/2_2_scan.odb flow/pdn_partition.tcl $(FLOW_COMMON) FORCE
	$(stamp)

# Pins follow the grid, so that they keep off its straps.
build/%/2_4_pins.odb: build/%/2_4_pins.odb.sum
	$(call layout,$*,flow/pins_$(subst emt_,,$(call folder_level,$*)).tcl,2_4_pins,$($*_SDC))

build/%/2_4_pins.odb.sum: build/%/2_3_pdn.odb flow/pins_$$(subst emt_,,$$(call folder_level,$$*)).tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/3_1_global_place.odb: build/%/3_1_global_place.odb.sum
	$(call layout,$*,flow/place.tcl,3_1_global_place,$($*_SDC))

build/%/3_1_global_place.odb.sum: build/%/2_4_pins.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/3_2_scan_stitch.odb: build/%/3_2_scan_stitch.odb.sum
	$(call layout,$*,flow/scan_stitch.tcl,3_2_scan_stitch,$($*_SDC))

build/%/3_2_scan_stitch.odb.sum: build/%/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/3_3_place.odb build/%/3_3_place.def build/%/3_3_place.v build/%/3_3_place.spares &: build/%/3_3_place.odb.sum
	$(call layout,$*,flow/place_detail.tcl,3_3_place,$($*_SDC))
	cat build/$*/reports/3_place_worst_slack.txt build/$*/reports/3_place_tns.txt

# A stamp that the targets of a group share is an explicit rule for each level, because
# make remakes the later targets of a group whose stamp it finds only through a pattern.
$(foreach level,$(PARTITIONS),build/$(level)/3_3_place.odb.sum): build/%/3_3_place.odb.sum: build/%/3_2_scan_stitch.odb flow/place_detail.tcl flow/spares.tcl \
    flow/settings/spares.tcl $(FLOW_COMMON) FORCE
	$(stamp)

# GLOBAL ROUTE
# Any level routes from its placement. The route check holds it to no overflow, and in the
# way to none in the SRAM pin channels, and reports their usage.
.PHONY: $(addprefix groute-,$(PARTITIONS) $(TOP))
$(addprefix groute-,$(PARTITIONS) $(TOP)): groute-%: build/%/4_1_global_route.odb
	$(call layout,$*,scripts/check_global_route.tcl,check_global_route,$($*_SDC))
	grep -E '^(LAYER|CHANNEL|  |PASS|FAIL|SKIP)' build/$*/check_global_route.log

build/%/4_1_global_route.odb build/%/4_1_global_route.def build/%/4_1_congestion_map.txt &: build/%/4_1_global_route.odb.sum
	$(call layout,$*,flow/global_route.tcl,4_1_global_route,$($*_SDC))
	grep -A 10 'GRT-0096' build/$*/4_1_global_route.log

$(foreach level,$(PARTITIONS) $(TOP),build/$(level)/4_1_global_route.odb.sum): build/%/4_1_global_route.odb.sum: build/%/3_3_place.odb \
    flow/global_route.tcl $(FLOW_COMMON) FORCE
	$(stamp)

# CHECKS OF THE PLACED PARTITIONS
.PHONY: $(addprefix check-constraints-,$(PARTITIONS)) $(addprefix check-floorplan-,$(PARTITIONS))
$(addprefix check-constraints-,$(PARTITIONS)): check-constraints-%: build/%/3_3_place.odb
	$(call layout,$*,flow/check_constraints.tcl,check_func,$($*_SDC))
	$(call layout,$*,flow/check_constraints.tcl,check_shift,$($*_SHIFT_SDC))
	grep -h '^CONSTRAINTS' build/$*/check_func.log build/$*/check_shift.log

$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%: build/%/3_3_place.odb
	$(call layout,$*,scripts/check_floorplan.tcl,check_floorplan,$($*_SDC))
	grep -E '^(PASS|FAIL)' build/$*/check_floorplan.log

# CHECKS SEEN TO FAIL
# Each check of the flow runs once on an input with deliberate faults and must fail on
# every one of them.
FLOORPLAN_CHECKS := utilization macros keep-outs pin-sides pin-clearance macro-orientation scan-chains routing-layers \
                    supply-pins

.PHONY: check-faults check-floorplan-faults check-constraints-faults equivalence-faults check-route-faults
check-faults: check-floorplan-faults check-constraints-faults equivalence-faults check-route-faults

check-floorplan-faults: build/emt_way/3_3_place.odb tests/cases/floorplan_faults.tcl
	$(call layout,emt_way,tests/cases/floorplan_faults.tcl,case_floorplan_faults,$(emt_way_SDC))
	$(call layout_fails,emt_way,scripts/check_floorplan.tcl,case_check_floorplan,$(emt_way_SDC),CHECK_DATABASE=build/emt_way/case_floorplan_faults.odb)
	for check in $(FLOORPLAN_CHECKS); do \
	  grep "^FAIL $$check:" build/emt_way/case_check_floorplan.log; \
	done

check-route-faults: build/emt_way/3_3_place.odb tests/cases/pin_channel_blocked.tcl
	$(call layout,emt_way,tests/cases/pin_channel_blocked.tcl,case_pin_channel_blocked,$(emt_way_SDC))
	$(call layout_fails,emt_way,scripts/check_global_route.tcl,case_check_global_route,$(emt_way_SDC),CHECK_DATABASE=build/emt_way/case_pin_channel_blocked.odb)
	grep '^FAIL pin-channels:' build/emt_way/case_check_global_route.log

check-constraints-faults: build/emt_way/3_3_place.odb tests/cases/emt_way_unmatched.sdc tests/cases/emt_way_unconstrained.sdc
	$(call layout_fails,emt_way,flow/check_constraints.tcl,case_unmatched,tests/cases/emt_way_unmatched.sdc)
	grep 'did not read cleanly' build/emt_way/case_unmatched.log
	$(call layout_fails,emt_way,flow/check_constraints.tcl,case_unconstrained,tests/cases/emt_way_unconstrained.sdc)
	grep 'check_setup found gaps' build/emt_way/case_unconstrained.log

equivalence-faults: build/emt_way/3_3_place.v tests/cases/netlist_mutant.tcl
	mkdir -p build/emt_way/cases
	tclsh tests/cases/netlist_mutant.tcl build/emt_way/3_3_place.v build/emt_way/cases/netlist_mutant.v
	! $(call prove,emt_way,build/emt_way/cases/netlist_mutant.v) | tee build/emt_way/cases/netlist_mutant.log
	grep '^DIFFERENT' build/emt_way/cases/netlist_mutant.log

.PHONY: $(addprefix equivalence-,$(PARTITIONS))
$(addprefix equivalence-,$(PARTITIONS)): equivalence-%: build/%/3_3_place.v
	$(call prove,$*,build/$*/3_3_place.v)

# CONTINUOUS INTEGRATION: FLOW
# Both partitions through placement, their constraints, floorplan targets and equivalence,
# and the checks on their faulty inputs. The placed DEF files serve the early sign-off run.
.PHONY: ci-flow
ci-flow: $(addprefix check-constraints-,$(PARTITIONS)) $(addprefix check-floorplan-,$(PARTITIONS)) \
         $(addprefix equivalence-,$(PARTITIONS)) check-faults

# RELEASE 1.2'S NETLISTS
# The repair partition's and the top's RTL against release 1.2's ECO'd final netlists, which
# make signoff at that release's commit builds into RELEASE_1_2_BUILD.
RELEASE_1_2_BUILD ?=
RELEASE_1_2_LEFS = $(RELEASE_1_2_BUILD)/emt_way/emt_way.lef $(RELEASE_1_2_BUILD)/emt_repair/eco/emt_repair.lef

.PHONY: equivalence-release-1.2
equivalence-release-1.2:
	test -d "$(RELEASE_1_2_BUILD)/emt_top/eco" || { echo "no build of release 1.2 in '$(RELEASE_1_2_BUILD)'"; exit 1; }
	mkdir -p build/emt_repair build/emt_top
	$(call prove_built,emt_repair,$(RELEASE_1_2_BUILD)/emt_repair/eco/6_final.v,$(RELEASE_1_2_BUILD)/emt_repair/eco/stages)
	FLOW_BLOCK_LEFS="$(RELEASE_1_2_LEFS)" \
	  $(call prove_built,emt_top,$(RELEASE_1_2_BUILD)/emt_top/eco/6_final.v,$(RELEASE_1_2_BUILD)/emt_top/eco/stages)

# RELEASE 1.3'S NETLISTS
# The partitions' RTL against release 1.3's final netlists, which make signoff at that
# release's commit builds into RELEASE_1_3_BUILD.
RELEASE_1_3_BUILD ?=

.PHONY: equivalence-release-1.3
equivalence-release-1.3:
	test -f "$(RELEASE_1_3_BUILD)/emt_way/6_final.v" || { echo "no build of release 1.3 in '$(RELEASE_1_3_BUILD)'"; exit 1; }
	mkdir -p build/emt_way build/emt_repair
	$(call prove_built,emt_way,$(RELEASE_1_3_BUILD)/emt_way/6_final.v,$(RELEASE_1_3_BUILD)/emt_way/stages)
	$(call prove_built,emt_repair,$(RELEASE_1_3_BUILD)/emt_repair/6_final.v,$(RELEASE_1_3_BUILD)/emt_repair/stages)

# RELEASE 1.5'S NETLIST OF THE QUAD
# The quad's top has a cell name of its own since release 1.6. Its RTL is proved against
# release 1.5's final quad netlist, which make signoff at that release's commit builds into
# RELEASE_1_5_BUILD, with the netlist's module renamed to match.
RELEASE_1_5_BUILD ?=

.PHONY: equivalence-release-1.5
equivalence-release-1.5:
	test -f "$(RELEASE_1_5_BUILD)/emt_top_quad/6_final.v" || { echo "no build of release 1.5 in '$(RELEASE_1_5_BUILD)'"; exit 1; }
	mkdir -p build/emt_top_quad/release_1_5
	sed -E '1s/^module emt_top \(/module emt_top_quad (/' $(RELEASE_1_5_BUILD)/emt_top_quad/6_final.v \
	  > build/emt_top_quad/release_1_5/6_final.v
	grep -q '^module emt_top_quad (' build/emt_top_quad/release_1_5/6_final.v
	FLOW_BLOCK_LEFS="$(RELEASE_1_5_BUILD)/emt_way/emt_way.lef $(RELEASE_1_5_BUILD)/emt_repair/emt_repair.lef" \
	  $(call prove_built,emt_top_quad,build/emt_top_quad/release_1_5/6_final.v,$(RELEASE_1_5_BUILD)/emt_top_quad/stages)

.PHONY: FORCE clean-flow
clean-flow:
	rm -rf $(addprefix build/,$(PARTITIONS))

# ---------------------------------------------------------------------------
# TOP LEVEL, FOUR-STATE RESET CHECK AND PROTOCOL MODELS
# ---------------------------------------------------------------------------
include flow/top.mk
include flow/backend.mk
include tools/xprop.mk
include model/model.mk
include flow/checks.mk
include flow/parasitics.mk
include flow/clock_top.mk
include flow/flat.mk
include flow/power.mk
include flow/queue.mk
include flow/streams.mk
include flow/proofs.mk

# ---------------------------------------------------------------------------
# PICTURES
# ---------------------------------------------------------------------------
# Each placed and routed level, and the way's congestion at global route, drawn small
# enough to keep in runs/images. The viewer reads the layouts as DEF.
OPENROAD ?= openroad
PICTURES := $(addprefix runs/images/,emt_way_placed.png emt_repair_placed.png emt_top_placed.png \
              emt_way_congestion.png emt_way_routed.png emt_repair_routed.png emt_top_routed.png emt_top_gds.png \
              emt_top_quad_placed.png emt_top_quad_routed.png emt_top_quad_gds.png)
# The three-slot derivative's, made in a make of its size
PICTURES_S3 := $(addprefix runs/images/,emt_way_s3_placed.png emt_way_s3_congestion.png emt_way_s3_routed.png \
                 emt_top_s3_placed.png emt_top_s3_routed.png emt_top_s3_gds.png)
PICTURE_WIDTH_emt_way := 600
PICTURE_WIDTH_emt_way_s3 := 520
PICTURE_WIDTH_emt_repair := 260
PICTURE_WIDTH_emt_top := 1200

.PHONY: pictures
pictures: $(if $(filter 3,$(SLOTS)),$(PICTURES_S3),$(PICTURES))

# $(call picture,FOLDER,DEF,WIDTH,ENVIRONMENT)
define picture
mkdir -p $(@D)
env $(4) FLOW_OUTLINE=$(if $(filter emt_top_quad,$(1)),quad,strip) FLOW_SLOTS=$(if $(filter %_s3,$(1)),3,4) \
  PICTURE_LEVEL=$(call folder_level,$(1)) PICTURE_DEF=$(2) PICTURE_WIDTH=$(3) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
  timeout 300 $(OPENROAD) -gui -exit -no_init scripts/picture.tcl > build/$(1)/$(basename $(@F)).log 2>&1 \
  || { tail -20 build/$(1)/$(basename $(@F)).log; exit 1; }
endef

# The pictures' stamps are kept in build/images. Each outline's top has its own pictures.
define top_pictures
runs/images/$(1)_placed.png: build/images/$(1)_placed.png.sum
	$$(call picture,$(1),build/$(1)/3_3_place.def,$$(PICTURE_WIDTH_emt_top))

build/images/$(1)_placed.png.sum: build/$(1)/3_3_place.def $$(TOP_BLOCK_LEFS) scripts/picture.tcl FORCE
	$$(stamp)

runs/images/$(1)_routed.png: build/images/$(1)_routed.png.sum
	$$(call picture,$(1),build/$(1)/6_final.def,$$(PICTURE_WIDTH_emt_top),PICTURE_ROUTED=1)

build/images/$(1)_routed.png.sum: build/$(1)/6_final.def $$(TOP_BLOCK_LEFS) scripts/picture.tcl FORCE
	$$(stamp)

# The merged GDS of the top, with the partitions' layouts and the SRAMs' outlines
runs/images/$(1)_gds.png: build/images/$(1)_gds.png.sum
	$$(PYTHON_EXE) scripts/picture_gds.py build/$(1)/6_final.gds $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $$@ 1000

build/images/$(1)_gds.png.sum: build/$(1)/6_final.gds scripts/picture_gds.py FORCE
	$$(stamp)
endef
$(foreach folder,emt_top emt_top_quad emt_top_s3,$(eval $(call top_pictures,$(folder))))

runs/images/%_routed.png: build/images/%_routed.png.sum
	$(call picture,$*,build/$*/6_final.def,$(PICTURE_WIDTH_$*),PICTURE_ROUTED=1)

build/images/%_routed.png.sum: build/%/6_final.def scripts/picture.tcl FORCE
	$(stamp)

runs/images/%_placed.png: build/images/%_placed.png.sum
	$(call picture,$*,build/$*/3_3_place.def,$(PICTURE_WIDTH_$*))

build/images/%_placed.png.sum: build/%/3_3_place.def scripts/picture.tcl FORCE
	$(stamp)

runs/images/%_congestion.png: build/images/%_congestion.png.sum
	$(call picture,$*,build/$*/4_1_global_route.def,$(PICTURE_WIDTH_$*),PICTURE_CONGESTION=build/$*/4_1_congestion_map.txt)

build/images/%_congestion.png.sum: build/%/4_1_global_route.def build/%/4_1_congestion_map.txt scripts/picture.tcl FORCE
	$(stamp)

# ---------------------------------------------------------------------------
# EARLY SIGN-OFF AND CONTINUOUS INTEGRATION
# ---------------------------------------------------------------------------
# The early run holds each placed level's constraints and taps to the specification.
.PHONY: early $(addprefix early-,$(PARTITIONS))
early: $(addprefix early-,$(PARTITIONS)) early-emt_top
$(addprefix early-,$(PARTITIONS)): early-%: build/%/3_3_place.def
	signoff run signoff/$*.toml --early build/$*/3_3_place.def --out build/early_$*

# The bench, its mutants, its coverage and the design description need the partitions'
# views, because the top takes the partitions as hardened blocks.
.PHONY: function
function: partition-views
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/function$(SLOTS_SUFFIX)

# ---------------------------------------------------------------------------
# SIGN-OFF
# ---------------------------------------------------------------------------
# Every level to GDS and its views, in the strip and the quad outline and in the three-slot
# derivative, the sign-off command on each level in turn (the partitions first, since the
# tops take their runs), then the project's own checks on the final databases of each build:
# flat timing, insertion and skew, the H-tree taps, the targets, the scan shift through the
# final netlists, the four-state run and the power report with the workload power targets,
# and last the hand-off set. All of them run, and any miss fails the target at the end. A run
# writes the sign-off figures to the record in runs/. RELEASE=1 runs the sign-off command's
# release bars instead, which compare the figures with that record.

SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)
# Each build as outline and slots
SIGNOFF_BUILDS := strip:4 quad:4 strip:3
SIGNOFF_LEVELS := emt_way emt_way_s3 emt_repair emt_top emt_top_quad emt_top_s3
# The faulty cases of the power report and the stacked drop read no layout of their own, so
# they run once, as do the repair queue's unit test, the comparison of the ports' streams with
# release 1.8 and the unit proofs against release 1.8, which read the RTL. The four-state run reads the RTL, so it runs once for each size.
SIGNOFF_CHECKS := flat-timing clock-insertion htree-report check-floorplan-top check-targets check-targets-final check-spares scan-shift \
                  power-report ir-stacked
SIGNOFF_CHECKS_ONCE := power-report-selftest ir-stacked-selftest queue-test queue-test-selftest stream-compare \
                       stream-compare-selftest unit-proofs unit-proofs-selftest
# Workload power targets: release 1.3's for four slots, and the plan's prediction plus 10%
# for three
POWER_TARGETS_4 := --way-target-mw 21.5 --block-target-mw 92.0
POWER_TARGETS_3 := --way-target-mw 15.25 --block-target-mw 72.0
SIGNOFF_STAGES := FLAT_STAGE=6_final SCAN_STAGE=6_final HTREE_STAGE=6_final
SIGNOFF_VIEWS := $(foreach folder,$(HANDOFF_LEVELS),build/$(folder)/6_final.gds build/$(folder)/$(folder).lef \
                   $(foreach corner,SS TT FF,build/$(folder)/$(folder)_$(corner).lib) build/$(folder)/6_final.v \
                   build/$(folder)/6_final.spef)

.PHONY: signoff signoff-views
signoff-views: $(SIGNOFF_VIEWS)

signoff: signoff-views
	status=0; \
	for build in $(filter-out $(OUTLINE):$(SLOTS),$(SIGNOFF_BUILDS)); do \
	  $(MAKE) --no-print-directory signoff-views OUTLINE=$${build%:*} SLOTS=$${build#*:} \
	    || { echo "FAIL views of build $$build"; status=1; }; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff_$$level.log; \
	done; \
	for build in $(SIGNOFF_BUILDS); do \
	  slots=$${build#*:}; \
	  targets="$(POWER_TARGETS_4)"; [ $$slots = 3 ] && targets="$(POWER_TARGETS_3)"; \
	  for check in $(SIGNOFF_CHECKS) handoff; do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$${build%:*} SLOTS=$$slots $(SIGNOFF_STAGES) POWER_TARGETS="$$targets" \
	      || { echo "FAIL $$check $$build"; status=1; }; \
	  done; \
	done; \
	for slots in 4 3; do \
	  $(MAKE) --no-print-directory xprop SLOTS=$$slots || { echo "FAIL xprop $$slots slots"; status=1; }; \
	done; \
	for check in $(SIGNOFF_CHECKS_ONCE); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_STAGES) || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# The quad's top is placed and checked as the strip's, in a make of its own outline, and the
# three-slot derivative's way and top in a make of its own size, with its bench, mutants and
# coverage.
.PHONY: ci ci-top ci-outlines ci-derivative
ci-top: emt_top early-emt_top check-floorplan-top check-targets

ci-outlines:
	$(MAKE) --no-print-directory ci-top OUTLINE=quad

ci-derivative:
	$(MAKE) --no-print-directory ci-top early-emt_way_s3 check-floorplan-emt_way_s3 xprop function SLOTS=3

ci: ci-flow groute-emt_way ci-top early xprop xprop-selftest scan-shift scan-shift-selftest check-targets-selftest \
    check-floorplan-top-selftest check-spares-selftest function ci-outlines ci-derivative queue-test queue-test-selftest
