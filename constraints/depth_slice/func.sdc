# CLOCK
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional use holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# BUDGETS
# Command inputs come from the top's input registers over the broadcast trunk,
# up to a few hundred um with repeaters, and the results go back as far to the
# reorder buffers and credit counters. The top gets 60% of the period, and the
# slice keeps 40% for a port buffer and one register stage's input or output.
set command_budget [expr {0.60 * $period}]
set result_budget [expr {0.60 * $period}]

# The top's lane registers lie in the south band under the lower row, and the
# upper row's lanes cross one slice on M7, so the lane is split evenly.
set lane_budget [expr {0.50 * $period}]

# rst_n comes from the top's reset pipeline by the same distance as the
# commands and enters one register here.
set reset_budget [expr {0.60 * $period}]

# Half of the period is left to the tester's side.
set test_budget [expr {0.50 * $period}]
set test_input_names {scan_in[*]}

source constraints/depth_slice/interface.sdc
