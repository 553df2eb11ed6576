proof_clock.sv
clock_gate_cell.sv
sram_cut.sv
release/emt_pkg.sv
release/emt_apb_slave.sv
release/emt_bucket_hash.sv
release/emt_clock_gate.sv
release/emt_config.sv
release/emt_context_delay.sv
release/emt_core_reset.sv
release/emt_event_counter.sv
release/emt_hazard_buffer.sv
release/emt_hit_merge.sv
release/emt_issue.sv
release/emt_learn_port.sv
release/emt_learn_queue.sv
release/emt_learn_station.sv
release/emt_lookup_input.sv
release/emt_repair.sv
release/emt_repair_queue.sv
release/emt_req_station.sv
release/emt_result.sv
release/emt_rsp_station.sv
release/emt_sram.sv
release/emt_sync.sv
release/emt_top.sv
release/emt_way.sv
release/emt_way_check.sv
release/emt_way_gated_register.sv
release/emt_way_merge.sv
release/emt_way_pipeline.sv
release/emt_way_request.sv
release/emt_way_slot.sv
release/emt_way_sweep.sv
release/emt_write_sequencer.sv
proof_rsp_flags.sv
