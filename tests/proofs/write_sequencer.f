proof_clock.sv
clock_gate_cell.sv
design/emt_pkg.sv
design/emt_clock_gate.sv
design/emt_bucket_hash.sv
design/emt_write_sequencer.sv
release/emt_pkg.sv
release/emt_clock_gate.sv
release/emt_bucket_hash.sv
release/emt_write_sequencer.sv
proof_write_sequencer.sv
proof_write_sequencer_turns.sv
