// R beats are ignored in every MSHR while its AR waits for axi_arready, and again from its last beat until its fill
// transfers
function automatic bit misses_answered(int serials[$]);
  foreach (serials[index])
    if (u_slice.misses[serials[index]].answered < 0)
      return 0;
  return 1;
endfunction

function automatic bit line_listed(line_t lines[$], line_t line);
  foreach (lines[index])
    if (lines[index] == line)
      return 1;
  return 0;
endfunction

task automatic wait_reads_complete(int ids[$], string what);
  bit complete;
  int waited;
  complete = 0;
  waited = 0;
  while (!complete && waited < 200) begin
    step();
    waited++;
    complete = 1;
    foreach (ids[index])
      complete &= u_model.mshrs[ids[index]].active && u_model.mshrs[ids[index]].complete;
  end
  check(complete, $sformatf("%s: reads not complete in 200 cycles", what));
endtask

task automatic beats_in_every_mshr();
  line_t lines[$];
  int serials[$];
  int ids[$];
  int blocking[$];
  int filled[line_t];
  int replayed[line_t];
  logic [1:0] fill_error[line_t];
  bit fabric_data[line_t];
  line_t line;
  int id;
  int serial;
  int others;
  longint taken;
  longint start;
  longint settled;
  longint reads_before;
  longint fills_before;
  bit shown;

  for (int level = 0; level < 4; level++) begin
    lines.delete();
    serials.delete();
    ids.delete();

    // each MSHR of the level in turn, with the reads of the ones below it held
    for (int index = 0; index < ENTRIES; index++) begin
      id = level * ENTRIES + index;
      line = test_line(189, id);
      hold_reads(line);
      u_memory.ar_hold = 1;
      serial = u_slice.send_miss(line, 2'(level));
      lines.push_back(line);
      serials.push_back(serial);
      ids.push_back(id);
      wait_accepted(serial, 50, "beats_in_every_mshr");
      taken = u_slice.misses[serial].accepted;
      while (cycle < taken + 14)
        step();
      check(axi_arvalid === 1'b1 && axi_arid === 5'(id) && axi_araddr[43:6] === line,
            $sformatf("beats_in_every_mshr: AR of MSHR %0d not waiting at the port 14 cycles after its miss", id));

      send_stray_beats(id, RESP_OKAY);
      shown = 0;
      while (u_memory.stray_beats.size() > 0 && cycle < taken + 60) begin
        step();
        shown |= slc_fill_valid === 1'b1;
      end
      check(u_memory.stray_beats.size() == 0, $sformatf("bench: beats for MSHR %0d not sent", id));
      for (int count = 0; count < 12; count++) begin
        step();
        shown |= slc_fill_valid === 1'b1;
      end
      check(!shown, $sformatf("beats_in_every_mshr: fill of line %h shown after R beats for MSHR %0d, whose AR waits for axi_arready",
                              slc_fill_addr, id));
      check(axi_arvalid === 1'b1 && axi_arid === 5'(id),
            $sformatf("beats_in_every_mshr: AR of MSHR %0d left the port while axi_arready was low", id));
      u_memory.ar_hold = 0;
      wait_read_issued(line, 50, "beats_in_every_mshr");
    end

    // four fills of the next level take the output's places, so the level's reads complete and wait for a grant
    u_slice.fill_ready_hold = 1;
    blocking.delete();
    for (int index = 0; index < 4; index++) begin
      line = test_line(189, MSHRS + 4 * level + index);
      serial = u_slice.send_miss(line, 2'((level + 1) % 4));
      lines.push_back(line);
      serials.push_back(serial);
      wait_read_issued(line, 50, "beats_in_every_mshr");
      blocking.push_back(u_model.line_mshr[line]);
    end
    wait_reads_complete(blocking, "beats_in_every_mshr");
    wait_cycles(6);
    for (int index = 0; index < ENTRIES; index++)
      release_reads(lines[index]);
    wait_reads_complete(ids, "beats_in_every_mshr");
    wait_cycles(6);
    foreach (blocking[index])
      ids.push_back(blocking[index]);

    // both beats again for every one of them before any fill transfers
    reads_before = u_memory.reads_accepted;
    fills_before = u_model.fills;
    foreach (ids[index])
      send_stray_beats(ids[index], RESP_OKAY);
    wait_strays_sent("beats_in_every_mshr");
    check(u_model.fills == fills_before && slc_fill_valid === 1'b1,
          "bench: fill output not held while the beats were sent");

    // each line filled once from the fabric's data, and nothing else
    filled.delete();
    replayed.delete();
    fill_error.delete();
    fabric_data.delete();
    others = 0;
    u_slice.fill_ready_hold = 0;
    start = cycle;
    settled = -1;
    while ((settled < 0 || cycle < settled + 20) && cycle < start + 300) begin
      step();
      if (slc_fill_valid === 1'b1 && slc_fill_ready === 1'b1) begin
        line = slc_fill_addr;
        if (line_listed(lines, line) && slc_fill_replay === 1'b1) begin
          replayed[line] = replayed.exists(line) ? replayed[line] + 1 : 1;
        end else if (line_listed(lines, line)) begin
          filled[line] = filled.exists(line) ? filled[line] + 1 : 1;
          fill_error[line] = slc_fill_error;
          fabric_data[line] = slc_fill_data === u_memory.line_data(line);
        end else begin
          others++;
        end
      end
      if (settled < 0 && misses_answered(serials))
        settled = cycle;
    end
    check(settled >= 0, $sformatf("beats_in_every_mshr: misses of level %0d not answered in 300 cycles", level));
    foreach (lines[index]) begin
      line = lines[index];
      check(filled.exists(line) && filled[line] == 1 && !replayed.exists(line),
            $sformatf("beats_in_every_mshr: line %h of MSHR %0d filled %0d times and replayed %0d times after R beats that followed its last beat",
                      line, ids[index], filled.exists(line) ? filled[line] : 0, replayed.exists(line) ? replayed[line] : 0));
      if (filled.exists(line))
        check(fill_error[line] === 2'b00 && fabric_data[line],
              $sformatf("beats_in_every_mshr: fill of line %h (MSHR %0d) with error %b and data %s the fabric's line after R beats that followed its last beat",
                        line, ids[index], fill_error[line], fabric_data[line] ? "equal to" : "other than"));
      check(u_slice.misses[serials[index]].answered > u_model.last_ar_at[line],
            $sformatf("beats_in_every_mshr: miss of line %h answered before its AR transferred", line));
    end
    check(others == 0 && u_memory.reads_accepted == reads_before,
          $sformatf("beats_in_every_mshr: %0d other fills or replays and %0d ARs after the beats of level %0d", others,
                    u_memory.reads_accepted - reads_before, level));
    wait_quiet(300, "beats_in_every_mshr");
  end
endtask
