// R beats and B responses whose ID names no outstanding request are ignored
function automatic void send_stray_beats(int id, logic [1:0] resp);
  u_memory.stray_beats.push_back('{id: 5'(id), data: {8{32'hDEAD_0000 | 32'(id)}}, resp: resp, last: 1'b0});
  u_memory.stray_beats.push_back('{id: 5'(id), data: {8{32'hBEEF_0000 | 32'(id)}}, resp: resp, last: 1'b1});
  u_model.stray_beats += 2;
endfunction

task automatic wait_strays_sent(string what);
  int waited;
  waited = 0;
  while ((u_memory.stray_beats.size() > 0 || u_memory.stray_responses.size() > 0) && waited < 500) begin
    step();
    waited++;
  end
  check(waited < 500, $sformatf("%s: bench could not send its beats and responses", what));
  wait_cycles(8);
endtask

task automatic stray_responses();
  line_t line;
  line_t other;
  line_t shown;
  int victim;
  int waiting;
  int miss;
  int awid;
  longint fills_before;

  // level 2 has one write slot, taken by a victim whose B is held, and a second victim waits for it
  set_write_slots(16'h8188);
  line = test_line(61, 0);
  other = test_line(61, 1);
  hold_writes(line);
  victim = u_slice.send_victim(line, 2, 1);
  wait_victim_taken(victim, 50, "stray_responses");
  while (!u_model.last_aw_at.exists(line) && cycle < u_slice.victims[victim].accepted + 50)
    step();
  waiting = u_slice.send_victim(other, 2, 1);
  wait_victim_taken(waiting, 50, "stray_responses");

  // a miss of the held victim's line allocates an MSHR whose read waits for the B
  miss = u_slice.send_miss(line, 2);
  wait_accepted(miss, 50, "stray_responses");
  wait_cycles(6);

  // both beats for every ARID, none of which has a read outstanding, and a B for every other AWID
  awid = -1;
  foreach (u_model.victims[serial])
    if (u_model.victims[serial].line == line)
      awid = u_model.victims[serial].awid;
  check(awid >= 0, "stray_responses: held victim not issued");
  for (int id = 0; id < MSHRS; id++)
    send_stray_beats(id, id % 2 == 0 ? RESP_OKAY : RESP_SLVERR);
  for (int id = 0; id < MSHRS; id++)
    if (id != awid) begin
      u_memory.stray_responses.push_back(5'(id));
      u_model.stray_responses++;
    end
  wait_strays_sent("stray_responses");
  check(u_slice.misses[miss].answered < 0 && !u_model.line_mshr.exists(line),
        "stray_responses: miss waiting on a victim answered or read after R beats for no outstanding read");
  check(!u_model.last_aw_at.exists(other), "stray_responses: victim waiting for a write slot issued after B responses for other IDs");

  // the held B releases the read, whose fill carries the victim's data
  release_writes(line);
  wait_answered(miss, 200, "stray_responses");
  check(u_slice.misses[miss].error == 2'b00 && !u_slice.misses[miss].replayed,
        $sformatf("stray_responses: fill after ignored beats carries error %b", u_slice.misses[miss].error));
  set_write_slots({4{4'(ENTRIES)}});
  wait_quiet(500, "stray_responses");
  fills_before = u_model.fills;

  // every MSHR waits on a writeback whose B is held, and each gets both beats
  for (int level = 0; level < 4; level++)
    for (int index = 0; index < ENTRIES; index++) begin
      hold_writes(test_line(62, ENTRIES * level + index));
      victim = u_slice.send_victim(test_line(62, ENTRIES * level + index), 2'(level), 1);
    end
  wait_victim_taken(victim, 100, "stray_responses");
  wait_cycles(40);
  for (int level = 0; level < 4; level++)
    for (int index = 0; index < ENTRIES; index++)
      miss = u_slice.send_miss(test_line(62, ENTRIES * level + index), 2'(level));
  wait_accepted(miss, 100, "stray_responses");
  wait_cycles(6);
  for (int id = 0; id < MSHRS; id++)
    send_stray_beats(id, RESP_OKAY);
  wait_strays_sent("stray_responses");
  check(u_model.line_mshr.size() == 0 && u_model.fills == fills_before,
        "stray_responses: a read waiting on a writeback was filled or read after R beats for no outstanding read");
  u_memory.write_hold.delete();
  wait_quiet(1000, "stray_responses");

  // beats for a read whose data are complete while its fill waits at the port
  shown = test_line(61, 2);
  u_slice.fill_ready_hold = 1;
  miss = u_slice.send_miss(shown, 1);
  wait_fill_shown(shown, 200, "stray_responses");
  send_stray_beats(u_model.last_ar_id[shown], RESP_SLVERR);
  wait_strays_sent("stray_responses");
  u_slice.fill_ready_hold = 0;
  wait_answered(miss, 50, "stray_responses");
  check(u_slice.misses[miss].error == 2'b00,
        $sformatf("stray_responses: fill shown before ignored beats carries error %b", u_slice.misses[miss].error));
  wait_quiet(500, "stray_responses");
endtask
