diff -ruN a/rtl/compare_lane.sv b/rtl/compare_lane.sv
--- a/rtl/compare_lane.sv
+++ b/rtl/compare_lane.sv
@@ -1,4 +1,4 @@
-// Depth test of one sample against the bank, the forward register or the clear value.
+// Depth and bounds test of one sample against the bank, the forward register or the clear value.
 module compare_lane (
   input  logic        clk,           // gated, runs while the compare stage holds an operation
   input  logic [23:0] bank_depth,
@@ -11,6 +11,8 @@
   input  logic        pass_less,
   input  logic        pass_equal,
   input  logic        pass_greater,
+  input  logic [23:0] lower_bound,   // 0 when the test is off
+  input  logic [23:0] upper_bound,   // 0xFFFFFF when the test is off
   output logic        pass,
   output logic        write
 );
@@ -22,6 +24,9 @@
   logic        greater;
   logic        less;
   logic        holds;
+  logic        below_lower;
+  logic        above_upper;
+  logic        in_bounds;
 
   // Greater when the most significant entry that differs is greater.
   function automatic logic leads(input logic [3:0] first, input logic [3:1] second);
@@ -56,6 +61,15 @@
             leads({half_less, 2'b00}, {half_greater, 1'b0})};
   endfunction
 
+  // Greater side of the order alone. Synthesis drops the less side.
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic logic exceeds(input logic [23:0] a, input logic [23:0] b);
+    logic [1:0] a_order;
+    a_order = order(a, b);
+    return a_order[1];
+  endfunction
+  /* verilator lint_on UNUSEDSIGNAL */
+
   // STORED DEPTH
   // The alternate comes from registers only. The bank data passes a single
   // 2:1 mux on its way to the compare.
@@ -67,8 +81,17 @@
   assign greater      = stored_order[1];
   assign less         = stored_order[0];
   assign holds        = greater ? pass_greater : (less ? pass_less : pass_equal);
-  assign pass         = covered && holds;
-  assign write        = writable && holds;
+
+  // BOUNDS
+  // The stored depth is compared with both bounds beside the test above, so
+  // the bounds add only inputs to the final gates of the loop.
+  assign below_lower = exceeds(lower_bound, stored_depth);
+  assign above_upper = exceeds(stored_depth, upper_bound);
+  assign in_bounds   = !below_lower && !above_upper;
+
+  // PASS
+  assign pass  = covered && holds && in_bounds;
+  assign write = writable && holds && in_bounds;
 
   // FORWARD
   always_ff @(posedge clk) begin
diff -ruN a/rtl/config_decode.sv b/rtl/config_decode.sv
--- a/rtl/config_decode.sv
+++ b/rtl/config_decode.sv
@@ -1,9 +1,9 @@
-// Compare function, depth write enable and clear value set by configuration packets.
+// Compare function, write enable, clear value, bounds and depth mode set by configuration packets.
 module config_decode (
   input  logic        clk,
   input  logic        reset_n,
   input  logic        command_valid,
-  input  logic [27:0] command,         // packet bits 28:1
+  input  logic [52:0] command,         // packet bits 53:1
   input  logic        pipeline_empty,
   output logic        command_done,
   output logic        pass_less,
@@ -12,63 +12,109 @@
   output logic        test_maximum,
   output logic        test_minimum,
   output logic        write_enable,
-  output logic [23:0] clear_value
+  output logic [23:0] clear_value,
+  output logic        bounds_enable,
+  output logic [23:0] lower_bound,
+  output logic [23:0] upper_bound
 );
 
-  localparam logic [3:0] SET_COMPARE = 4'd1;
-  localparam logic [3:0] SET_CLEAR   = 4'd2;
-  localparam logic [3:0] TILE_OPEN   = 4'd3;
-  localparam logic [3:0] TILE_CLOSE  = 4'd4;
-  localparam logic [2:0] LESS        = 3'd1;
+  localparam logic [3:0] SET_COMPARE    = 4'd1;
+  localparam logic [3:0] SET_CLEAR      = 4'd2;
+  localparam logic [3:0] TILE_OPEN      = 4'd3;
+  localparam logic [3:0] TILE_CLOSE     = 4'd4;
+  localparam logic [3:0] SET_BOUNDS     = 4'd5;
+  localparam logic [3:0] SET_DEPTH_MODE = 4'd6;
+  localparam logic [2:0] LESS           = 3'd1;
 
   logic [3:0] opcode;
   logic [2:0] compare_function;
+  logic       depth_reversed;
   logic       set_compare;
   logic       set_clear;
