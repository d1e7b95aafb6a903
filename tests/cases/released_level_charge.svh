// a level blocked for want of an MSHR is released in the cycle after one frees, and from then its head miss
// waits at the allocation stage and is charged like any other
task automatic released_level_charge();
  int serial[9];
  int critical;
  int waited;
  longint last_beat;
  longint counters[16];
  longint value;

  ring_write(8'h10, 16'h0002);
  for (int index = 0; index < 10; index++)
    hold_reads(test_line(149, index));

  // nine level-1 misses in consecutive cycles: eight take MSHRs N to 2N-1 and the ninth blocks level 1
  for (int index = 0; index < 9; index++)
    serial[index] = u_slice.send_miss(test_line(149, index), 1);
  wait_accepted(serial[8], 50, "released_level_charge");
  check(u_slice.misses[serial[8]].accepted == u_slice.misses[serial[0]].accepted + 8,
        "bench: released_level_charge: the nine level-1 misses did not transfer in consecutive cycles");
  wait_cycles(20);
  for (int index = 0; index < 8; index++)
    check(u_model.line_mshr.exists(test_line(149, index)) && u_model.line_mshr[test_line(149, index)] == ENTRIES + index,
          $sformatf("bench: released_level_charge: level-1 miss %0d not read by MSHR %0d", index, ENTRIES + index));
  check(!u_model.line_mshr.exists(test_line(149, 8)), "released_level_charge: ninth level-1 miss read with every MSHR of level 1 busy");

  // MSHR N fills in cycle T, when a level-0 miss of another line transfers
  release_reads(test_line(149, 0));
  waited = 0;
  while (!(axi_rvalid === 1'b1 && axi_rlast === 1'b1 && axi_rid === 5'(ENTRIES)) && waited < 100) begin
    step();
    waited++;
  end
  check(waited < 100, $sformatf("bench: released_level_charge: no last R beat for MSHR %0d", ENTRIES));
  last_beat = cycle;
  critical = u_slice.send_miss(test_line(149, 9), 0, last_beat + 4);
  wait_accepted(critical, 50, "released_level_charge");
  check(u_slice.misses[serial[0]].answered == last_beat + 4 && u_slice.misses[critical].accepted == last_beat + 4,
        $sformatf("bench: released_level_charge: fill of MSHR %0d in cycle %0d and level-0 miss in cycle %0d, both %0d intended",
                  ENTRIES, u_slice.misses[serial[0]].answered, u_slice.misses[critical].accepted, last_beat + 4));

  // in T+1 the level-0 miss allocates and level 1 waits, and in T+2 the ninth miss takes MSHR N
  wait_read_issued(test_line(149, 9), 50, "released_level_charge");
  wait_read_issued(test_line(149, 8), 50, "released_level_charge");
  check(u_model.last_ar_id[test_line(149, 9)] == 0,
        $sformatf("bench: released_level_charge: level-0 miss read with ARID %0d, 0 intended", u_model.last_ar_id[test_line(149, 9)]));
  check(u_model.last_ar_id[test_line(149, 8)] == ENTRIES,
        $sformatf("released_level_charge: ninth level-1 miss read with ARID %0d, MSHR %0d freed", u_model.last_ar_id[test_line(149, 8)],
                  ENTRIES));
  wait_cycles(10);
  read_counters(counters);
  read_counter(1, 0, value);
  check(value == 1, $sformatf("released_level_charge: C[1][0] reads %0d, 1 expected for the cycle level 1 waited behind level 0", value));
  for (int k = 0; k < 16; k++)
    if (k != 4)
      check(counters[k] == 0, $sformatf("released_level_charge: C[%0d][%0d] reads %0d, 0 expected", k / 4, k % 4, counters[k]));

  for (int index = 0; index < 10; index++)
    release_reads(test_line(149, index));
  wait_quiet(500, "released_level_charge");
endtask
