proof_clock.sv
clock_gate_cell.sv
design/emt_pkg.sv
design/emt_clock_gate.sv
design/emt_way_gated_register.sv
design/emt_way_pipeline.sv
release/emt_pkg.sv
release/emt_clock_gate.sv
release/emt_way_gated_register.sv
release/emt_way_pipeline.sv
proof_way_pipeline.sv
