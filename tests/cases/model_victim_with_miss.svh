// a miss of a line in the cycle its victim transfers and one and two cycles later, with the write response held
task automatic model_victim_with_miss();
  line_t line;
  int victim;
  int miss;
  int case_number;
  case_number = 0;
  for (int pairing = 0; pairing < 3; pairing++)
    for (int offset = 0; offset < 3; offset++) begin
      line = test_line(134, case_number);
      hold_writes(line);
      victim = u_slice.send_victim(line, pairing == 1 ? 2'd3 : 2'd0, 0, cycle + 2, 1);
      miss = u_slice.send_miss(line, pairing == 2 ? 2'd3 : 2'd0, cycle + 2 + offset);
      wait_accepted(miss, 20, "model_victim_with_miss");
      wait_cycles(30);
      check(!u_model.line_mshr.exists(line),
            $sformatf("model_victim_with_miss case %0d: line read while its victim waits for B", case_number));
      release_writes(line);
      wait_answered(miss, 200, "model_victim_with_miss");
      check(u_slice.misses[miss].accepted - u_slice.victims[victim].accepted == offset,
            $sformatf("model_victim_with_miss case %0d: miss taken %0d cycles after the victim", case_number,
                      u_slice.misses[miss].accepted - u_slice.victims[victim].accepted));
      check(!u_slice.misses[miss].replayed, $sformatf("model_victim_with_miss case %0d: miss replayed", case_number));
      case_number++;
    end
  wait_quiet(200, "model_victim_with_miss");
endtask