-
-  assign opcode      = command[3:0];
-  assign set_compare = command_valid && opcode == SET_COMPARE && pipeline_empty;
-  assign set_clear   = command_valid && opcode == SET_CLEAR;
-
-  // A compare change waits for the pipeline to drain so that the coarse test
-  // under the new function sees every summary update. Tile commands finish in
-  // tile control. The base revision takes opcodes 5 and 6 as reserved.
+  logic       set_bounds;
+  logic       set_depth_mode;
+  logic [1:0] next_directions;  // greater and less of the function
+  logic       next_reversed;
+  logic       next_less;
+  logic       next_greater;
+
+  assign opcode         = command[3:0];
+  assign set_compare    = command_valid && opcode == SET_COMPARE && pipeline_empty;
+  assign set_clear      = command_valid && opcode == SET_CLEAR;
+  assign set_bounds     = command_valid && opcode == SET_BOUNDS;
+  assign set_depth_mode = command_valid && opcode == SET_DEPTH_MODE && pipeline_empty;
+
+  // A compare or depth mode change waits for the pipeline to drain so that
+  // the coarse test in the new order sees every summary update. Tile commands
+  // finish in tile control.
   always_comb begin
     case (opcode)
-      SET_COMPARE: command_done = set_compare;
-      TILE_OPEN:   command_done = 1'b0;
-      TILE_CLOSE:  command_done = 1'b0;
-      default:     command_done = command_valid;
+      SET_COMPARE:    command_done = set_compare;
+      SET_DEPTH_MODE: command_done = set_depth_mode;
+      TILE_OPEN:      command_done = 1'b0;
+      TILE_CLOSE:     command_done = 1'b0;
+      default:        command_done = command_valid;
     endcase
   end
 
+  // EFFECTIVE ORDER
+  // The reversed mode swaps less and greater. The coarse test selects follow
+  // whichever of the function and the mode changes.
+  assign next_directions = set_compare ? {command[6], command[4]} : {compare_function[2], compare_function[0]};
+  assign next_reversed   = set_depth_mode ? command[4] : depth_reversed;
+  assign next_less       = next_reversed ? next_directions[1] : next_directions[0];
+  assign next_greater    = next_reversed ? next_directions[0] : next_directions[1];
+
   // REGISTERS
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       compare_function <= LESS;
+      depth_reversed   <= 1'b0;
       write_enable     <= 1'b1;
       test_maximum     <= 1'b1;
       test_minimum     <= 1'b0;
       clear_value      <= 24'hFFFFFF;
+      bounds_enable    <= 1'b0;
     end else begin
       if (set_compare) begin
         compare_function <= command[6:4];
         write_enable     <= command[7];
-        test_maximum     <= command[4] && !command[6];
-        test_minimum     <= command[6] && !command[4];
+      end
+      if (set_depth_mode) begin
+        depth_reversed <= command[4];
+      end
+      if (set_compare || set_depth_mode) begin
+        test_maximum <= next_less && !next_greater;
+        test_minimum <= next_greater && !next_less;
       end
       if (set_clear) begin
         clear_value <= command[27:4];
       end
+      if (set_bounds) begin
+        bounds_enable <= command[52];
+      end
+    end
+  end
+
+  // BOUNDS
+  // The compare stage reads these flops, not a copy taken at issue. They
+  // change only while the issue register holds the packet, when no operation
+  // enters the compare stage, so a bounds change needs no drain. They are
+  // read only while the enable is set and have no reset.
+  always_ff @(posedge clk) begin
+    if (set_bounds) begin
+      lower_bound <= command[27:4];
+      upper_bound <= command[51:28];
     end
   end
 
   // DECODE
   // Function codes are the sum of less (1), equal (2) and greater (4). The
   // coarse test selects are decoded into their own flops because they fan
-  // out to every sample compare of the issue stage.
-  assign pass_less    = compare_function[0];
+  // out to every sample compare of the issue stage. The swap here is taken
+  // into the compare stage registers, so it stays out of the lanes.
+  assign pass_less    = depth_reversed ? compare_function[2] : compare_function[0];
   assign pass_equal   = compare_function[1];
-  assign pass_greater = compare_function[2];
+  assign pass_greater = depth_reversed ? compare_function[0] : compare_function[2];
 
 endmodule
diff -ruN a/rtl/depth_slice.sv b/rtl/depth_slice.sv
--- a/rtl/depth_slice.sv
+++ b/rtl/depth_slice.sv
@@ -71,7 +71,7 @@
 
   // CONFIGURATION AND TILE CONTROL
   logic         command_valid;
-  logic [27:0]  command;
+  logic [52:0]  command;
   logic         config_done;
   logic         tile_done;
   logic         pipeline_empty;
