diff -ruN a/tb/mshr_ref_model.sv b/tb/mshr_ref_model.sv
--- a/tb/mshr_ref_model.sv
+++ b/tb/mshr_ref_model.sv
@@ -102,6 +102,8 @@
     bit complete;
     longint last_beat;
     int inject;
+    logic [15:0] planted;
+    bit shown;
   } mshr_t;
 
   typedef struct {
@@ -121,6 +123,9 @@
     bit violation;
     longint first_level0_miss;
     bit first_level0_alone;
+    logic [15:0] planted;
+    bit shown[2];
+    int first_correction;
   } victim_t;
 
   typedef struct {
@@ -131,6 +136,16 @@
     bit uncorrectable;
   } failure_t;
 
+  typedef struct {
+    int kind;
+    int lanes;
+    int lane;
+    int line;
+    longint earliest;
+    longint latest;
+    int after;
+  } correction_t;
+
   int errors;
 
   // misses, keyed by tag, and lines
@@ -174,6 +189,10 @@
   int fill_inject;
   int victim_inject;
 
+  // corrected-error report: counts by kind (0 fill read, 1 drain) and every correction since CORR_FIRST was cleared
+  int corrected_count[2];
+  correction_t corrections[$];
+
   // R beats and B responses that the tests send for IDs with nothing outstanding
   int stray_beats;
   int stray_responses;
@@ -261,6 +280,8 @@
     protocol_error_expected = 0;
     fill_inject = 0;
     victim_inject = 0;
+    corrected_count = '{0, 0};
+    corrections.delete();
   endfunction
 
   function automatic logic [511:0] expected_line(line_t line);
@@ -442,6 +463,9 @@
     victim.beats = 0;
     victim.inject = victim_inject;
     victim_inject = 0;
+    victim.planted = victim.inject == 1 ? 16'h0001 : 16'h0000;
+    victim.shown = '{0, 0};
+    victim.first_correction = -1;
     victim.bresp_error = memory_write_error.exists(victim.line);
     victim.first_level0_miss = -1;
     victim.first_level0_alone = 0;
@@ -525,6 +549,8 @@
     mshr.alone = 0;
     mshr.last_beat = -1;
     mshr.inject = 0;
+    mshr.planted = 0;
+    mshr.shown = 0;
     mshrs[id] = mshr;
     line_mshr[line] = id;
     last_ar_at[line] = cycle;
@@ -559,6 +585,8 @@
     mshrs[id].beat_error[beat] = axi_rresp != RESP_OKAY;
     if (beat == 0 && fill_inject != 0) begin
       mshrs[id].inject = fill_inject;
+      if (fill_inject == 1)
+        mshrs[id].planted[0] = 1;
       fill_inject = 0;
     end
     mshrs[id].beats = beat + 1;
@@ -880,6 +908,133 @@
     victims.delete(serial);
   endfunction
 
