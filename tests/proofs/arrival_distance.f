proof_clock.sv
clock_gate_cell.sv
sram_cut.sv
design/emt_pkg.sv
design/emt_apb_slave.sv
design/emt_bucket_hash.sv
design/emt_clock_gate.sv
design/emt_config.sv
design/emt_context_delay.sv
design/emt_core_reset.sv
design/emt_event_counter.sv
design/emt_hazard_buffer.sv
design/emt_hit_merge.sv
design/emt_issue.sv
design/emt_learn_port.sv
design/emt_learn_queue.sv
design/emt_learn_station.sv
design/emt_lookup_input.sv
design/emt_repair.sv
design/emt_repair_queue.sv
design/emt_req_station.sv
design/emt_result.sv
design/emt_rsp_station.sv
design/emt_sram.sv
design/emt_sync.sv
design/emt_top.sv
design/emt_way.sv
design/emt_way_check.sv
design/emt_way_gated_register.sv
design/emt_way_merge.sv
design/emt_way_pipeline.sv
design/emt_way_request.sv
design/emt_way_slot.sv
design/emt_way_sweep.sv
design/emt_write_sequencer.sv
proof_arrival_distance.sv
