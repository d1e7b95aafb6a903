// R beats for an MSHR whose AR waits for axi_arready name no outstanding read, so they are ignored, and the fill
// carries the beats that follow the AR transfer
task automatic beats_before_address();
  line_t line;
  line_t queued[3];
  int miss;
  int waiting[3];
  int id;
  longint taken;
  longint first_beat;
  bit shown;

  // a level-2 miss allocates MSHR 2N, whose AR stays at the port
  line = test_line(148, 0);
  id = 2 * ENTRIES;
  u_memory.ar_hold = 1;
  miss = u_slice.send_miss(line, 2);
  wait_accepted(miss, 50, "beats_before_address");
  taken = u_slice.misses[miss].accepted;
  while (cycle < taken + 14)
    step();
  check(axi_arvalid === 1'b1 && axi_arid === 5'(id) && axi_araddr[43:6] === line,
        $sformatf("beats_before_address: AR of MSHR %0d not waiting at the port 14 cycles after its miss", id));

  // both beats in cycles t+15 and t+16, and no fill while the AR waits
  send_stray_beats(id, RESP_OKAY);
  first_beat = -1;
  shown = 0;
  while (cycle < taken + 45 && !shown) begin
    step();
    if (first_beat < 0 && axi_rvalid === 1'b1 && axi_rid === 5'(id))
      first_beat = cycle;
    shown = slc_fill_valid === 1'b1;
  end
  check(first_beat == taken + 15,
        $sformatf("bench: first beat for MSHR %0d sent %0d cycles after its miss, 15 intended", id, first_beat - taken));
  check(!shown, $sformatf("beats_before_address: fill of line %h shown after R beats for MSHR %0d, whose AR waits for axi_arready",
                          slc_fill_addr, id));
  check(axi_arvalid === 1'b1 && axi_arid === 5'(id),
        $sformatf("beats_before_address: AR of MSHR %0d left the port while axi_arready was low", id));

  // the read proper, once the AR transfers
  u_memory.ar_hold = 0;
  wait_fill_shown(line, 200, "beats_before_address");
  check(slc_fill_error === 2'b00 && slc_fill_data === u_memory.line_data(line),
        $sformatf("beats_before_address: fill of line %h with error %b and data %s the fabric's line",
                  line, slc_fill_error, slc_fill_data === u_memory.line_data(line) ? "equal to" : "other than"));
  wait_answered(miss, 50, "beats_before_address");
  check(u_slice.misses[miss].answered > u_model.last_ar_at[line],
        $sformatf("beats_before_address: miss of line %h answered before its AR transferred", line));
  wait_quiet(300, "beats_before_address");

  // the same for ARs held in the skid places behind the port
  u_memory.ar_hold = 1;
  for (int index = 0; index < 3; index++) begin
    queued[index] = test_line(148, 1 + index);
    waiting[index] = u_slice.send_miss(queued[index], 3);
  end
  wait_accepted(waiting[2], 50, "beats_before_address");
  wait_cycles(12);
  check(axi_arvalid === 1'b1 && axi_arid === 5'(3 * ENTRIES),
        $sformatf("beats_before_address: AR of MSHR %0d not waiting at the port", 3 * ENTRIES));
  for (int index = 2; index >= 0; index--)
    send_stray_beats(3 * ENTRIES + index, RESP_OKAY);
  shown = 0;
  for (int count = 0; count < 30 && !shown; count++) begin
    step();
    shown = slc_fill_valid === 1'b1;
  end
  check(!shown, $sformatf("beats_before_address: fill of line %h shown after R beats for MSHRs whose ARs wait in the AR queue",
                          slc_fill_addr));
  u_memory.ar_hold = 0;
  for (int index = 0; index < 3; index++) begin
    wait_answered(waiting[index], 200, "beats_before_address");
    check(u_model.last_ar_id[queued[index]] == 3 * ENTRIES + index,
          $sformatf("bench: line %h read with ARID %0d, beats sent for %0d", queued[index], u_model.last_ar_id[queued[index]],
                    3 * ENTRIES + index));
    check(u_slice.misses[waiting[index]].error == 2'b00 && u_slice.misses[waiting[index]].answered > u_model.last_ar_at[queued[index]],
          $sformatf("beats_before_address: miss of line %h answered with error %b at cycle %0d, its AR transferred at %0d",
                    queued[index], u_slice.misses[waiting[index]].error, u_slice.misses[waiting[index]].answered,
                    u_model.last_ar_at[queued[index]]));
  end
  wait_quiet(300, "beats_before_address");
endtask
