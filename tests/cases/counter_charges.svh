// one level holds AR, AW and W, or the fill output, while another level waits there
task automatic read_counter(int waiter, int holder, output longint value);
  logic [15:0] low;
  logic [15:0] high;
  ring_read(8'(8'h40 + 2 * (4 * waiter + holder)), low);
  ring_read(8'(8'h41 + 2 * (4 * waiter + holder)), high);
  value = {high, low};
endtask

task automatic charge_pair(int resource, int waiter, int holder, int hold);
  string names[3] = '{"AR", "AW and W", "fill output"};
  line_t line;
  int serial;
  int group;
  longint start;
  longint held;
  longint value;
  group = 200 + 16 * resource + 4 * waiter + holder;
  ring_write(8'h10, 16'h0002);

  // the holder reaches the port register and stays there
  case (resource)
    0: begin
      u_memory.ar_hold = 1;
      void'(u_slice.send_miss(test_line(group, 0), 2'(holder)));
      while (axi_arvalid !== 1'b1)
        step();
      serial = u_slice.send_miss(test_line(group, 1), 2'(waiter));
      wait_accepted(serial, 50, "counter charges");
    end
    1: begin
      u_memory.aw_hold = 1;
      u_memory.w_hold = 1;
      void'(u_slice.send_victim(test_line(group, 0), 2'(holder), 1));
      while (axi_wvalid !== 1'b1)
        step();
      serial = u_slice.send_victim(test_line(group, 1), 2'(waiter), 1);
      wait_victim_taken(serial, 50, "counter charges");
    end
    default: begin
      // fills of the holder's level take the four places of the output queue, so the waiter stays a completed fill
      u_slice.fill_ready_hold = 1;
      void'(u_slice.send_miss(test_line(group, 0), 2'(holder)));
      while (slc_fill_valid !== 1'b1)
        step();
      for (int index = 2; index < 5; index++)
        void'(u_slice.send_miss(test_line(group, index), 2'(holder)));
      wait_read_issued(test_line(group, 4), 50, "counter charges");
      wait_cycles(u_memory.read_latency_max + 10);
      serial = u_slice.send_miss(test_line(group, 1), 2'(waiter));
      wait_read_issued(test_line(group, 1), 50, "counter charges");
      wait_cycles(u_memory.read_latency_max + 2);
    end
  endcase
  wait_cycles(6);
  start = cycle;
  wait_cycles(hold);
  u_memory.ar_hold = 0;
  u_memory.aw_hold = 0;
  u_memory.w_hold = 0;
  u_slice.fill_ready_hold = 0;
  held = cycle - start;
  wait_quiet(500, "counter charges");
  read_counter(waiter, holder, value);
  check(value >= held && value <= held + 12,
        $sformatf("%s: C[%0d][%0d] reads %0d after level %0d waited about %0d cycles behind level %0d",
                  names[resource], waiter, holder, value, waiter, held, holder));
endtask

task automatic counter_charges();
  for (int resource = 0; resource < 3; resource++)
    for (int waiter = 0; waiter < 4; waiter++)
      for (int holder = 0; holder < 4; holder++)
        if (waiter != holder)
          charge_pair(resource, waiter, holder, 40);
endtask

// a level-2 fill raised to level 1 by a merge waits behind level-3 fills and charges level 1, whichever
// level-2 MSHR it took
task automatic raised_fill_charges();
  line_t line;
  int holders[4];
  int waiter;
  int merged;
  longint start;
  longint held;
  longint value;
  for (int index = 0; index < ENTRIES; index++) begin
    ring_write(8'h10, 16'h0002);
    u_slice.fill_ready_hold = 1;
    for (int place = 0; place < 4; place++)
      holders[place] = u_slice.send_miss(test_line(250 + index, place), 3);
    while (slc_fill_valid !== 1'b1)
      step();
    line = test_line(250 + index, 4);
    waiter = u_slice.send_miss(line, 2);
    wait_read_issued(line, 50, "raised_fill_charges");
    merged = u_slice.send_miss(line, 1);
    wait_accepted(merged, 50, "raised_fill_charges");
    check(u_model.last_ar_id[line] == 2 * ENTRIES + index,
          $sformatf("raised_fill_charges: level-2 miss read with ARID %0d, MSHR %0d is the lowest free",
                    u_model.last_ar_id[line], 2 * ENTRIES + index));
    while (cycle < u_model.last_ar_at[line] + u_memory.read_latency_max + 4)
      step();
    start = cycle;
    wait_cycles(40);
    u_slice.fill_ready_hold = 0;
    held = cycle - start;
    wait_answered(merged, 100, "raised_fill_charges");
    for (int place = 0; place < 4; place++)
      wait_answered(holders[place], 100, "raised_fill_charges");
    read_counter(1, 3, value);
    check(value >= held && value <= held + 12,
          $sformatf("raised_fill_charges: C[1][3] reads %0d after a raised level-2 fill in MSHR %0d waited about %0d cycles",
                    value, 2 * ENTRIES + index, held));

    // the next round finds one more level-2 MSHR busy
    line = test_line(258, index);
    hold_reads(line);
    waiter = u_slice.send_miss(line, 2);
    wait_read_issued(line, 50, "raised_fill_charges");
  end
  for (int index = 0; index < ENTRIES; index++)
    release_reads(test_line(258, index));
  wait_quiet(500, "raised_fill_charges");
endtask
