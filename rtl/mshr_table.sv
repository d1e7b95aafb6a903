module mshr_table
  import mshr_pkg::*;
#(
  parameter int ENTRIES_PER_LEVEL = 8,
  localparam int ENTRIES = LEVELS * ENTRIES_PER_LEVEL
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  input  logic [MISS_BITS-1:0]                  stage_miss,
  input  logic                                  alloc_valid,
  input  logic [ENTRIES-1:0]                    alloc_select,
  input  logic                                  alloc_dependency_valid,
  input  logic [ENTRY_BITS-1:0]                 alloc_dependency,
  input  logic                                  alloc_writeback_error,
  input  logic                                  merge_valid,
  input  logic                                  raise_valid,
  input  logic [ENTRIES-1:0]                    hit_select,

  input  logic                                  release_valid,
  input  logic [ENTRY_BITS-1:0]                 release_entry,
  input  logic                                  release_error,

  input  logic [ENTRIES-1:0]                    ar_issue,
  output logic [LINE_BITS-1:0]                  ar_line,
  output logic [3:0]                            ar_user,
  input  logic                                  ar_sent,
  input  logic [ENTRY_BITS-1:0]                 ar_sent_id,

  input  logic                                  r_valid,
  input  logic [ENTRY_BITS-1:0]                 r_id,
  input  logic                                  r_last,
  input  logic                                  r_error,
  output logic                                  r_accept,
  output logic                                  complete_valid,

  input  logic                                  fill_grant_valid,
  input  logic [ENTRY_BITS-1:0]                 fill_grant_entry,
  input  logic [ENTRY_BITS-1:0]                 read_entry,
  output logic [LINE_BITS-1:0]                  read_line,
  output logic [1:0]                            read_level,
  output logic [3:0]                            read_way,
  output logic [TARGETS-1:0]                    read_target_valid,
  output logic [TARGETS*TARGET_BITS-1:0]        read_targets,
  output logic [1:0]                            read_error,
  input  logic                                  transfer_fill,
  input  logic [ENTRY_BITS-1:0]                 transfer_entry,

  output logic [ENTRIES-1:0]                    entry_valid,
  output logic [ENTRIES-1:0]                    entry_open,
  output logic [ENTRIES-1:0]                    entry_full,
  output logic [ENTRIES-1:0][LINE_BITS-1:0]     entry_line,
  output logic [ENTRIES-1:0][1:0]               effective_level,
  output logic [ENTRIES-1:0]                    ar_eligible,
  output logic [ENTRIES-1:0]                    complete,
  output logic [ENTRIES-1:0]                    dependency_valid,
  output logic [ENTRIES-1:0][ENTRY_BITS-1:0]    dependency,
  output logic [ENTRIES-1:0][ENTRIES-1:0]       older
);

  localparam logic [1:0] WAITING = 2'd0;
  localparam logic [1:0] ISSUED = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] GRANTED = 2'd3;

  logic [ENTRIES-1:0] allocating;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] reading;
  logic [ENTRIES-1:0] r_hit;
  logic [ENTRIES-1:0][1:0] own_level;
  logic [ENTRIES-1:0][3:0] way;
  logic [ENTRIES-1:0][TARGETS-1:0] target_valid;
  logic [ENTRIES-1:0][TARGETS*TARGET_BITS-1:0] targets;
  logic [ENTRIES-1:0][1:0] errors;
  logic [LINE_BITS-1:0] stage_line;
  logic [1:0] stage_level;
  logic [3:0] stage_way;
  logic [TARGET_BITS-1:0] stage_target;

  assign {stage_line, stage_level, stage_way, stage_target} = stage_miss;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic alloc_here;
    logic raise_here;
    logic valid;
    logic [1:0] status;
    logic waiting;
    logic sent;
    logic data_error;
    logic writeback_error;
    logic released;
    logic entry_clk;
    logic [LINE_BITS-1:0] line;
    logic [1:0] level;
    logic [1:0] effective;
    logic [3:0] allocating_way;
    logic [ENTRY_BITS-1:0] victim;
    logic [TARGETS-1:0] slot_valid;
    logic [TARGETS-1:0][TARGET_BITS-1:0] slot;

    assign alloc_here = alloc_valid && alloc_select[entry];
    assign raise_here = raise_valid && hit_select[entry];
    assign r_hit[entry] = r_id == ENTRY_BITS'(entry);
    assign released = release_valid && waiting && victim == release_entry;

    // state
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (alloc_here) begin
        valid <= 1'b1;
      end else if (transfer_fill && transfer_entry == ENTRY_BITS'(entry)) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        status <= WAITING;
      end else if (fill_grant_valid && fill_grant_entry == ENTRY_BITS'(entry)) begin
        status <= GRANTED;
      end else if (r_valid && r_last && r_hit[entry] && reading[entry]) begin
        status <= COMPLETE;
      end else if (ar_issue[entry]) begin
        status <= ISSUED;
      end
    end

    // errors and the writeback dependency
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        waiting <= alloc_dependency_valid;
        data_error <= 1'b0;
        writeback_error <= alloc_writeback_error;
      end else begin
        if (released) begin
          waiting <= 1'b0;
        end
        if (released && release_error) begin
          writeback_error <= 1'b1;
        end
        if (r_valid && r_error && r_hit[entry] && reading[entry]) begin
          data_error <= 1'b1;
        end
      end
    end

    // R beats are taken only after the AR has transferred, which may be long after the
    // grant while the AR queue waits for axi_arready
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        sent <= 1'b0;
      end else if (ar_sent && ar_sent_id == ENTRY_BITS'(entry)) begin
        sent <= 1'b1;
      end
    end

    // line, targets and effective level. The gate opens on the stage's candidates
    // ahead of the outcome, which keeps its enable off the match path.
    clock_gate entry_gate (
      .clk(clk),
      .enable(alloc_select[entry] || hit_select[entry]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (alloc_here) begin
        line <= stage_line;
        level <= stage_level;
        allocating_way <= stage_way;
        slot[0] <= stage_target;
        slot_valid <= 4'b0001;
        effective <= stage_level;
        victim <= alloc_dependency;
      end else if (raise_here) begin
        if (merge_valid) begin
          slot_valid <= {slot_valid[TARGETS-2:0], 1'b1};
        end
        if (stage_level < effective) begin
          effective <= stage_level;
        end
        for (int index = 1; index < TARGETS; index++) begin
          if (merge_valid && slot_valid[index-1] && !slot_valid[index]) begin
            slot[index] <= stage_target;
          end
        end
      end
    end

    assign allocating[entry] = alloc_here;
    assign issued[entry] = valid && status == ISSUED;
    assign reading[entry] = issued[entry] && sent;
    assign entry_valid[entry] = valid;
    assign entry_open[entry] = valid && status != GRANTED;
    assign entry_full[entry] = slot_valid[TARGETS-1];
    assign entry_line[entry] = line;
    assign effective_level[entry] = effective;
    // the entry issued last cycle is still WAITING, as its status follows the registered issue
    assign ar_eligible[entry] = valid && status == WAITING && !waiting && !ar_issue[entry];
    assign complete[entry] = valid && status == COMPLETE;
    assign dependency_valid[entry] = valid && waiting;
    assign dependency[entry] = victim;
    assign own_level[entry] = level;
    assign way[entry] = allocating_way;
    assign target_valid[entry] = slot_valid;
    assign targets[entry] = slot;
    assign errors[entry] = {writeback_error, data_error};
  end

  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !alloc_valid || !merge_valid);
    assert (rst !== 1'b0 || !merge_valid || raise_valid);
  end

  // R beats for entries not waiting for data are dropped
  assign r_accept = r_valid && |(r_hit & reading);
  assign complete_valid = r_accept && r_last;

  // read address fields, the cycle after the grant
  always_comb begin
    ar_line = '0;
    ar_user = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      ar_line = ar_line | ({LINE_BITS{ar_issue[index]}} & entry_line[index]);
      ar_user = ar_user | ({4{ar_issue[index]}} & targets[index][TARGET_BITS-1-:4]);
    end
  end

  // fill fields, two cycles after the grant
  logic [ENTRIES-1:0] read_select;

  always_comb begin
    read_line = '0;
    read_level = '0;
    read_way = '0;
    read_target_valid = '0;
    read_targets = '0;
    read_error = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_select[index] = read_entry == ENTRY_BITS'(index);
      read_line = read_line | ({LINE_BITS{read_select[index]}} & entry_line[index]);
      read_level = read_level | ({2{read_select[index]}} & own_level[index]);
      read_way = read_way | ({4{read_select[index]}} & way[index]);
      read_target_valid = read_target_valid | ({TARGETS{read_select[index]}} & target_valid[index]);
      read_targets = read_targets | ({TARGETS*TARGET_BITS{read_select[index]}} & targets[index]);
      read_error = read_error | ({2{read_select[index]}} & errors[index]);
    end
  end

  // allocation order, set while the lower-numbered entry of a pair is the older
  for (genvar row = 0; row < ENTRIES; row++) begin : age_rows
    assign older[row][row] = 1'b0;
    for (genvar column = row + 1; column < ENTRIES; column++) begin : age_columns
      logic row_older;

      always_ff @(posedge clk) begin
        if (allocating[column]) begin
          row_older <= 1'b1;
        end else if (allocating[row]) begin
          row_older <= 1'b0;
        end
      end

      assign older[row][column] = row_older;
      assign older[column][row] = !row_older;
    end
  end

endmodule
