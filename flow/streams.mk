# ---------------------------------------------------------------------------
# PORT STREAMS AGAINST A REFERENCE RELEASE
# ---------------------------------------------------------------------------
# Every run of the bench at both sizes, on the working RTL and on the reference commit's RTL
# with the same seeds, and every port of the top compared at each edge of both clocks.
# Registers without a reset start random (STREAM_INITIAL=2), and the same in both builds,
# because the sign-off's runs start them at zero and would hide a missing reset.
STREAM_REFERENCE ?= c46d367
STREAM_THREADS ?= 4
STREAM_SEED ?= 1
STREAM_INITIAL ?= 2
STREAM_TIME_LIMIT_S ?= 900
STREAM_DIR := build/streams
STREAM_TOPS := emt_top emt_top_s3
STREAM_MONITOR := tests/streams/emt_port_stream.sv
STREAM_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
STREAM_FAULTS := completion_late index_rare

# Defines and RTL files of TOP as the design description in FOLDER lists them
stream_sources = python3 -c "import json; d = json.load(open('$(1)/$(call design_json,$(2))')); \
  print(' '.join(['-D' + name for name in d.get('defines') or []] + ['$(1)/' + name for name in d['files']]))"

# $(call stream_simulate,FOLDER,TOP): the bench with FOLDER's RTL, and every run of it in turn
define stream_simulate
rm -rf $(1)/$(2)
mkdir -p $(1)/$(2)/runs
timeout $(STREAM_TIME_LIMIT_S) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --build-jobs $(STREAM_THREADS) --Mdir $(1)/$(2)/obj --prefix Vbench --top-module emt_tb -o bench \
  -I$(1)/rtl -Itb $(STREAM_DIR)/cells.v $$($(call stream_sources,$(1),$(2))) $(STREAM_BENCH) $(STREAM_MONITOR) \
  > $(1)/$(2)/build.log 2>&1 || { tail -20 $(1)/$(2)/build.log; exit 1; }
python3 -c "import json; print('\n'.join(json.load(open('$(call design_json,$(2))'))['bench']['plusargs']))" | \
while read -r plusargs; do \
  run=$(1)/$(2)/runs/$$(echo $$plusargs | tr -d + | tr ' ' ,); \
  status=0; \
  timeout $(STREAM_TIME_LIMIT_S) $(1)/$(2)/obj/bench +verilator+seed+$(STREAM_SEED) +verilator+rand+reset+$(STREAM_INITIAL) \
    $$plusargs +stream_core=$$run.core +stream_apb=$$run.apb > $$run.log 2>&1 || status=$$?; \
  echo $$status > $$run.status; \
done
endef

# $(call stream_compare,REFERENCE FOLDER,CANDIDATE FOLDER,TOPS)
stream_compare = python3 scripts/compare_streams.py --reference $(1) --candidate $(2) \
  $(foreach top,$(3),--design $(top)=$(call design_json,$(top)))

# Kit cell models for the clock gate wrapper, as the SRAM access counts take them
$(STREAM_DIR)/cells.v: scripts/cell_models.py rtl/emt_clock_gate.sv FORCE
	mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@ --liberty $(POWER_GATE_LIBERTY) rtl/emt_clock_gate.sv

# SOURCES
# The reference from the repository's history, twice for the comparison with itself, the
# working RTL, and a copy of the working RTL with one fault patch. The reference takes the
# APB handshake's response and captured access out of reset as the working RTL does, because
# that mend changes what a read cut by a core reset returns, and the reset_core run checks it.
STREAM_REFERENCE_PATCH := tests/cases/stream_reference_handshake.patch

$(STREAM_DIR)/reference/design.json $(STREAM_DIR)/reference_again/design.json: $(STREAM_REFERENCE_PATCH) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(STREAM_REFERENCE) rtl design.json designs | tar -x -C $(@D)
	patch -d $(@D) -p1 --no-backup-if-mismatch < $(STREAM_REFERENCE_PATCH)

$(STREAM_DIR)/working/design.json: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl design.json designs $(@D)

$(STREAM_DIR)/fault_%/design.json: tests/cases/stream_%.patch FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl design.json designs $(@D)
	patch -d $(@D) -p1 --no-backup-if-mismatch < $<

# The bench with one source's RTL and all of its runs, once in each make
$(STREAM_DIR)/%/runs.done: $(STREAM_DIR)/cells.v $(STREAM_DIR)/$$(*D)/design.json FORCE
	$(call stream_simulate,$(STREAM_DIR)/$(*D),$(*F))
	touch $@

# COMPARISON
.PHONY: stream-compare stream-compare-selftest
.NOTPARALLEL: stream-compare stream-compare-selftest
stream-compare: $(foreach top,$(STREAM_TOPS),$(STREAM_DIR)/reference/$(top)/runs.done $(STREAM_DIR)/working/$(top)/runs.done)
	$(call stream_compare,$(STREAM_DIR)/reference,$(STREAM_DIR)/working,$(STREAM_TOPS)) | tee $(STREAM_DIR)/compare.log

# COMPARISON SEEN TO FAIL
# The reference against a second build of itself must be equal in every run, and against each
# fault, a patch on a copy of the working RTL, different in a run of the four-slot top.
stream-compare-selftest: $(foreach top,$(STREAM_TOPS),$(STREAM_DIR)/reference/$(top)/runs.done \
                           $(STREAM_DIR)/reference_again/$(top)/runs.done) \
                         $(foreach fault,$(STREAM_FAULTS),$(STREAM_DIR)/fault_$(fault)/emt_top/runs.done)
	$(call stream_compare,$(STREAM_DIR)/reference,$(STREAM_DIR)/reference_again,$(STREAM_TOPS)) \
	  | tee $(STREAM_DIR)/compare_reference.log
	for fault in $(STREAM_FAULTS); do \
	  if $(call stream_compare,$(STREAM_DIR)/reference,$(STREAM_DIR)/fault_$$fault,emt_top) \
	      > $(STREAM_DIR)/compare_fault_$$fault.log; then \
	    echo "FAIL fault $$fault: the comparison passed"; exit 1; \
	  fi; \
	  grep -E '^(DIFFERENT|FAIL|STREAMS)' $(STREAM_DIR)/compare_fault_$$fault.log; \
	  grep -q '^DIFFERENT emt_top ' $(STREAM_DIR)/compare_fault_$$fault.log; \
	done