+  // A corrected word is counted after its last R beat or its victim transfers, and at the latest in the cycle
+  // after its fill or W beat is first shown. Corrections whose windows overlap may come in either order.
+  function automatic void count_correction(int kind, logic [15:0] lanes, int line, longint earliest, int after);
+    correction_t correction;
+    int total;
+    if (lanes == 0)
+      return;
+    total = corrected_count[kind] + $countones(lanes);
+    corrected_count[kind] = total > 65535 ? 65535 : total;
+    correction.kind = kind;
+    correction.lanes = $countones(lanes);
+    correction.lane = 0;
+    while (!lanes[correction.lane])
+      correction.lane++;
+    correction.line = line;
+    correction.earliest = earliest;
+    correction.latest = cycle + 1;
+    correction.after = after;
+    corrections.push_back(correction);
+  endfunction
+
+  function automatic void show_fill();
+    int id;
+    if (!line_mshr.exists(slc_fill_addr))
+      return;
+    id = line_mshr[slc_fill_addr];
+    if (!mshrs[id].complete || mshrs[id].shown)
+      return;
+    mshrs[id].shown = 1;
+    count_correction(0, mshrs[id].planted, id, mshrs[id].last_beat, -1);
+  endfunction
+
+  // a W beat shown: the low lanes leave in the first beat, the high lanes in the second
+  function automatic void show_w();
+    int serial;
+    int beat;
+    logic [15:0] planted;
+    serial = aw_order[0];
+    beat = victims[serial].beats;
+    if (beat > 1 || victims[serial].shown[beat])
+      return;
+    victims[serial].shown[beat] = 1;
+    planted = victims[serial].planted;
+    if (beat == 0) begin
+      if (planted[7:0] != 0)
+        victims[serial].first_correction = corrections.size();
+      count_correction(1, {8'd0, planted[7:0]}, victims[serial].awid, victims[serial].accepted, -1);
+    end else begin
+      count_correction(1, {planted[15:8], 8'd0}, victims[serial].awid, victims[serial].accepted,
+                       victims[serial].first_correction);
+    end
+  endfunction
+
+  // every planted word read and counted
+  function automatic bit corrections_settled();
+    for (int id = 0; id < MSHRS; id++)
+      if (mshrs[id].active && mshrs[id].planted != 0 && !mshrs[id].shown)
+        return 0;
+    foreach (victims[serial])
+      if (victims[serial].planted != 0 && !victims[serial].shown[1])
+        return 0;
+    return 1;
+  endfunction
+
+  // flips that the bench planted in the macros itself, in the stored line of a fill or a victim
+  function automatic void plant_fill(line_t line, logic [15:0] lanes);
+    if (line_mshr.exists(line))
+      mshrs[line_mshr[line]].planted |= lanes;
+    else
+      fail($sformatf("bench: flips planted in line %h, which no MSHR holds", line));
+  endfunction
+
+  function automatic void plant_victim(line_t line, logic [15:0] lanes);
+    foreach (victims[serial])
+      if (victims[serial].line == line && !victims[serial].shown[0]) begin
+        victims[serial].planted |= lanes;
+        return;
+      end
+    fail($sformatf("bench: flips planted in victim %h, which is not waiting to drain", line));
+  endfunction
+
+  function automatic void corrected_cleared(logic [7:0] address);
+    if (address == 8'h18)
+      corrected_count[0] = 0;
+    if (address == 8'h19)
+      corrected_count[1] = 0;
+    if (address == 8'h1A)
+      corrections.delete();
+  endfunction
+
+  function automatic logic [15:0] first_value(correction_t correction);
+    return {5'd0, 5'(correction.line), 4'(correction.lane), 1'(correction.kind), 1'b1};
+  endfunction
+
+  // CORR_FIRST may hold any correction that can have come no later than the one known to be counted first,
+  // taking a fill's whole read, or a drain's first beat before its second
+  function automatic bit first_candidate(int index);
+    longint counted_by;
+    if (corrections[index].after >= 0)
+      return 0;
+    counted_by = corrections[0].latest;
+    foreach (corrections[other])
+      if (corrections[other].latest < counted_by)
+        counted_by = corrections[other].latest;
+    return corrections[index].earliest < counted_by;
+  endfunction
+
+  function automatic bit first_matches(logic [15:0] value);
+    if (corrections.size() == 0)
+      return value === 16'h0;
+    foreach (corrections[index])
+      if (first_candidate(index) && value === first_value(corrections[index]))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic string first_expected();
+    string text;
+    if (corrections.size() == 0)
+      return "0000";
+    text = "";
+    foreach (corrections[index])
+      if (first_candidate(index))
+        text = {text, text == "" ? "" : " or ", $sformatf("%h", first_value(corrections[index]))};
+    return text;
+  endfunction
+
   // handshakes, in the order the tables need them
   always @(posedge clk) begin
     bit ready_low;
@@ -942,6 +1097,8 @@
         take_b();
       if (axi_rvalid && axi_rready)
         take_r();
+      if (slc_fill_valid && !slc_fill_replay)
+        show_fill();
       if (slc_fill_valid && slc_fill_ready) begin
         if (slc_fill_replay)
           take_replay();
@@ -950,6 +1107,8 @@
       end
       if (axi_awvalid && !aw_showing)
         show_aw();
+      if (axi_wvalid && aw_order.size() > 0)
+        show_w();
       if (axi_wvalid && axi_wready)
         take_w();
       if (axi_awvalid && axi_awready)
diff -ruN a/tb/rottnest_mshr_tb.sv b/tb/rottnest_mshr_tb.sv
--- a/tb/rottnest_mshr_tb.sv
+++ b/tb/rottnest_mshr_tb.sv
@@ -700,6 +700,49 @@
     u_model.error_register_cleared();
   endtask
 
+  // the corrected-error report against the model, once every planted word has been read
+  task automatic check_corrected(string what);
+    logic [15:0] value;
+    int waited;
+    waited = 0;
+    while (!u_model.corrections_settled() && waited < 1000) begin
+      step();
+      waited++;
+    end
+    check(waited < 1000, $sformatf("%s: planted flips not read in 1000 cycles", what));
+    ring_read(8'h18, value);
+    check(value === 16'(u_model.corrected_count[0]),
+          $sformatf("%s: CORR_FILL %h, expected %h", what, value, 16'(u_model.corrected_count[0])));
+    ring_read(8'h19, value);
+    check(value === 16'(u_model.corrected_count[1]),
+          $sformatf("%s: CORR_VICTIM %h, expected %h", what, value, 16'(u_model.corrected_count[1])));
+    ring_read(8'h1A, value);
+    check(u_model.first_matches(value), $sformatf("%s: CORR_FIRST %h, expected %s", what, value, u_model.first_expected()));
+  endtask
+
+  task automatic clear_corrected(logic [7:0] address, logic [15:0] data);
+    check(u_model.corrections_settled(), $sformatf("bench: register %h cleared while planted flips wait to be read", address));
+    ring_write(address, data);
+    u_model.corrected_cleared(address);
+  endtask
+
+  // one fill read and one drain with a single flip each, one after the other
+  task automatic plant_corrections(int group, bit fill, bit drain, string what);
+    int serial;
+    if (fill) begin
+      inject(0, 1);
+      serial = u_slice.send_miss(test_line(group, 0), 1);
+      wait_answered(serial, 300, what);
+    end
+    if (drain) begin
+      inject(1, 1);
+      serial = u_slice.send_victim(test_line(group, 1), 2, 1);
+      wait_victim_taken(serial, 50, what);
+    end
+    wait_quiet(300, what);
+    check_corrected(what);
+  endtask
+
   // idle-block latencies of a level-0 read, write, fill and replay
   task automatic calibrate();
     line_t line;
@@ -784,6 +827,10 @@
   `include "counter_high_half.svh"
   `include "marked_replay_level.svh"
   `include "stray_responses.svh"
+  `include "corrected_clears.svh"
+`ifdef WHITE_BOX
+  `include "corrected_white_box.svh"
+`endif
 
   // runs
   real fill_interval;
@@ -969,6 +1016,10 @@
     check(value === {4{4'(ENTRIES)}}, $sformatf("WRITE_SLOTS %h after a core reset", value));
     ring_read(8'h14, value);
     check(value === 16'h0, $sformatf("ERR_STATUS %h after a core reset", value));
+    for (int address = 8'h18; address <= 8'h1A; address++) begin
+      ring_read(8'(address), value);
+      check(value === 16'h0, $sformatf("register %h reads %h after a core reset", address, value));
+    end
     ring_write(8'h11, 16'h0001);
     ring_read(8'h11, value);
     check(value[0] === 1'b0, $sformatf("STATUS %h after core_reset_seen was cleared", value));
@@ -981,6 +1032,7 @@
     int serial;
     int victim;
     int tries;
+    plant_corrections(73, 1, 1, "before a core reset");
     set_write_slots(16'h1234);
     ring_write(8'h10, 16'h0001);
     u_memory.any_order = 1;
@@ -1006,7 +1058,7 @@
     ring_access(0, 8'h10, 16'h0, status, value);
     check(status == 2'd1, $sformatf("CTRL read during a core reset answered with status %0d", status));
     ring_read(8'h00, value);
-    check(value === {8'h4D, 4'h1, 4'(ENTRIES)}, $sformatf("ID %h during a core reset", value));
+    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID %h during a core reset", value));
     @(negedge clk);
     #10ps;
     rst_n = 1;
@@ -1028,11 +1080,13 @@
     // the ring sees the core again within a few of its cycles
     tries = 0;
     do begin
-      ring_access(0, 8'h10, 16'h0, status, value);
+      ring_access(0, 8'h18, 16'h0, status, value);
       tries++;
     end while (status == 2'd1 && tries < 3);
     check(status == 2'd0, "core registers still answer in reset after the core reset ended");
+    check(value === 16'h0, $sformatf("CORR_FILL reads %h in the first access after a core reset", value));
     check_core_registers_reset();
+    plant_corrections(74, 1, 1, "after a core reset");
     u_slice.random_traffic = 1;
     wait_cycles(900);
     u_slice.random_traffic = 0;
@@ -1071,6 +1125,10 @@
     logic [15:0] saved[16];
     logic [15:0] value;
     logic [1:0] status;
+    logic [15:0] corrected[3];
+    plant_corrections(81, 1, 1, "before a ring reset");
+    for (int index = 0; index < 3; index++)
+      ring_read(8'(8'h18 + index), corrected[index]);
     set_write_slots(16'h5678);
     make_pool(80, 40);
     u_slice.reissue_replays = 1;
@@ -1096,7 +1154,7 @@
     ring_access(0, 8'h00, 16'h0, status, value);
     check(u_ring.header_sent_at == ring_released + 4,
           $sformatf("bench: first header after ring reset sent %0d ring cycles after release", u_ring.header_sent_at - ring_released));
-    check(status == 0 && value === {8'h4D, 4'h1, 4'(ENTRIES)},
+    check(status == 0 && value === {8'h4D, 4'h2, 4'(ENTRIES)},
           $sformatf("first frame after ring reset: status %0d, ID %h", status, value));
     ring_read(8'h12, value);
     check(value === 16'h5678, $sformatf("WRITE_SLOTS %h after a ring reset, 5678 written before", value));
@@ -1108,10 +1166,30 @@
     end
     ring_read(8'h11, value);
     check(value[0] === 1'b1, $sformatf("STATUS %h after a ring reset, core_reset_seen from the power-on reset expected", value));
+    for (int index = 0; index < 3; index++) begin
+      ring_read(8'(8'h18 + index), value);
+      check(value === corrected[index], $sformatf("register %h moved from %h to %h over a ring reset", 8'h18 + index,
+                                                  corrected[index], value));
+    end
     ring_write(8'h10, 16'h0000);
     u_slice.random_traffic = 0;
     wait_quiet(4000, "ring reset");
     u_slice.reissue_replays = 0;
+
+    // a core register in the first frame after a ring reset
+    ring_rst_n = 0;
+    repeat (6) @(negedge ring_clk);
+    #10ps;
+    ring_rst_n = 1;
+    ring_released = ring_cycle;
+    while (ring_high_edges < 2)
+      @(negedge ring_clk);
+    #10ps;
+    ring_access(0, 8'h1A, 16'h0, status, value);
+    check(u_ring.header_sent_at == ring_released + 4,
+          $sformatf("bench: first header after ring reset sent %0d ring cycles after release", u_ring.header_sent_at - ring_released));
+    check(status == 0 && value === corrected[2],
+          $sformatf("first frame after a ring reset: status %0d, CORR_FIRST %h, expected %h", status, value, corrected[2]));
   endtask
 
   // counters, read one after another
@@ -1143,7 +1221,7 @@
   endtask
 
   task automatic run_ring();
-    logic [7:0] absent[7] = '{8'h02, 8'h0F, 8'h18, 8'h20, 8'h3F, 8'h60, 8'hFF};
+    logic [7:0] absent[7] = '{8'h02, 8'h0F, 8'h1B, 8'h20, 8'h3F, 8'h60, 8'hFF};
     logic [15:0] value;
     logic [1:0] status;
     longint counters[16];
@@ -1154,7 +1232,7 @@
 
     // register map
     ring_read(8'h00, value);
-    check(value === {8'h4D, 4'h1, 4'(ENTRIES)}, $sformatf("ID reads %h", value));
+    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h", value));
     ring_read(8'h01, value);
     check(value === 16'h0, $sformatf("RING_STATUS reads %h out of reset", value));
     ring_read(8'h11, value);
@@ -1166,7 +1244,7 @@
     check(value === 16'h0, $sformatf("CTRL reads %h", value));
     ring_read(8'h12, value);
     check(value === {4{4'(ENTRIES)}}, $sformatf("WRITE_SLOTS reads %h", value));
-    for (int address = 8'h13; address <= 8'h17; address++) begin
+    for (int address = 8'h13; address <= 8'h1A; address++) begin
       ring_read(8'(address), value);
       check(value === 16'h0, $sformatf("register %h reads %h", address, value));
     end
@@ -1180,7 +1258,7 @@
     ring_access(1, 8'h00, 16'h1234, status, value);
     check(status == 2'd0, $sformatf("write to ID answered with status %0d", status));
     ring_read(8'h00, value);
-    check(value === {8'h4D, 4'h1, 4'(ENTRIES)}, $sformatf("ID reads %h after a write", value));
+    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h after a write", value));
     ring_write(8'h10, 16'h0003);
     ring_read(8'h10, value);
     check(value === 16'h0001, $sformatf("CTRL reads %h after writing freeze and clear", value));
@@ -1244,6 +1322,8 @@
     check(value === 16'h0, $sformatf("ERR_INJECT reads %h after both fields were used", value));
     ring_read(8'h14, value);
     check(value === 16'h0, $sformatf("ERR_STATUS reads %h after corrected flips", value));
+    check_corrected("single flips");
+    corrected_clears();
 
     // counters: clear, count, freeze
     ring_write(8'h10, 16'h0002);
@@ -1384,8 +1464,12 @@
       "ring": run_ring();
       "latency": run_latency();
       "random": run_random();
+`ifdef WHITE_BOX
+      "corrected": run_corrected();
+`endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_corrected($sformatf("end of test %s", test_name));
     finish_run(1);
   end
 
diff -ruN a/tests/cases/corrected_clears.svh b/tests/cases/corrected_clears.svh
--- a/tests/cases/corrected_clears.svh
+++ b/tests/cases/corrected_clears.svh
@@ -0,0 +1,21 @@
+// any write to CORR_FILL, CORR_VICTIM or CORR_FIRST clears that register alone, and a read clears nothing
+task automatic corrected_clears();
+  plant_corrections(95, 1, 1, "corrected_clears");
+  check_corrected("corrected_clears, read again");
+
+  clear_corrected(8'h18, 16'hFFFF);
+  check_corrected("corrected_clears after a write to CORR_FILL");
+  clear_corrected(8'h1A, 16'h0001);
+  check_corrected("corrected_clears after a write to CORR_FIRST");
+
+  // with the record empty, the next correction is recorded whatever its kind
+  plant_corrections(96, 1, 0, "corrected_clears, fill after the record was cleared");
+  clear_corrected(8'h1A, 16'h0000);
+  plant_corrections(97, 0, 1, "corrected_clears, drain after the record was cleared");
+  plant_corrections(98, 1, 0, "corrected_clears, fill after a recorded drain");
+  clear_corrected(8'h19, 16'h0000);
+  check_corrected("corrected_clears after a write to CORR_VICTIM");
+  clear_corrected(8'h18, 16'h8000);
+  clear_corrected(8'h1A, 16'h0000);
+  check_corrected("corrected_clears, all three written");
+endtask
diff -ruN a/tests/cases/corrected_white_box.svh b/tests/cases/corrected_white_box.svh
--- a/tests/cases/corrected_white_box.svh
+++ b/tests/cases/corrected_white_box.svh
@@ -0,0 +1,463 @@
+// These cases reach into the block: they read the ring registers' clear strobes and corrected flags, force
+// the counts, and flip bits in the macro models. A netlist has none of these names, so the bench takes this
+// file only with WHITE_BOX defined, and the runs that sign-off repeats on netlists never include it.
+
+// cycles of the last clearing write, of the last corrected flags as the ring registers see them, and of
+// the last change of each register
+longint clear_at[3];
+longint fill_flagged_at;
+longint drain_flagged_at;
+longint changed_at[3];
+logic [15:0] register_seen[3];
+
+initial begin
+  clear_at = '{-1, -1, -1};
+  fill_flagged_at = -1;
+  drain_flagged_at = -1;
+  changed_at = '{-1, -1, -1};
+  register_seen = '{16'h0, 16'h0, 16'h0};
+end
+
+always @(posedge clk) begin
+  if (dut.registers.corr_fill_count !== register_seen[0])
+    changed_at[0] = cycle - 1;
+  if (dut.registers.corr_victim_count !== register_seen[1])
+    changed_at[1] = cycle - 1;
+  if ({15'd0, dut.registers.corr_first_valid} !== register_seen[2])
+    changed_at[2] = cycle - 1;
+  register_seen = '{dut.registers.corr_fill_count, dut.registers.corr_victim_count, {15'd0, dut.registers.corr_first_valid}};
+  if (dut.registers.clear_corr_fill === 1'b1)
+    clear_at[0] = cycle;
+  if (dut.registers.clear_corr_victim === 1'b1)
+    clear_at[1] = cycle;
+  if (dut.registers.clear_corr_first === 1'b1)
+    clear_at[2] = cycle;
+  if ((|dut.registers.fill_corrected_lanes) === 1'b1)
+    fill_flagged_at = cycle;
+  if ((|dut.registers.victim_corrected_lanes) === 1'b1)
+    drain_flagged_at = cycle;
+end
+
+// single flips in chosen lanes of one stored line, a different code bit in each lane
+logic [15:0] plant_lanes;
+logic [4:0] plant_line;
+event plant_fill_event;
+event plant_victim_event;
+
+for (genvar lane = 0; lane < 16; lane++) begin : g_plant
+  always @(plant_fill_event)
+    if (plant_lanes[lane])
+      dut.fill_buffer.g_lane[lane].u_fill_lane.u_macro.memory[plant_line][(5 * lane) % 39] ^= 1'b1;
+
+  always @(plant_victim_event)
+    if (plant_lanes[lane])
+      dut.victim_buffer.g_lane[lane].u_victim_lane.u_macro.memory[plant_line][(5 * lane) % 43] ^= 1'b1;
+end
+
+// flips in a fill's stored line, just after its second beat is written and before the line is read
+task automatic plant_fill_lanes(line_t line, logic [15:0] lanes);
+  int id;
+  wait_read_issued(line, 200, "plant_fill_lanes");
+  id = u_model.line_mshr[line];
+  do
+    @(posedge clk);
+  while (!(dut.fill_buffer.wr_valid === 1'b1 && dut.fill_buffer.wr_beat === 1'b1 && dut.fill_buffer.wr_line === 5'(id)));
+  #10ps;
+  plant_line = 5'(id);
+  plant_lanes = lanes;
+  ->plant_fill_event;
+  #1ps;
+  u_model.plant_fill(line, lanes);
+endtask
+
+// flips in the next victim's stored line, just after it is written and before it drains
+task automatic plant_victim_lanes(line_t line, logic [15:0] lanes);
+  do
+    @(posedge clk);
+  while (dut.victim_buffer.g_lane[0].u_victim_lane.wen !== 1'b1);
+  plant_line = dut.victim_buffer.g_lane[0].u_victim_lane.waddr;
+  #10ps;
+  plant_lanes = lanes;
+  ->plant_victim_event;
+  #1ps;
+  u_model.plant_victim(line, lanes);
+endtask
+
+// the last correction counted within its window
+task automatic check_counted_in_time(int kind, string what);
+  longint counted;
+  while (u_model.corrections.size() > 0 && cycle <= u_model.corrections[$].latest + 1)
+    step();
+  counted = changed_at[kind];
+  if (u_model.corrections.size() == 0 || u_model.corrections[$].kind != kind) begin
+    fail($sformatf("bench: %s: no correction of kind %0d recorded by the model", what, kind));
+    return;
+  end
+  check(counted > u_model.corrections[$].earliest && counted <= u_model.corrections[$].latest,
+        $sformatf("%s: count last changed at the end of cycle %0d, window %0d to %0d", what, counted,
+                  u_model.corrections[$].earliest + 1, u_model.corrections[$].latest));
+endtask
+
+task automatic clear_all_corrected();
+  clear_corrected(8'h18, 16'h0);
+  clear_corrected(8'h19, 16'h0);
+  clear_corrected(8'h1A, 16'h0);
+endtask
+
+// one read with flips in several lanes: every lane is counted, and the record takes the lowest
+task automatic corrected_lanes();
+  line_t line;
+  int serial;
+  clear_all_corrected();
+
+  line = test_line(200, 0);
+  serial = u_slice.send_miss(line, 1);
+  plant_fill_lanes(line, 16'hA028);
+  wait_answered(serial, 300, "corrected_lanes");
+  check_counted_in_time(0, "corrected_lanes");
+  check_corrected("corrected_lanes: fill read, lanes 3, 5, 13 and 15");
+  clear_corrected(8'h1A, 16'h0);
+
+  line = test_line(200, 1);
+  serial = u_slice.send_miss(line, 2);
+  plant_fill_lanes(line, 16'hFFFF);
+  wait_answered(serial, 300, "corrected_lanes");
+  check_counted_in_time(0, "corrected_lanes");
+  check_corrected("corrected_lanes: fill read, every lane");
+  clear_corrected(8'h1A, 16'h0);
+
+  line = test_line(200, 2);
+  serial = u_slice.send_miss(line, 3);
+  plant_fill_lanes(line, 16'h4400);
+  wait_answered(serial, 300, "corrected_lanes");
+  check_counted_in_time(0, "corrected_lanes");
+  check_corrected("corrected_lanes: fill read, lanes 10 and 14");
+  clear_corrected(8'h1A, 16'h0);
+
+  line = test_line(200, 3);
+  serial = u_slice.send_victim(line, 1, 1);
+  plant_victim_lanes(line, 16'h4840);
+  wait_quiet(300, "corrected_lanes");
+  check_counted_in_time(1, "corrected_lanes");
+  check_corrected("corrected_lanes: drain, lanes 6, 11 and 14 in both beats");
+  clear_corrected(8'h1A, 16'h0);
+
+  line = test_line(200, 4);
+  serial = u_slice.send_victim(line, 2, 1);
+  plant_victim_lanes(line, 16'h1200);
+  wait_quiet(300, "corrected_lanes");
+  check_counted_in_time(1, "corrected_lanes");
+  check_corrected("corrected_lanes: drain, lanes 9 and 12 in the second beat");
+  clear_corrected(8'h1A, 16'h0);
+
+  line = test_line(200, 5);
+  serial = u_slice.send_victim(line, 0, 1);
+  plant_victim_lanes(line, 16'hFFFF);
+  wait_quiet(300, "corrected_lanes");
+  check_counted_in_time(1, "corrected_lanes");
+  check_corrected("corrected_lanes: drain, every lane");
+endtask
+
+// Counting to 0xFFFF through the ports takes too long, so the count register is forced near its top for
+// one cycle (a deposit into dut.registers.corr_fill_count or corr_victim_count), and corrections then run
+// into the limit.
+task automatic deposit_count(int kind, logic [15:0] value);
+  step();
+  if (kind == 0)
+    force dut.registers.corr_fill_count = value;
+  else
+    force dut.registers.corr_victim_count = value;
+  #100ps;
+  if (kind == 0)
+    release dut.registers.corr_fill_count;
+  else
+    release dut.registers.corr_victim_count;
+  u_model.corrected_count[kind] = value;
+endtask
+
+task automatic corrected_saturation();
+  line_t line;
+  int serial;
+  deposit_count(0, 16'hFFF4);
+  line = test_line(201, 0);
+  serial = u_slice.send_miss(line, 0);
+  plant_fill_lanes(line, 16'hFFFF);
+  wait_answered(serial, 300, "corrected_saturation");
+  check_corrected("corrected_saturation: 16 corrections from FFF4");
+  plant_corrections(202, 1, 0, "corrected_saturation: one more fill correction at FFFF");
+
+  deposit_count(0, 16'hFFFE);
+  plant_corrections(203, 1, 0, "corrected_saturation: one fill correction from FFFE");
+  plant_corrections(204, 1, 0, "corrected_saturation: one more fill correction at FFFF");
+
+  deposit_count(1, 16'hFFF9);
+  line = test_line(205, 0);
+  serial = u_slice.send_victim(line, 3, 1);
+  plant_victim_lanes(line, 16'hFFFF);
+  wait_quiet(300, "corrected_saturation");
+  check_corrected("corrected_saturation: 16 drain corrections from FFF9");
+
+  deposit_count(1, 16'hFFFE);
+  plant_corrections(206, 0, 1, "corrected_saturation: one drain correction from FFFE");
+  plant_corrections(207, 0, 1, "corrected_saturation: one more drain correction at FFFF");
+
+  clear_corrected(8'h18, 16'h0);
+  clear_corrected(8'h19, 16'h0);
+  plant_corrections(208, 1, 1, "corrected_saturation: counting again after clearing a full count");
+endtask
+
+// cycles from sending a fill (kind 0) or a victim (kind 1) with a corrected word to its flags
+task automatic corrected_word(int kind, line_t line, output longint latency, output longint flagged);
+  int serial;
+  longint not_before;
+  inject(1'(kind), 1);
+  fill_flagged_at = -1;
+  drain_flagged_at = -1;
+  not_before = cycle + 2;
+  if (kind == 0) begin
+    serial = u_slice.send_miss(line, 1, not_before);
+    wait_answered(serial, 300, "corrected_word");
+  end else begin
+    serial = u_slice.send_victim(line, 2, 1, not_before);
+  end
+  wait_quiet(300, "corrected_word");
+  check_counted_in_time(kind, "corrected_word");
+  flagged = kind == 0 ? fill_flagged_at : drain_flagged_at;
+  latency = flagged - not_before;
+endtask
+
+// the clearing write reaches the core a fixed number of cycles after a ring clock edge, within one
+task automatic timed_clear(logic [7:0] address, int target, output longint start, output longint cleared);
+  @(negedge ring_clk);
+  #10ps;
+  start = cycle;
+  clear_at[target] = -1;
+  clear_corrected(address, 16'h0);
+  cleared = clear_at[target];
+endtask
+
+// A clearing write swept across a correction: a correction in the write's cycle or later is counted or
+// recorded after the clear, and one before it is cleared. target 0 is CORR_FILL, 1 CORR_VICTIM, 2 CORR_FIRST.
+task automatic corrected_clear_sweep(int target);
+  logic [7:0] address;
+  int kind;
+  longint start;
+  longint cleared;
+  longint flagged;
+  longint counted;
+  longint clear_latency;
+  longint word_latency;
+  longint count_delay;
+  longint send_at;
+  int hits;
+  int runs;
+  int read_latency;
+  string offsets;
+  bit after;
+  logic [15:0] value;
+  logic [15:0] expected;
+  address = 8'(8'h18 + target);
+  kind = target == 1 ? 1 : 0;
+  read_latency = u_memory.read_latency_min;
+  u_memory.read_latency_min = 8;
+  u_memory.read_latency_max = 8;
+
+  // latencies from a ring clock edge to the clear, and from the send to the flags
+  timed_clear(address, target, start, cleared);
+  clear_latency = cleared - start;
+  corrected_word(kind, test_line(210 + target, 0), word_latency, flagged);
+  count_delay = changed_at[target] - flagged;
+  $display("INFO register %h cleared %0d cycles after a ring clock edge, corrected word flagged %0d cycles after it was sent and taken %0d cycles later",
+           address, clear_latency, word_latency, count_delay);
+  check(clear_latency > 0 && word_latency > 0 && count_delay >= 0,
+        $sformatf("corrected_clear_sweep: register %h cleared after %0d cycles, word flagged after %0d",
+                  address, clear_latency, word_latency));
+
+  hits = 0;
+  runs = 0;
+  offsets = "";
+  for (int delta = -3; delta <= 3; delta++) begin
+    plant_corrections(230 + 10 * target + runs, target == 0, target != 0, "corrected_clear_sweep, earlier correction");
+    clear_at[target] = -1;
+    fill_flagged_at = -1;
+    drain_flagged_at = -1;
+    inject(1'(kind), 1);
+
+    // the word is sent so that its flags come delta cycles after the clear
+    @(negedge ring_clk);
+    #10ps;
+    start = cycle;
+    send_at = start + clear_latency - word_latency - count_delay + delta;
+    if (kind == 0)
+      void'(u_slice.send_miss(test_line(213 + target, runs), 1, send_at));
+    else
+      void'(u_slice.send_victim(test_line(213 + target, runs), 2, 1, send_at));
+    check(send_at > cycle, $sformatf("corrected_clear_sweep: word sent %0d cycles late", cycle - send_at));
+    ring_write(address, 16'h0);
+    wait_quiet(300, "corrected_clear_sweep");
+    cleared = clear_at[target];
+    counted = (kind == 0 ? fill_flagged_at : drain_flagged_at) + count_delay;
+    after = counted >= cleared;
+    if (counted == cleared)
+      hits++;
+    runs++;
+    offsets = {offsets, $sformatf(" %0d", counted - cleared)};
+
+    // the model learns the cycle order from the probes
+    if (target < 2)
+      u_model.corrected_count[target] = after ? 1 : 0;
+    else if (after)
+      u_model.corrections = {u_model.corrections[$]};
+    else
+      u_model.corrections.delete();
+    ring_read(address, value);
+    expected = target < 2 ? 16'(u_model.corrected_count[target]) :
+               after ? u_model.first_value(u_model.corrections[0]) : 16'h0;
+    check(value === expected,
+          $sformatf("corrected_clear_sweep: register %h reads %h, expected %h, correction %0d cycles after the clear",
+                    address, value, expected, counted - cleared));
+    check_corrected($sformatf("corrected_clear_sweep, register %h, correction %0d cycles after the clear",
+                              address, counted - cleared));
+  end
+  $display("INFO clear of register %h swept across a correction: %0d of %0d runs cleared in the correction's cycle (offsets%s)",
+           address, hits, runs, offsets);
+  u_memory.read_latency_min = read_latency;
+  u_memory.read_latency_max = read_latency;
+  check(hits > 0, $sformatf("corrected_clear_sweep: no clear of register %h met its correction", address));
+endtask
+
+// a fill read and a drain corrected in one cycle: the record takes the fill
+task automatic corrected_same_cycle();
+  longint start;
+  longint fill_latency;
+  longint drain_latency;
+  int hits;
+  int runs;
+  logic [15:0] value;
+  logic [15:0] expected;
+  int id;
+  int entry;
+  string offsets;
+  clear_all_corrected();
+  corrected_word(0, test_line(220, 0), fill_latency, start);
+  corrected_word(1, test_line(220, 1), drain_latency, start);
+  clear_corrected(8'h1A, 16'h0);
+
+  hits = 0;
+  runs = 0;
+  offsets = "";
+  for (int delta = -3; delta <= 3; delta++) begin
+    ring_write(8'h13, 16'h0005);
+    u_model.fill_inject = 1;
+    u_model.victim_inject = 1;
+    fill_flagged_at = -1;
+    drain_flagged_at = -1;
+    start = cycle + 4;
+    void'(u_slice.send_miss(test_line(221, runs), 0, start));
+    void'(u_slice.send_victim(test_line(222, runs), 3, 1, start + fill_latency - drain_latency + delta));
+    wait_quiet(300, "corrected_same_cycle");
+    if (fill_flagged_at == drain_flagged_at)
+      hits++;
+    runs++;
+    offsets = {offsets, $sformatf(" %0d", drain_flagged_at - fill_flagged_at)};
+    id = u_model.last_ar_id[test_line(221, runs - 1)];
+    entry = -1;
+    foreach (u_model.corrections[index])
+      if (u_model.corrections[index].kind == 1)
+        entry = u_model.corrections[index].line;
+    expected = fill_flagged_at <= drain_flagged_at ? {5'd0, 5'(id), 4'd0, 1'b0, 1'b1} : {5'd0, 5'(entry), 4'd0, 1'b1, 1'b1};
+    ring_read(8'h1A, value);
+    check(value === expected,
+          $sformatf("corrected_same_cycle: CORR_FIRST %h, expected %h, drain flagged %0d cycles after the fill",
+                    value, expected, drain_flagged_at - fill_flagged_at));
+    check_corrected("corrected_same_cycle");
+    clear_corrected(8'h1A, 16'h0);
+  end
+  $display("INFO fill and drain corrections swept across each other: %0d of %0d runs flagged both in one cycle (offsets%s)",
+           hits, runs, offsets);
+  check(hits > 0, "corrected_same_cycle: no run flagged a fill and a drain in one cycle");
+endtask
+
+// a correction that lands while the ring is in reset is counted, and the registers keep their values
+task automatic corrected_ring_reset();
+  line_t line;
+  int serial;
+  longint flagged;
+  logic [15:0] value;
+  logic [1:0] status;
+  line = test_line(225, 0);
+  serial = u_slice.send_miss(line, 2);
+  #10ps;
+  ring_rst_n = 0;
+  plant_fill_lanes(line, 16'h0180);
+  fill_flagged_at = -1;
+  wait_answered(serial, 300, "corrected_ring_reset");
+  flagged = fill_flagged_at;
+  repeat (2) @(negedge ring_clk);
+  check(ring_rst_n === 1'b0 && flagged > 0, "corrected_ring_reset: bench: the correction did not land in the ring reset");
+  #10ps;
+  ring_rst_n = 1;
+  while (ring_high_edges < 2)
+    @(negedge ring_clk);
+  #10ps;
+  ring_access(0, 8'h18, 16'h0, status, value);
+  check(status == 0 && value === 16'(u_model.corrected_count[0]),
+        $sformatf("first frame after a ring reset: status %0d, CORR_FILL %h, expected %h", status, value,
+                  16'(u_model.corrected_count[0])));
+  check_corrected("corrected_ring_reset");
+endtask
+
+// registers read as soon as a core reset ends, and corrections counted right after it
+task automatic corrected_core_reset();
+  longint released;
+  int miss;
+  int victim;
+  int tries;
+  logic [15:0] value;
+  logic [1:0] status;
+  plant_corrections(226, 1, 1, "corrected_core_reset, before the reset");
+  @(negedge clk);
+  #10ps;
+  rst_n = 0;
+  repeat (4) @(negedge clk);
+  #10ps;
+  rst_n = 1;
+  released = cycle;
+  u_model.shadow = u_memory.image;
+  miss = u_slice.send_miss(test_line(227, 0), 1, released + 4);
+  victim = u_slice.send_victim(test_line(227, 1), 2, 1, released + 4);
+  fork
+    plant_victim_lanes(test_line(227, 1), 16'h0201);
+    plant_fill_lanes(test_line(227, 0), 16'h0004);
+    begin
+      tries = 0;
+      do begin
+        ring_access(0, 8'h19, 16'h0, status, value);
+        tries++;
+      end while (status == 2'd1 && tries < 4);
+    end
+  join
+  check(status == 2'd0, "corrected_core_reset: core registers still answer in reset");
+  check(value === 16'h0 || value === 16'h2,
+        $sformatf("corrected_core_reset: CORR_VICTIM reads %h in the first access after the reset, 0 or 2 expected", value));
+  check(u_slice.victims[victim].accepted == released + 4,
+        $sformatf("corrected_core_reset: victim taken %0d cycles after release", u_slice.victims[victim].accepted - released));
+  check(drain_flagged_at > released && drain_flagged_at <= released + 12,
+        $sformatf("corrected_core_reset: drain flagged %0d cycles after release", drain_flagged_at - released));
+  wait_answered(miss, 300, "corrected_core_reset");
+  check_corrected("corrected_core_reset, after the reset");
+endtask
+
+task automatic run_corrected();
+  logic [15:0] value;
+  ring_read(8'h00, value);
+  check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h", value));
+  corrected_lanes();
+  corrected_saturation();
+  for (int target = 0; target < 3; target++)
+    corrected_clear_sweep(target);
+  corrected_same_cycle();
+  corrected_ring_reset();
+  corrected_core_reset();
+  wait_quiet(2000, "corrected");
+endtask
