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

# RESET BYPASS
# rst_n reaches the gated ready and valid outputs through the bypass mux when
# test_mode is high. That path only exists in scan mode, where the tester
# strobes these outputs two cycles after rst_n changes.
set_max_delay [expr {2 * $period}] -from [get_ports rst_n] -to [get_ports {quad0_ready quad1_ready pass0_valid pass1_valid reload_ready writeback_valid}]
