# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# scan_en stays free, so this mode times both shift and capture.

# BUDGETS
# The functional ports keep their share of the period.
set command_budget [expr {0.60 * $period}]
set result_budget [expr {0.60 * $period}]
set lane_budget [expr {0.50 * $period}]
set reset_budget [expr {0.60 * $period}]
set test_budget [expr {0.50 * $period}]
set test_input_names {scan_en scan_in[*]}

source constraints/depth_slice/interface.sdc
