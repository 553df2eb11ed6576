proof_clock.sv
design/emt_pkg.sv
design/emt_way_merge.sv
release/emt_pkg.sv
release/emt_way_merge.sv
proof_way_merge.sv
