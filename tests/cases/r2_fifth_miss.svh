// five misses to one line: four targets in order and one replay, and a parked miss raises the read's QoS
task automatic r2_fifth_miss();
  line_t line;
  int serial[5];
  line = test_line(121, 0);
  hold_reads(line);
  for (int index = 0; index < 5; index++)
    serial[index] = u_slice.send_miss(line, 1);
  wait_read_issued(line, 100, "r2_fifth_miss");
  wait_cycles(10);
  release_reads(line);
  wait_quiet(300, "r2_fifth_miss");
  for (int index = 0; index < 4; index++)
    check(!u_slice.misses[serial[index]].replayed && u_slice.misses[serial[index]].target == index,
          $sformatf("r2_fifth_miss: miss %0d answered as target %0d, replayed %0d", index,
                    u_slice.misses[serial[index]].target, u_slice.misses[serial[index]].replayed));
  check(u_slice.misses[serial[4]].replayed && u_slice.misses[serial[4]].answered > u_slice.misses[serial[0]].answered,
        "r2_fifth_miss: the fifth miss was not replayed after the fill");

  // the AR waits for a victim of its line, so the parked miss's level reaches ARQOS
  line = test_line(121, 1);
  hold_writes(line);
  void'(u_slice.send_victim(line, 3));
  wait_cycles(5);
  for (int index = 0; index < 4; index++)
    serial[index] = u_slice.send_miss(line, 3);
  wait_accepted(serial[3], 50, "r2_fifth_miss");
  serial[4] = u_slice.send_miss(line, 0);
  wait_accepted(serial[4], 50, "r2_fifth_miss");
  wait_cycles(6);
  release_writes(line);
  wait_quiet(300, "r2_fifth_miss");
  check(u_model.last_ar_qos[line] == 3,
        $sformatf("r2_fifth_miss: ARQOS %0d with a level-0 miss parked on the MSHR", u_model.last_ar_qos[line]));
  check(u_slice.misses[serial[4]].replayed, "r2_fifth_miss: the parked level-0 miss was not replayed");
endtask
