tb/fakeram_256x128.sv
tb/emt_ref_pkg.sv
tb/emt_bench_if.sv
tb/emt_bench_pkg.sv
tb/emt_tb.sv
