# CLOCK
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
# Each port meets a top register one cycle away, on another branch of the tree. The top's
# share at SS, for a station in the channel beside the way:
#   station clock to output, loaded                                75 ps
#   wire and one buffer across the channel                         25 ps
#   station setup                                                  37 ps
#   branch skew: 5% OCV on 370 ps of uncommon tree on each side
#   (37), tap spread (20) and interface matching (15)              72 ps
# Inputs 75 + 25 + 72 = 172 ps, budget 180. Outputs 25 + 37 + 72 = 134 ps, budget 140.
#
# The interface hold need, 85 ps at SS and 60 ps at FF with uncertainty and flip-flop hold,
# is carried by the way, so that its delay cells are placed here and not in the channels.
# An input gets only the station's clock to output (64 ps at SS, 32 ps at FF) from the top:
# -min is 64 - 85 + 8 = -13 ps at SS and 32 - 60 + 8 = -20 ps at FF, so -20 ps.
# An output gets nothing from the top: -min is 8 - 85 = -77 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# requests from the station, centre-facing edge
set_input_delay {*}$core -max 180 [get_ports req_*]
set_input_delay {*}$core -min -20 [get_ports req_*]

# responses to the station, centre-facing edge
set_output_delay {*}$core -max 140 [get_ports rsp_*]
set_output_delay {*}$core -min -77 [get_ports rsp_*]

# synchronized reset
# The top's distribution register in the centre column reaches the far way's pin over
# about 220 um (110 ps): 75 + 110 + 72 = 257 ps, budget 300.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min -20 [get_ports rst_n]

# scan chain ends
# They are wired straight to the top's west-edge pins, up to about 620 um (310 ps) from the
# far way: the top pin's 250 ps (30% of the period) + 310 + 72 = 632 ps, budget 640.
# No station register meets them in the top. The top's pin has a minimum of 0 from the mean
# arrival, and the top's wire to the nearest way's scan_in pins crosses that way, at least
# 50 ps at FF on release 1.3's layout. Less the branch skew at FF (OCV on the uncommon tree
# and the tap spread, about 30 ps), -min is 20 ps. An output's minimum stays 0.
set_input_delay {*}$core -max 640 [get_ports scan_in*]
set_input_delay {*}$core -min 20 [get_ports scan_in*]
set_output_delay {*}$core -max 640 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
