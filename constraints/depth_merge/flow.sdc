# CLOCK
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Both test inputs stay free, so placement and repair see shift, capture and
# the reset bypass at the functional period.

# BUDGETS
set quad_budget 375
set pass_budget 425
set tile_budget 520
set test_budget [expr {0.5 * $period}]
set test_input_names {rst_n test_mode scan_en scan_in[*]}

source constraints/depth_merge/interface.sdc

