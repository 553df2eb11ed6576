# ---------------------------------------------------------------------------
# UNIT PROOFS: RELEASE 1.9 AGAINST RELEASE 1.8
# ---------------------------------------------------------------------------
# Each proof is a miter: a unit of this RTL and the same unit of release 1.8, side by side on
# the same inputs. Release 1.8's files are taken from git into the build folder with every
# module and package name suffixed, so none of them stands in the source tree. A proof that
# fails or stays undecided fails the target.

PROOF_RELEASE := c46d367cccbcd19bbdefd231f054a33a08d6964c
PROOF_DIR := build/proofs
PROOF_MODELS := tests/proofs/proof_clock.sv tests/proofs/proof_clock.v tests/proofs/clock_gate_cell.sv tests/proofs/sram_cut.sv
PROOF_TIME_LIMIT_S ?= 600
export PROOF_TIME_LIMIT_S

# UNITS
# The files that each miter reads in both releases
proof_units_way_pipeline := emt_pkg emt_clock_gate emt_way_gated_register emt_way_pipeline
proof_units_write_sequencer := emt_pkg emt_clock_gate emt_bucket_hash emt_write_sequencer
proof_units_repair_queue := emt_pkg emt_clock_gate emt_repair_queue
proof_units_way_merge := emt_pkg emt_way_merge
proof_units_rsp_station := emt_pkg emt_clock_gate emt_rsp_station
proof_units_rsp_flags := $(basename $(notdir $(emt_top_RTL)))
proof_units_arrival_distance := $(basename $(notdir $(emt_top_RTL)))

# $(call stage_proof,FOLDER,FILE,PATCH): the proof's files in FOLDER, with PATCH on this RTL
stage_proof = rm -rf $(1) && mkdir -p $(1)/design $(1)/release && \
  cp tests/proofs/$(2).f tests/proofs/proof_$(2)*.sv $(PROOF_MODELS) $(1)/ && \
  sed 's/^timeout .*/timeout $(PROOF_TIME_LIMIT_S)/' tests/proofs/$(2).sby > $(1)/$(2).sby && \
  for unit in $(proof_units_$(2)); do \
    cp rtl/$$unit.sv $(1)/design/ && \
    git show $(PROOF_RELEASE):rtl/$$unit.sv | sed -E 's/\b(emt_[a-z0-9_]+)\b/\1_release_1_8/g' > $(1)/release/$$unit.sv || exit 1; \
  done $(if $(3),&& patch -d $(1)/design -p2 --no-backup-if-mismatch < $(3))

# PROOFS
# Each entry names a file of tests/proofs and a task of it, with the assumptions that it
# states beyond reset at the first edge.
UNIT_PROOFS := way_pipeline.proof way_pipeline.after_reset write_sequencer.proof write_sequencer.turns repair_queue.proof \
  way_merge.proof rsp_station.proof rsp_flags.proof arrival_distance.proof
proof_assumptions_way_pipeline.proof := the cycle-3 inputs and mirror_read_c6 zero after every reset edge
proof_assumptions_way_pipeline.after_reset := the cycle-3 inputs and mirror_read_c6 zero after every reset edge, \
  reset pulses of at least 3 edges
proof_assumptions_write_sequencer.proof :=
proof_assumptions_write_sequencer.turns :=
proof_assumptions_repair_queue.proof := at most 2 writes between a tag and its arrival out of reset, pops only of a valid head and \
  never both, a write-back is a write, the sequencer's turns
proof_assumptions_way_merge.proof :=
proof_assumptions_rsp_station.proof := out of reset the cycle-9 mark equals the way's rsp_valid and rsp_repair_valid \
  comes only with rsp_valid
proof_assumptions_rsp_flags.proof := core reset pulses of at least 32 edges, scan off
proof_assumptions_arrival_distance.proof := core reset pulses of at least 32 edges, scan off, writes at least eight cycles apart

# FAULT CASES
# Tasks that narrow a property or leave out an assumption, and patches on a copy of this RTL
# (file, task and the case's name in tests/cases). Each must fail with a counterexample from
# the start state.
PROOF_FAULT_TASKS := way_pipeline.short_window way_pipeline.short_reset repair_queue.no_arrival_limit repair_queue.no_turns \
  rsp_station.no_repair_with_valid rsp_flags.short_reset arrival_distance.close_writes
PROOF_FAULT_PATCHES := way_pipeline.after_reset.mirror_write_reset write_sequencer.proof.turn write_sequencer.turns.learn_first \
  repair_queue.proof.arrival_write way_merge.proof.hit_reset rsp_station.proof.repair_gate_reset

proof_file = $(word 1,$(subst ., ,$(1)))
proof_task = $(word 2,$(subst ., ,$(1)))
proof_case = $(call proof_file,$(1))_$(word 3,$(subst ., ,$(1)))
stage_case = $(call stage_proof,$(PROOF_DIR)/cases/$(call proof_case,$(1)),$(call proof_file,$(1)),tests/cases/proof_$(call proof_case,$(1)).patch)

.PHONY: unit-proofs unit-proofs-selftest
unit-proofs:
	$(foreach file,$(sort $(foreach proof,$(UNIT_PROOFS),$(call proof_file,$(proof)))),\
	  $(call stage_proof,$(PROOF_DIR)/$(file),$(file)) && ) true
	status=0; \
	$(foreach proof,$(UNIT_PROOFS),bash scripts/run_proof.sh $(PROOF_DIR)/$(call proof_file,$(proof)) \
	  $(call proof_file,$(proof)) $(call proof_task,$(proof)) pass "$(proof_assumptions_$(proof))" || status=1; ) \
	exit $$status

unit-proofs-selftest:
	$(foreach file,$(sort $(foreach case,$(PROOF_FAULT_TASKS),$(call proof_file,$(case)))),\
	  $(call stage_proof,$(PROOF_DIR)/$(file),$(file)) && ) true
	$(foreach case,$(PROOF_FAULT_PATCHES),$(call stage_case,$(case)) && ) true
	status=0; \
	$(foreach case,$(PROOF_FAULT_TASKS),bash scripts/run_proof.sh $(PROOF_DIR)/$(call proof_file,$(case)) \
	  $(call proof_file,$(case)) $(call proof_task,$(case)) fail || status=1; ) \
	$(foreach case,$(PROOF_FAULT_PATCHES),bash scripts/run_proof.sh $(PROOF_DIR)/cases/$(call proof_case,$(case)) \
	  $(call proof_file,$(case)) $(call proof_task,$(case)) fail || status=1; ) \
	exit $$status
