// park and replay registers both taken when a further miss meets the fill transfer
task automatic model_replay_register_full();
  line_t line;
  line_t other;
  int miss[4];
  int behind;
  line = test_line(138, 0);
  other = test_line(138, 1);
  hold_reads(line);
  hold_reads(other);
  miss[0] = u_slice.send_miss(line, 2);
  behind = u_slice.send_miss(other, 1);
  wait_read_issued(line, 100, "model_replay_register_full");
  wait_read_issued(other, 100, "model_replay_register_full");
  wait_cycles(25);

  // both output stages hold fills, so no replay can leave
  u_slice.fill_ready_hold = 1;
  release_reads(line);
  wait_cycles(3);
  release_reads(other);
  wait_cycles(12);
  miss[1] = u_slice.send_miss(line, 2);
  wait_accepted(miss[1], 20, "model_replay_register_full");
  wait_cycles(3);
  miss[2] = u_slice.send_miss(line, 2);
  wait_accepted(miss[2], 20, "model_replay_register_full");
  wait_cycles(3);

  // the fourth reaches the stage in the fill's transfer cycle
  miss[3] = u_slice.send_miss(line, 2, cycle + 1);
  wait_cycles(1);
  u_slice.fill_ready_hold = 0;
  wait_quiet(300, "model_replay_register_full");
  check(u_slice.misses[miss[3]].accepted + 1 == u_slice.misses[miss[0]].answered,
        $sformatf("model_replay_register_full: fourth miss taken at %0d, fill at %0d", u_slice.misses[miss[3]].accepted,
                  u_slice.misses[miss[0]].answered));
  check(u_slice.misses[miss[0]].target == 0 && !u_slice.misses[miss[0]].replayed,
        "model_replay_register_full: the allocating miss was not delivered with the fill");
  for (int index = 1; index < 4; index++)
    check(u_slice.misses[miss[index]].replayed,
          $sformatf("model_replay_register_full: miss %0d was not replayed", index));
endtask
