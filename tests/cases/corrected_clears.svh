// any write to CORR_FILL, CORR_VICTIM or CORR_FIRST clears that register alone, and a read clears nothing
task automatic corrected_clears();
  plant_corrections(95, 1, 1, "corrected_clears");
  check_corrected("corrected_clears, read again");

  clear_corrected(8'h18, 16'hFFFF);
  check_corrected("corrected_clears after a write to CORR_FILL");
  clear_corrected(8'h1A, 16'h0001);
  check_corrected("corrected_clears after a write to CORR_FIRST");

  // with the record empty, the next correction is recorded whatever its kind
  plant_corrections(96, 1, 0, "corrected_clears, fill after the record was cleared");
  clear_corrected(8'h1A, 16'h0000);
  plant_corrections(97, 0, 1, "corrected_clears, drain after the record was cleared");
  plant_corrections(98, 1, 0, "corrected_clears, fill after a recorded drain");
  clear_corrected(8'h19, 16'h0000);
  check_corrected("corrected_clears after a write to CORR_VICTIM");
  clear_corrected(8'h18, 16'h8000);
  clear_corrected(8'h1A, 16'h0000);
  check_corrected("corrected_clears, all three written");
endtask
