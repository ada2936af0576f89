source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

# MEMORIES
set ::slice_bank_master fakeregfile_64x64
set ::slice_store_master fakeram7_64x256

# SCAN
set ::slice_chains 8
set ::slice_scan_in {scan_in[%d]}
set ::slice_scan_out {scan_out[%d]}

# ONE-CYCLE LOOP
# Bank read data or a forward register, through the compare and the pass
# decision, to the bank write masks and the forward registers. The patterns
# are hierarchical, for get_pins -hierarchical.
set ::slice_loop_starts {*bank*macro/rclk *lane*forward_depth*/CLK}
set ::slice_loop_ends {*bank*macro/wmask_in* *lane*forward_depth*/D}