@@ -82,6 +82,9 @@
   logic         test_minimum;
   logic         write_enable;
   logic [23:0]  clear_value;
+  logic         bounds_enable;
+  logic [23:0]  lower_bound;
+  logic [23:0]  upper_bound;
   logic [23:0]  tile_clear;
   logic [4:0]   issue_base;
   logic [15:0]  issue_valid;
@@ -119,7 +122,10 @@
     .test_maximum   (test_maximum),
     .test_minimum   (test_minimum),
     .write_enable   (write_enable),
-    .clear_value    (clear_value)
+    .clear_value    (clear_value),
+    .bounds_enable  (bounds_enable),
+    .lower_bound    (lower_bound),
+    .upper_bound    (upper_bound)
   );
 
   // ISSUE AND COMPARE STAGE REGISTERS
@@ -140,6 +146,7 @@
   logic                      compare_pass_less;
   logic                      compare_pass_equal;
   logic                      compare_pass_greater;
+  logic                      compare_use_bounds;
   logic [3:0]                bank_read_enable;
   logic [3:0][5:0]           bank_read_address;
 
@@ -162,6 +169,7 @@
     .test_maximum         (test_maximum),
     .test_minimum         (test_minimum),
     .write_enable         (write_enable),
+    .bounds_enable        (bounds_enable),
     .summary              (summary),
     .summary_open         (summary_open),
     .clear_high           (clear_value[23:8]),
@@ -190,7 +198,8 @@
     .compare_use_forward  (compare_use_forward),
     .compare_pass_less    (compare_pass_less),
     .compare_pass_equal   (compare_pass_equal),
-    .compare_pass_greater (compare_pass_greater)
+    .compare_pass_greater (compare_pass_greater),
+    .compare_use_bounds   (compare_use_bounds)
   );
 
   // BANKS
@@ -248,6 +257,16 @@
     end
   end
 
+  // COMPARE STAGE BOUNDS
+  // An operation without the bounds test, a reload word among them, gets the
+  // full range. The select sits on the bounds side of the compares, which
+  // settles long before the bank data, and keeps the enable off the loop.
+  logic [23:0] compare_lower;
+  logic [23:0] compare_upper;
+
+  assign compare_lower = compare_use_bounds ? lower_bound : 24'h000000;
+  assign compare_upper = compare_use_bounds ? upper_bound : 24'hFFFFFF;
+
   // COMPARE LANES
   logic forward_clk;
 
@@ -271,6 +290,8 @@
       .pass_less    (compare_pass_less),
       .pass_equal   (compare_pass_equal),
       .pass_greater (compare_pass_greater),
+      .lower_bound  (compare_lower),
+      .upper_bound  (compare_upper),
       .pass         (pass[l]),
       .write        (write[l])
     );
diff -ruN a/rtl/issue.sv b/rtl/issue.sv
--- a/rtl/issue.sv
+++ b/rtl/issue.sv
@@ -14,7 +14,7 @@
 
   // COMMANDS
   output logic                      command_valid,
-  output logic [27:0]               command,        // packet bits 28:1
+  output logic [52:0]               command,        // packet bits 53:1
   input  logic                      command_done,
 
   // CONFIGURATION AND TILE STATE
@@ -24,6 +24,7 @@
   input  logic                      test_maximum,
   input  logic                      test_minimum,
   input  logic                      write_enable,
+  input  logic                      bounds_enable,
   input  logic [255:0]              summary,
   input  logic                      summary_open,
   input  logic [15:0]               clear_high,     // clear value bits 23:8
@@ -60,7 +61,8 @@
   output logic [LANES/2-1:0]        compare_use_forward,
   output logic                      compare_pass_less,
   output logic                      compare_pass_equal,
-  output logic                      compare_pass_greater
+  output logic                      compare_pass_greater,
+  output logic                      compare_use_bounds
 );
 
   localparam int PAIRS  = LANES / 2;
@@ -175,7 +177,7 @@
 
   // COMMAND HAND-OFF
   assign command_valid = held_valid && held[0];
-  assign command       = held[28:1];
+  assign command       = held[53:1];
 
   // QUAD FIELDS
   // Bank address bits 5:1 of a quad: y[3], y[1:0], x[1:0].
@@ -343,6 +345,7 @@
     compare_pass_less    <= reload_valid || pass_less;
     compare_pass_equal   <= reload_valid || pass_equal;
     compare_pass_greater <= reload_valid || pass_greater;
+    compare_use_bounds   <= !reload_valid && bounds_enable;
   end
 
 endmodule
