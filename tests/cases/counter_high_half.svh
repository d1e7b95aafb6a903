// level 3 waits behind level 0 at AR, at AW and W and at the fill output until C[3][0] carries into CNT_HI
task automatic counter_high_half();
  int serial;
  longint cleared;
  longint start;
  longint held;
  longint value;
  logic [15:0] high;

  // three charges a cycle need about 22,000 cycles to pass 65,535
  watchdog_cycles += 25000;
  ring_write(8'h10, 16'h0002);
  cleared = cycle;

  // level-0 fills take the places of the output queue and a level-3 fill completes behind them
  u_slice.fill_ready_hold = 1;
  void'(u_slice.send_miss(test_line(40, 0), 0));
  while (slc_fill_valid !== 1'b1)
    step();
  for (int index = 1; index < 4; index++)
    void'(u_slice.send_miss(test_line(40, index), 0));
  wait_read_issued(test_line(40, 3), 50, "counter_high_half");
  wait_cycles(u_memory.read_latency_max + 10);
  serial = u_slice.send_miss(test_line(40, 4), 3);
  wait_read_issued(test_line(40, 4), 50, "counter_high_half");
  wait_cycles(u_memory.read_latency_max + 2);

  // a level-0 read at the AR port
  u_memory.ar_hold = 1;
  void'(u_slice.send_miss(test_line(40, 5), 0));
  while (axi_arvalid !== 1'b1)
    step();
  serial = u_slice.send_miss(test_line(40, 6), 3);
  wait_accepted(serial, 50, "counter_high_half");

  // a level-0 write at the W port
  u_memory.aw_hold = 1;
  u_memory.w_hold = 1;
  void'(u_slice.send_victim(test_line(41, 0), 0, 1));
  while (axi_wvalid !== 1'b1)
    step();
  serial = u_slice.send_victim(test_line(41, 1), 3, 1);
  wait_victim_taken(serial, 50, "counter_high_half");
  wait_cycles(6);

  start = cycle;
  wait_cycles(22200);
  u_memory.ar_hold = 0;
  u_memory.aw_hold = 0;
  u_memory.w_hold = 0;
  u_slice.fill_ready_hold = 0;
  held = cycle - start;
  wait_quiet(500, "counter_high_half");
  read_counter(3, 0, value);
  $display("INFO C[3][0] reads %0d after %0d cycles of level 3 waiting at three resources", value, held);
  check(value >= 3 * held && value <= 3 * (start + held - cleared) + 12,
        $sformatf("counter_high_half: C[3][0] reads %0d, level 3 waited about %0d cycles at three resources", value, held));
  check(value[31:16] != 16'h0, $sformatf("counter_high_half: CNT_HI of C[3][0] reads 0 for %0d charges", value));

  // the high half belongs to the counter read last
  read_counter(3, 1, value);
  check(value == 0, $sformatf("counter_high_half: C[3][1] reads %0d, level 1 held nothing", value));
  ring_read(8'h41 + 8'(2 * 12), high);
  check(high === value[31:16], $sformatf("counter_high_half: CNT_HI reads %h after a read of C[3][1]", high));
endtask
