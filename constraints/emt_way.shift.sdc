# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# The functional ports keep their functional budgets, which the shift period covers many
# times over. The reset is a register output of the top, which shifts too.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 180 [get_ports req_*]
set_input_delay {*}$core -min -20 [get_ports req_*]
set_output_delay {*}$core -max 140 [get_ports rsp_*]
set_output_delay {*}$core -min -77 [get_ports rsp_*]
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min -20 [get_ports rst_n]

# scan chain ends
# The top pin's 3000 ps (30% of the shift period) + 310 ps of wire + 72 ps of branch skew
# = 3382 ps, budget 3400.
# No station register meets them in the top. The top's pin has a minimum of 0 from the mean
# arrival, and the top's wire to the nearest way's scan_in pins crosses that way, at least
# 50 ps at FF on release 1.3's layout. Less the branch skew at FF (OCV on the uncommon tree
# and the tap spread, about 30 ps), -min is 20 ps. An output's minimum stays 0.
set_input_delay {*}$core -max 3400 [get_ports scan_in*]
set_input_delay {*}$core -min 20 [get_ports scan_in*]
set_output_delay {*}$core -max 3400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
