# REPAIR QUEUE UNIT TEST
# The repair queue alone against its own reference model, built with Verilator from a folder
# that holds the package, the clock gate wrapper and the queue. Every seed must end with its
# pass line; a build error, a missing file, a failed check or the time limit fails the target.
QUEUE_DIR := build/queue
QUEUE_SEEDS ?= 1 2 3
QUEUE_THREADS ?= 4
QUEUE_TIME_LIMIT_S ?= 60
QUEUE_RTL_FILES := emt_pkg.sv emt_clock_gate.sv emt_repair_queue.sv
QUEUE_BENCH := tests/queue/emt_repair_queue_model_pkg.sv tests/queue/emt_repair_queue_bench_pkg.sv \
  tests/queue/emt_repair_queue_tb.sv
QUEUE_GATE_LIBERTY := $(lastword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib*)))
QUEUE_RELEASE ?= c46d367

# The clock gate wrapper's cell, modelled from its Liberty function
$(QUEUE_DIR)/cells.v: scripts/cell_models.py rtl/emt_clock_gate.sv
	test -n "$(QUEUE_GATE_LIBERTY)" || { echo "no Liberty file for the clock gate under FLOW_HOME"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@ --liberty $(QUEUE_GATE_LIBERTY) rtl/emt_clock_gate.sv

# $(call queue_build,RTL FOLDER,BUILD FOLDER)
define queue_build
rm -rf $(2)
mkdir -p $(2)
timeout $(QUEUE_TIME_LIMIT_S) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD --build-jobs $(QUEUE_THREADS) --Mdir $(2)/obj --top-module emt_repair_queue_tb -o queue_tb \
  $(QUEUE_DIR)/cells.v $(addprefix $(1)/,$(QUEUE_RTL_FILES)) $(QUEUE_BENCH) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call queue_run,BUILD FOLDER,SEED,PLUSARGS,LOG): the run's exit status
define queue_run
timeout $(QUEUE_TIME_LIMIT_S) $(1)/obj/queue_tb +seed=$(2) $(3) > $(4) 2>&1
endef

# $(call queue_pass,BUILD FOLDER,PLUSARGS,RUN NAME): every seed passes
define queue_pass
for seed in $(QUEUE_SEEDS); do \
  log=$(1)/$(3)_seed_$$seed.log; \
  $(call queue_run,$(1),$$seed,$(2),$$log) || { grep -m1 -A12 'QUEUE FAIL' $$log || tail -5 $$log; exit 1; }; \
  grep 'QUEUE PASS' $$log || { tail -5 $$log; exit 1; }; \
done
endef

.PHONY: queue-test queue-test-full-wait queue-test-release
queue-test: $(QUEUE_DIR)/cells.v
	$(call queue_build,rtl,$(QUEUE_DIR)/current)
	$(call queue_pass,$(QUEUE_DIR)/current,,queue)

# Long waits at a full queue, beyond the sequencer's turns
queue-test-full-wait: $(QUEUE_DIR)/cells.v
	$(call queue_build,rtl,$(QUEUE_DIR)/current_full_wait)
	$(call queue_pass,$(QUEUE_DIR)/current_full_wait,+full_wait,full_wait)

# The same runs on another release's queue and package (release 1.8 by default), with and
# without the limit at a full queue
queue-test-release: $(QUEUE_DIR)/cells.v
	rm -rf $(QUEUE_DIR)/release/rtl
	mkdir -p $(QUEUE_DIR)/release/rtl
	git show $(QUEUE_RELEASE):rtl/emt_pkg.sv > $(QUEUE_DIR)/release/rtl/emt_pkg.sv
	git show $(QUEUE_RELEASE):rtl/emt_clock_gate.sv > $(QUEUE_DIR)/release/rtl/emt_clock_gate.sv
	git show $(QUEUE_RELEASE):rtl/emt_repair_queue.sv > $(QUEUE_DIR)/release/rtl/emt_repair_queue.sv
	$(call queue_build,$(QUEUE_DIR)/release/rtl,$(QUEUE_DIR)/release/build)
	$(call queue_pass,$(QUEUE_DIR)/release/build,,queue)
	$(call queue_pass,$(QUEUE_DIR)/release/build,+full_wait,full_wait)

# RUNS ON DELIBERATE FAULTS
# Each fault is a patch on a copy of the RTL. The test must fail on it with every seed, and by
# one of its own checks, not by a crash or the time limit.
QUEUE_FAULTS := take_kept_entry6 take_shifted_entry5 saturation_entry3 stale_above_13 dropped_backlog

.PHONY: queue-test-selftest $(addprefix queue-fault-,$(QUEUE_FAULTS))
queue-test-selftest: $(addprefix queue-fault-,$(QUEUE_FAULTS))

$(addprefix queue-fault-,$(QUEUE_FAULTS)): queue-fault-%: tests/cases/queue_%.patch $(QUEUE_DIR)/cells.v
	rm -rf $(QUEUE_DIR)/fault_$*
	mkdir -p $(QUEUE_DIR)/fault_$*/rtl
	cp $(addprefix rtl/,$(QUEUE_RTL_FILES)) $(QUEUE_DIR)/fault_$*/rtl
	patch -d $(QUEUE_DIR)/fault_$* -p1 --no-backup-if-mismatch < $<
	$(call queue_build,$(QUEUE_DIR)/fault_$*/rtl,$(QUEUE_DIR)/fault_$*/build)
	for seed in $(QUEUE_SEEDS); do \
	  log=$(QUEUE_DIR)/fault_$*/build/queue_seed_$$seed.log; \
	  if $(call queue_run,$(QUEUE_DIR)/fault_$*/build,$$seed,,$$log); then echo "seed $$seed passes"; exit 1; fi; \
	  grep -m1 'QUEUE FAIL seed' $$log || { tail -5 $$log; exit 1; }; \
	done
