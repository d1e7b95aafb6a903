diff -ruN a/rtl/fill_path.sv b/rtl/fill_path.sv
--- a/rtl/fill_path.sv
+++ b/rtl/fill_path.sv
@@ -13,7 +13,9 @@
   output logic         line_valid,
   output logic [511:0] line_data,
   output logic         line_error,
-  output logic         line_corrected
+  output logic         line_corrected,
+  output logic [15:0]  corrected_lanes,
+  output logic [4:0]   corrected_line
 );
 
   localparam int GROUPS = 8;
@@ -27,6 +29,10 @@
   logic read_issued_q;
   logic line_valid_q;
   logic inject_now;
+  logic [GROUPS-1:0] group_read_done;
+  logic [4:0] done_line_q;
+  logic [4:0] corrected_line_q;
+  logic [LANES-1:0] corrected_q;
 
   // error injection on lane 0, first beat only
   assign inject_now = wr_valid && !wr_beat;
@@ -38,6 +44,7 @@
     logic [38:0] code;
     logic read_enable_q;
     logic [4:0] read_line_q;
+    logic read_done_q;
 
     secded_encode #(
       .DATA_WIDTH(32)
@@ -55,8 +62,10 @@
     always_ff @(posedge clk) begin
       if (rst) begin
         read_enable_q <= 1'b0;
+        read_done_q <= 1'b0;
       end else begin
         read_enable_q <= rd_valid;
+        read_done_q <= read_enable_q;
       end
     end
 
@@ -66,6 +75,7 @@
 
     assign group_read_enable[group] = read_enable_q;
     assign group_read_line[group] = read_line_q;
+    assign group_read_done[group] = read_done_q;
   end
 
   // lane j is in group j mod 8 and is written by beat j / 8
@@ -94,8 +104,26 @@
       .corrected(lane_corrected[lane]),
       .uncorrectable(lane_uncorrectable[lane])
     );
+
+    // corrected flag, registered next to the lane
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        corrected_q[lane] <= 1'b0;
+      end else begin
+        corrected_q[lane] <= group_read_done[GROUP] && lane_corrected[lane];
+      end
+    end
   end
 
+  // buffer line of the flags
+  always_ff @(posedge clk) begin
+    done_line_q <= group_read_line[0];
+    corrected_line_q <= done_line_q;
+  end
+
+  assign corrected_lanes = corrected_q;
+  assign corrected_line = corrected_line_q;
+
   // line timing, two cycles after the grant
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -24,7 +24,7 @@
     localparam logic [1:0] STATUS_IN_RESET = 2'd1;
     localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
 
