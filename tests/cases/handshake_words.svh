// handshake words against the synchronized levels
// Each word is judged by the other side's synchronized level just before the edge that changes it, which is
// the level under which the next capture edge takes the word. A level that has stayed high since its own
// domain's reset is the synchronizer's reset value, under which that side captures nothing.
logic [17:0] answer_before;
logic [24:0] request_before;
bit answer_held;
bit request_held;
bit acknowledge_from_reset;
bit request_from_reset;

initial begin
  answer_before = 'x;
  request_before = 'x;
  answer_held = 0;
  request_held = 0;
  acknowledge_from_reset = 1;
  request_from_reset = 1;
end

always @(posedge clk) begin
  if (dut.registers.rst === 1'b1)
    request_from_reset = 1;
  else if (dut.registers.req_sync === 1'b0)
    request_from_reset = 0;
  answer_held = dut.node.ack_sync === 1'b1 && !acknowledge_from_reset;
end

always @(negedge clk) begin
  logic [17:0] answer;
  answer = {dut.registers.ack_status, dut.registers.ack_rdata};
  if (answer_held && answer !== answer_before)
    fail($sformatf("answer word changed from %h to %h while the ring node held its acknowledge", answer_before, answer));
  answer_before = answer;
end

always @(posedge ring_clk) begin
  if (dut.node.ring_rst === 1'b1)
    acknowledge_from_reset = 1;
  else if (dut.node.ack_sync === 1'b0)
    acknowledge_from_reset = 0;
  request_held = dut.registers.req_sync === 1'b1 && !request_from_reset;
end

always @(negedge ring_clk) begin
  logic [24:0] request;
  request = {dut.node.req_write, dut.node.req_addr, dut.node.req_wdata};
  if (request_held && request !== request_before)
    fail($sformatf("request word changed from %h to %h while the core side held the request", request_before, request));
  request_before = request;
end

// a reset that starts exactly on a rising clock edge would race the reset synchronizer
function automatic bit on_clock_edge();
  longint period_ps;
  longint now_ps;
  period_ps = longint'(period_ns * 1000.0);
  now_ps = longint'($realtime * 1000.0);
  return (now_ps - (period_ps - period_ps / 2)) % period_ps == 0;
endfunction

// register reads met by the shortest core reset, its start stepped across two ring periods from the request
task automatic run_answer_word();
  logic [15:0] slots;
  logic [15:0] value;
  logic [1:0] status;
  longint released;
  int miss;
  int victim;
  int tries;
  int trial;
  int real_answers;
  int reset_answers;
  slots = {4{4'(ENTRIES)}};
  real_answers = 0;
  reset_answers = 0;
  trial = 0;
  watchdog_cycles += 60000;

  // the seed moves the core clock's phase against the ring clock for the whole sweep
  repeat (seed) @(negedge ring_clk);

  for (int delay_ps = 0; delay_ps < 10000; delay_ps += 100) begin
    tries = 0;
    do begin
      ring_access(0, 8'h12, 16'h0, status, value);
      tries++;
    end while (status == 2'd1 && tries < 4);
    check(status == 2'd0 && value === slots,
          $sformatf("answer_word: WRITE_SLOTS reads %h with status %0d before reset %0d", value, status, trial));

    fork
      ring_access(0, 8'h12, 16'h0, status, value);
      begin
        @(posedge dut.node.req);
        #(delay_ps * 1ps);
        if (on_clock_edge())
          #1ps;
        rst_n = 0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        #10ps;
        rst_n = 1;
        released = cycle;
        u_model.shadow = u_memory.image;
        miss = u_slice.send_miss(test_line(246, 2 * trial), 1, released + 4);
        victim = u_slice.send_victim(test_line(246, 2 * trial + 1), 2, 1, released + 4);
      end
    join
    check(status == 2'd1 || (status == 2'd0 && value === slots),
          $sformatf("answer_word: read met by a reset %0d ps after the request answered %h with status %0d",
                    delay_ps, value, status));
    if (status == 2'd1)
      reset_answers++;
    else
      real_answers++;

    wait_accepted(miss, 40, "answer_word");
    wait_victim_taken(victim, 40, "answer_word");
    check(u_slice.misses[miss].accepted == released + 4 && u_slice.victims[victim].accepted == released + 4,
          $sformatf("answer_word: first-cycle requests after reset %0d taken %0d and %0d cycles after release", trial,
                    u_slice.misses[miss].accepted - released, u_slice.victims[victim].accepted - released));
    wait_quiet(600, "answer_word");
    trial++;
  end

  // no access left hanging
  tries = 0;
  do begin
    ring_access(0, 8'h12, 16'h0, status, value);
    tries++;
  end while (status == 2'd1 && tries < 4);
  check(status == 2'd0 && value === slots, $sformatf("answer_word: last read %h with status %0d", value, status));
  check(dut.node.req === 1'b0 && dut.registers.ack === 1'b0, "answer_word: handshake still raised at the end");
  $display("INFO answer_word: %0d resets, %0d answers with data, %0d with status 1", trial, real_answers, reset_answers);
endtask
