module age_arbiter #(
  parameter int COUNT = 32
) (
  input  logic [COUNT-1:0]            request,
  input  logic [COUNT-1:0][1:0]       level,
  input  logic [COUNT-1:0][COUNT-1:0] older,
  output logic [COUNT-1:0]            grant,
  output logic                        grant_valid,
  output logic [1:0]                  grant_level,
  output logic [3:0]                  present,
  output logic [3:0]                  others
);

  // more than one bit set, as a tree rather than the carry chain of x & (x - 1)
  function automatic logic several_of(input logic [COUNT-1:0] vector);
    logic [COUNT-1:0] any;
    logic [COUNT-1:0] many;
    any = vector;
    many = '0;
    for (int span = 1; span < COUNT; span = span * 2) begin
      for (int index = 0; index + span < COUNT; index = index + 2 * span) begin
        many[index] = many[index] || many[index+span] || (any[index] && any[index+span]);
        any[index] = any[index] || any[index+span];
      end
    end
    return many[0];
  endfunction

  // most critical level first, then the oldest request of that level
  logic [3:0][COUNT-1:0] at_level;

  for (genvar value = 0; value < 4; value++) begin : levels
    for (genvar index = 0; index < COUNT; index++) begin : requests
      assign at_level[value][index] = request[index] && level[index] == 2'(value);
    end
  end

  // a level still waits if it is not the winner's, or holds two requests
  for (genvar value = 0; value < 4; value++) begin : counts
    logic several;

    assign present[value] = |at_level[value];
    assign several = several_of(at_level[value]);
    assign others[value] = present[value] && (grant_level != 2'(value) || several);
  end

  assign grant_level = present[0] ? 2'd0 : present[1] ? 2'd1 : present[2] ? 2'd2 : 2'd3;
  assign grant_valid = |request;

  // a request wins when no more critical level is present and no older request of its
  // own level is. The rivals of each request depend on levels and ages alone, so they
  // settle before the requests do and the pick is two short trees deep.
  logic [3:0] outranked;

  assign outranked[0] = 1'b0;
  assign outranked[1] = present[0];
  assign outranked[2] = present[0] || present[1];
  assign outranked[3] = present[0] || present[1] || present[2];

  for (genvar index = 0; index < COUNT; index++) begin : oldest
    logic [COUNT-1:0] rivals;

    for (genvar other = 0; other < COUNT; other++) begin : others
      assign rivals[other] = older[other][index] && level[other] == level[index];
    end

    assign grant[index] = request[index] && !outranked[level[index]] && !(|(request & rivals));
  end

endmodule