-    localparam logic [15:0] ID_VALUE = {8'h4D, 4'd1, 4'(ENTRIES_PER_LEVEL)};
+    localparam logic [15:0] ID_VALUE = {8'h4D, 4'd2, 4'(ENTRIES_PER_LEVEL)};
 
     typedef enum logic [2:0] {
         IDLE,
diff -ruN a/rtl/ring_regs.sv b/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -31,7 +31,12 @@
     output logic            sticky_valid,
     output logic [43:6]     sticky_addr,
     input  logic            error_held_more,
-    input  logic            protocol_error_event
+    input  logic            protocol_error_event,
+
+    input  logic [15:0]     fill_corrected_lanes,
+    input  logic [4:0]      fill_corrected_line,
+    input  logic [15:0]     victim_corrected_lanes,
+    input  logic [4:0]      victim_corrected_line
 );
 
     localparam logic [3:0] SLOTS_MAX = 4'(ENTRIES_PER_LEVEL);
@@ -118,26 +123,14 @@
     logic select_write_slots;
     logic select_err_inject;
     logic select_err_status;
-    logic select_err_addr0;
-    logic select_err_addr1;
-    logic select_err_addr2;
     logic select_counter_low;
-    logic select_counter_high;
-    logic select_known;
 
     assign select_ctrl = access_addr == 8'h10;
     assign select_status = access_addr == 8'h11;
     assign select_write_slots = access_addr == 8'h12;
     assign select_err_inject = access_addr == 8'h13;
     assign select_err_status = access_addr == 8'h14;
-    assign select_err_addr0 = access_addr == 8'h15;
-    assign select_err_addr1 = access_addr == 8'h16;
-    assign select_err_addr2 = access_addr == 8'h17;
     assign select_counter_low = access_addr[7:5] == 3'b010 && !access_addr[0];
-    assign select_counter_high = access_addr[7:5] == 3'b010 && access_addr[0];
-    assign select_known = select_ctrl || select_status || select_write_slots || select_err_inject
-                          || select_err_status || select_err_addr0 || select_err_addr1
-                          || select_err_addr2 || select_counter_low || select_counter_high;
 
     logic write_strobe;
     logic read_strobe;
@@ -147,6 +140,32 @@
 
     assign counter_index = access_addr[4:1];
 
+    // registered selects
+    // The read multiplexer and the answer's status take their selects from registers loaded
+    // with the access, so that the address decode stays off the paths into the answer
+    // registers.
+    logic [12:0] access_select;
+    logic        access_known;
+
+    always_ff @(posedge clk) begin
+        if (start) begin
+            access_known <= (req_addr >= 8'h10 && req_addr <= 8'h1A) || req_addr[7:5] == 3'b010;
+            access_select <= {req_addr[7:5] == 3'b010 && req_addr[0],
+                            req_addr[7:5] == 3'b010 && !req_addr[0],
+                            req_addr == 8'h1A,
+                            req_addr == 8'h19,
+                            req_addr == 8'h18,
+                            req_addr == 8'h17,
+                            req_addr == 8'h16,
+                            req_addr == 8'h15,
+                            req_addr == 8'h14,
+                            req_addr == 8'h13,
+                            req_addr == 8'h12,
+                            req_addr == 8'h11,
+                            req_addr == 8'h10};
+        end
+    end
+
     // CTRL
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -252,6 +271,142 @@
 
     assign error_register_free = !sticky_valid;
 
+    // CORR_FILL, CORR_VICTIM and CORR_FIRST
+    function automatic logic [4:0] lanes_set(input logic [15:0] lanes);
+        logic [4:0] total;
+        total = 5'd0;
+        for (int lane = 0; lane < 16; lane++) begin
+            total = total + 5'(lanes[lane]);
+        end
+        return total;
+    endfunction
+
+    function automatic logic [3:0] lowest_lane(input logic [15:0] lanes);
+        logic [3:0] lane_index;
+        lane_index = 4'd0;
+        for (int lane = 15; lane >= 0; lane--) begin
+            if (lanes[lane]) begin
+                lane_index = 4'(lane);
+            end
+        end
+        return lane_index;
+    endfunction
+
+    // The step is added to the low five bits, and the carry selects the upper bits' increment,
+    // which comes from the count alone.
+    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] step);
+        logic [5:0] low;
+        logic [10:0] upper;
+        logic [15:0] total;
+        low = {1'b0, count[4:0]} + {1'b0, step};
+        upper = low[5] ? count[15:5] + 11'd1 : count[15:5];
+        total = {upper, low[4:0]};
+        if (low[5] && (&count[15:5])) begin
+            total = 16'hFFFF;
+        end
+        return total;
+    endfunction
+
+    // corrections of a cycle, summed
+    // The flags come from lanes along the whole strip, so their sum is registered before
+    // it reaches the counts at this end.
+    logic [4:0] fill_step;
+    logic       fill_step_any;
+    logic [3:0] fill_step_lane;
+    logic [4:0] fill_step_line;
+    logic [4:0] victim_step;
+    logic       victim_step_any;
+    logic [3:0] victim_step_lane;
+    logic [4:0] victim_step_line;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            fill_step <= 5'd0;
+            fill_step_any <= 1'b0;
+            victim_step <= 5'd0;
+            victim_step_any <= 1'b0;
+        end else begin
+            fill_step <= lanes_set(fill_corrected_lanes);
+            fill_step_any <= |fill_corrected_lanes;
+            victim_step <= lanes_set(victim_corrected_lanes);
+            victim_step_any <= |victim_corrected_lanes;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        fill_step_lane <= lowest_lane(fill_corrected_lanes);
+        fill_step_line <= fill_corrected_line;
+        victim_step_lane <= lowest_lane(victim_corrected_lanes);
+        victim_step_line <= victim_corrected_line;
+    end
+
+    // clears of the corrected-error registers
+    // A clear is registered with the access, so that it is high in the write's own cycle
+    // straight from a register next to the counts.
+    logic [2:0] clear_q;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            clear_q <= 3'd0;
+        end else begin
+            clear_q <= {3{start && req_write}} & {req_addr == 8'h1A, req_addr == 8'h19, req_addr == 8'h18};
+        end
+    end
+
+    // counts and first record
+    // A write clears what was counted before its cycle. The corrections of that cycle are
+    // counted after the clear, so none is lost. The clear selects after the adder, which
+    // keeps the register decode off the carry chain.
+    logic [15:0] corr_fill_count;
+    logic [15:0] corr_victim_count;
+    logic        corr_first_valid;
+    logic        corr_first_kind;
+    logic [3:0]  corr_first_lane;
+    logic [4:0]  corr_first_line;
+    logic        clear_corr_fill;
+    logic        clear_corr_victim;
+    logic        clear_corr_first;
+    logic        first_open;
+
+    assign clear_corr_fill = clear_q[0];
+    assign clear_corr_victim = clear_q[1];
+    assign clear_corr_first = clear_q[2];
+    assign first_open = !corr_first_valid || clear_corr_first;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            corr_fill_count <= 16'd0;
+            corr_victim_count <= 16'd0;
+        end else begin
+            corr_fill_count <= clear_corr_fill ? 16'(fill_step) : saturating_add(corr_fill_count, fill_step);
+            corr_victim_count <= clear_corr_victim ? 16'(victim_step) : saturating_add(corr_victim_count, victim_step);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            corr_first_valid <= 1'b0;
+            corr_first_kind <= 1'b0;
+            corr_first_lane <= 4'd0;
+            corr_first_line <= 5'd0;
+        end else if (first_open && fill_step_any) begin
+            corr_first_valid <= 1'b1;
+            corr_first_kind <= 1'b0;
+            corr_first_lane <= fill_step_lane;
+            corr_first_line <= fill_step_line;
+        end else if (first_open && victim_step_any) begin
+            corr_first_valid <= 1'b1;
+            corr_first_kind <= 1'b1;
+            corr_first_lane <= victim_step_lane;
+            corr_first_line <= victim_step_line;
+        end else if (clear_corr_first) begin
+            corr_first_valid <= 1'b0;
+            corr_first_kind <= 1'b0;
+            corr_first_lane <= 4'd0;
+            corr_first_line <= 5'd0;
+        end
+    end
+
     // counter snapshot
     logic [15:0] snapshot_high;
 
@@ -264,40 +419,23 @@
     end
 
     // read data
+    // The selects are exclusive, so each register is gated by its own and the results are ORed.
     logic [15:0] read_data;
 
     always_comb begin
-        read_data = 16'd0;
-        if (select_ctrl) begin
-            read_data[0] = counters_freeze;
-        end
-        if (select_status) begin
-            read_data[2:0] = {sticky_valid, protocol_error, core_reset_seen};
-        end
-        if (select_write_slots) begin
-            read_data = write_slots;
-        end
-        if (select_err_inject) begin
-            read_data[3:0] = {victim_inject, fill_inject};
-        end
-        if (select_err_status) begin
-            read_data[5:0] = {error_held_more, error_level, error_kind, sticky_valid};
-        end
-        if (select_err_addr0) begin
-            read_data = sticky_addr[21:6];
-        end
-        if (select_err_addr1) begin
-            read_data = sticky_addr[37:22];
-        end
-        if (select_err_addr2) begin
-            read_data[5:0] = sticky_addr[43:38];
-        end
-        if (select_counter_low) begin
-            read_data = counter_value[15:0];
-        end
-        if (select_counter_high) begin
-            read_data = snapshot_high;
-        end
+        read_data = ({16{access_select[0]}} & {15'd0, counters_freeze})
+                    | ({16{access_select[1]}} & {13'd0, sticky_valid, protocol_error, core_reset_seen})
+                    | ({16{access_select[2]}} & write_slots)
+                    | ({16{access_select[3]}} & {12'd0, victim_inject, fill_inject})
+                    | ({16{access_select[4]}} & {10'd0, error_held_more, error_level, error_kind, sticky_valid})
+                    | ({16{access_select[5]}} & sticky_addr[21:6])
+                    | ({16{access_select[6]}} & sticky_addr[37:22])
+                    | ({16{access_select[7]}} & {10'd0, sticky_addr[43:38]})
+                    | ({16{access_select[8]}} & corr_fill_count)
+                    | ({16{access_select[9]}} & corr_victim_count)
+                    | ({16{access_select[10]}} & {5'd0, corr_first_line, corr_first_lane, corr_first_kind, corr_first_valid})
+                    | ({16{access_select[11]}} & counter_value[15:0])
+                    | ({16{access_select[12]}} & snapshot_high);
     end
 
     // acknowledge
@@ -317,7 +455,7 @@
         if (stale) begin
             ack_status <= STATUS_IN_RESET;
             ack_rdata <= 16'd0;
-        end else if (busy && !select_known) begin
+        end else if (busy && !access_known) begin
             ack_status <= STATUS_NO_REGISTER;
             ack_rdata <= 16'd0;
         end else if (busy && access_write) begin
diff -ruN a/rtl/rottnest_mshr.sv b/rtl/rottnest_mshr.sv
--- a/rtl/rottnest_mshr.sv
+++ b/rtl/rottnest_mshr.sv
@@ -535,6 +535,10 @@
   logic line_error;
   logic unused_line_valid;
   logic unused_line_corrected;
+  logic [15:0] fill_corrected_lanes;
+  logic [4:0] fill_corrected_line;
+  logic [15:0] victim_corrected_lanes;
+  logic [4:0] victim_corrected_line;
   logic [1:0] victim_inject;
   logic victim_inject_used;
 
@@ -553,7 +557,9 @@
     .line_valid(unused_line_valid),
     .line_data(line_data),
     .line_error(line_error),
-    .line_corrected(unused_line_corrected)
+    .line_corrected(unused_line_corrected),
+    .corrected_lanes(fill_corrected_lanes),
+    .corrected_line(fill_corrected_line)
   );
 
   victim_path victim_buffer (
@@ -572,7 +578,9 @@
     .beat_last(beat_last),
     .beat_data(beat_data),
     .beat_strb(beat_strb),
-    .beat_error(beat_error)
+    .beat_error(beat_error),
+    .corrected_lanes(victim_corrected_lanes),
+    .corrected_line(victim_corrected_line)
   );
 
   // fill output
@@ -695,7 +703,11 @@
     .sticky_valid(sticky_valid),
     .sticky_addr(sticky_line),
     .error_held_more(error_held_more),
-    .protocol_error_event(protocol_error_event)
+    .protocol_error_event(protocol_error_event),
+    .fill_corrected_lanes(fill_corrected_lanes),
+    .fill_corrected_line(fill_corrected_line),
+    .victim_corrected_lanes(victim_corrected_lanes),
+    .victim_corrected_line(victim_corrected_line)
   );
 
 endmodule
diff -ruN a/rtl/victim_path.sv b/rtl/victim_path.sv
--- a/rtl/victim_path.sv
+++ b/rtl/victim_path.sv
@@ -14,7 +14,9 @@
   output logic         beat_last,
   output logic [255:0] beat_data,
   output logic [31:0]  beat_strb,
-  output logic         beat_error
+  output logic         beat_error,
+  output logic [15:0]  corrected_lanes,
+  output logic [4:0]   corrected_line
 );
 
   localparam int GROUPS = 8;
@@ -27,6 +29,12 @@
   logic [1:0][GROUPS-1:0] group_read;
   logic [GROUPS-1:0][4:0] group_drain_line;
   logic [GROUPS-1:0] group_uncorrectable;
+  logic [GROUPS-1:0] group_corrected;
+  logic low_lanes_out;
+  logic high_lanes_out;
+  logic [1:0][GROUPS-1:0] corrected_q;
+  logic [4:0] high_line_q;
+  logic [4:0] corrected_line_q;
   logic drain_granted_q;
   logic first_beat_q;
   logic second_beat_q;
@@ -133,10 +141,26 @@
     ) u_decode (
       .code(read_code),
       .data({dirty, beat_data[32*group +: 32]}),
-      .corrected(),
+      .corrected(group_corrected[group]),
       .uncorrectable(group_uncorrectable[group])
     );
 
+    // corrected flags, registered next to the group under the lane they came from
+    if (group == 0) begin : g_line_timing
+      assign low_lanes_out = read_high_q;
+      assign high_lanes_out = select_high_q;
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        corrected_q[0][group] <= 1'b0;
+        corrected_q[1][group] <= 1'b0;
+      end else begin
+        corrected_q[0][group] <= read_high_q && group_corrected[group];
+        corrected_q[1][group] <= select_high_q && group_corrected[group];
+      end
+    end
+
     assign beat_strb[4*group +: 4] = group_uncorrectable[group] ? 4'd0 : dirty;
   end
 
@@ -159,6 +183,22 @@
 
   assign inject_used = inject_now && (inject_flips != 2'd0);
 
+  // buffer line of the flags
+  // A drain granted while the low lanes are read out loads the next line, so the line is
+  // kept for the high lanes.
+  always_ff @(posedge clk) begin
+    if (low_lanes_out) begin
+      high_line_q <= group_drain_line[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    corrected_line_q <= high_lanes_out ? high_line_q : group_drain_line[0];
+  end
+
+  assign corrected_lanes = {corrected_q[1], corrected_q[0]};
+  assign corrected_line = corrected_line_q;
+
   // beat timing
   always_ff @(posedge clk) begin
     if (rst) begin
