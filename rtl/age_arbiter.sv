module age_arbiter #(
  parameter int COUNT = 32
) (
  input  logic [COUNT-1:0]            request,
  input  logic [COUNT-1:0][1:0]       level,
  input  logic [COUNT-1:0][COUNT-1:0] older,
  output logic [COUNT-1:0]            grant,
  output logic                        grant_valid,
  output logic [1:0]                  grant_level
);

  // most critical level first, then the oldest request of that level
  logic [3:0][COUNT-1:0] at_level;
  logic [2:0] level_present;
  logic [COUNT-1:0] contenders;

  for (genvar value = 0; value < 4; value++) begin : levels
    for (genvar index = 0; index < COUNT; index++) begin : requests
      assign at_level[value][index] = request[index] && level[index] == 2'(value);
    end
  end

  for (genvar value = 0; value < 3; value++) begin : present
    assign level_present[value] = |at_level[value];
  end

  assign grant_level = level_present[0] ? 2'd0 : level_present[1] ? 2'd1 : level_present[2] ? 2'd2 : 2'd3;
  assign contenders = at_level[grant_level];
  assign grant_valid = |request;

  for (genvar index = 0; index < COUNT; index++) begin : oldest
    logic [COUNT-1:0] ahead;

    for (genvar other = 0; other < COUNT; other++) begin : others
      assign ahead[other] = older[other][index];
    end

    assign grant[index] = contenders[index] && !(|(contenders & ahead));
  end

endmodule
