package mshr_pkg;

  localparam int LEVELS = 4;
  localparam int ENTRY_BITS = 5;
  localparam int LINE_BITS = 38;
  localparam int TARGETS = 4;

  // target of requester, tag, kind and offset
  localparam int TARGET_BITS = 22;

  // miss record of line, level, way and target
  localparam int MISS_BITS = LINE_BITS + 2 + 4 + TARGET_BITS;

  localparam int MISS_LEVEL_LSB = TARGET_BITS + 4;
  localparam int MISS_LINE_LSB = MISS_LEVEL_LSB + 2;

endpackage
