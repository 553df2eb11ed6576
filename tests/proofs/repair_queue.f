proof_clock.sv
clock_gate_cell.sv
design/emt_pkg.sv
design/emt_clock_gate.sv
design/emt_repair_queue.sv
release/emt_pkg.sv
release/emt_clock_gate.sv
release/emt_repair_queue.sv
proof_repair_queue.sv
