# Three-slot way: six 256x128 SRAMs (primary and mirror of slots 0 to 2), 256 buckets.
# Its outline follows from the 52% starting utilization and is frozen with its RTL.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
