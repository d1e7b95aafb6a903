// a second miss around the last R beat: it merges until the fill is granted and is replayed after
task automatic r2_merge_window();
  line_t line;
  int first;
  int second;
  longint start;
  for (int offset = -4; offset <= 5; offset++) begin
    line = test_line(120, offset + 4);
    hold_reads(line);
    first = u_slice.send_miss(line, 2);
    wait_read_issued(line, 100, "r2_merge_window");
    wait_cycles(25);
    u_slice.fill_ready_hold = 1;
    start = cycle;
    second = u_slice.send_miss(line, 2, start + 5 + offset);

    // beats in start + 4 and start + 5
    wait_cycles(3);
    #10ps;
    release_reads(line);
    wait_cycles(14);
    u_slice.fill_ready_hold = 0;
    wait_answered(second, 100, "r2_merge_window");
    wait_quiet(200, "r2_merge_window");

    check(u_slice.misses[second].accepted == start + 5 + offset,
          $sformatf("r2_merge_window offset %0d: second miss taken at %0d, intended %0d", offset,
                    u_slice.misses[second].accepted, start + 5 + offset));
    if (offset <= 0)
      check(!u_slice.misses[second].replayed && u_slice.misses[second].target == 1,
            $sformatf("r2_merge_window offset %0d: miss before the fill grant not merged (replayed %0d, target %0d)",
                      offset, u_slice.misses[second].replayed, u_slice.misses[second].target));
    else
      check(u_slice.misses[second].replayed && u_slice.misses[second].answered > u_slice.misses[first].answered,
            $sformatf("r2_merge_window offset %0d: miss after the fill grant not replayed after the fill", offset));
  end
endtask
