module fill_output
  import mshr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  input  logic                            grant_valid,
  input  logic                            grant_replay,
  input  logic [ENTRY_BITS-1:0]           grant_entry,
  input  logic [1:0]                      grant_level,

  output logic [ENTRY_BITS-1:0]           read_entry,
  input  logic [LINE_BITS-1:0]            read_line,
  input  logic [1:0]                      read_level,
  input  logic [3:0]                      read_way,
  input  logic [TARGETS-1:0]              read_target_valid,
  input  logic [TARGETS*TARGET_BITS-1:0]  read_targets,
  input  logic [1:0]                      read_error,
  input  logic [MISS_BITS-1:0]            read_replay,

  input  logic [511:0]                    line_data,
  input  logic                            line_error,

  input  logic                            slc_fill_ready,
  output logic                            slc_fill_valid,
  output logic                            slc_fill_replay,
  output logic [511:0]                    slc_fill_data,
  output logic [43:6]                     slc_fill_addr,
  output logic [1:0]                      slc_fill_level,
  output logic [3:0]                      slc_fill_way,
  output logic [1:0]                      slc_fill_error,
  output logic [3:0]                      slc_fill_target_valid,
  output logic [15:0]                     slc_fill_target_req_id,
  output logic [39:0]                     slc_fill_target_tag,
  output logic [7:0]                      slc_fill_target_kind,
  output logic [23:0]                     slc_fill_target_offset,

  output logic                            transfer,
  output logic                            transfer_fill,
  output logic                            transfer_replay,
  output logic                            presented_fill,
  output logic                            presented_replay,
  output logic [ENTRY_BITS-1:0]           presented_entry,
  output logic [1:0]                      presented_level,
  output logic                            fill_transferred,
  output logic [ENTRY_BITS-1:0]           transferred_entry,
  output logic [LINE_BITS-1:0]            transferred_line,
  output logic                            holder_valid,
  output logic [1:0]                      holder_level,
  output logic [LEVELS-1:0]               queued_levels
);

  localparam int CONTROL_BITS = 5;
  localparam int ITEM_BITS = 512 + 2 + TARGETS * TARGET_BITS + LINE_BITS + 2 + 4 + ENTRY_BITS + 2 + CONTROL_BITS;

  // two stages in step with the fill buffer read, where a replay's entry field names its register
  logic [1:0] stage_valid;
  logic [1:0] stage_replay;
  logic [1:0][ENTRY_BITS-1:0] stage_entry;
  logic [1:0][1:0] stage_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_replay <= {stage_replay[0], grant_replay};
    stage_entry <= {stage_entry[0], grant_entry};
    stage_level <= {stage_level[0], grant_level};
  end

  assign read_entry = stage_entry[1];

  // item assembly
  logic replay;
  logic [LINE_BITS-1:0] miss_line;
  logic [1:0] miss_level;
  logic [3:0] miss_way;
  logic [TARGET_BITS-1:0] miss_target;
  logic [511:0] item_data;
  logic [TARGETS*TARGET_BITS-1:0] item_targets;
  logic [LINE_BITS-1:0] item_line;
  logic [1:0] item_level;
  logic [3:0] item_way;
  logic [1:0] item_error;
  logic [TARGETS-1:0] item_target_valid;
  logic [ITEM_BITS-1:0] item;

  assign replay = stage_replay[1];
  assign {miss_line, miss_level, miss_way, miss_target} = read_replay;
  assign item_data = replay ? '0 : line_data;
  assign item_targets = replay ? {{(TARGETS-1)*TARGET_BITS{1'b0}}, miss_target} : read_targets;
  assign item_line = replay ? miss_line : read_line;
  assign item_level = replay ? miss_level : read_level;
  assign item_way = replay ? miss_way : read_way;
  assign item_error = replay ? 2'b00 : {read_error[1], read_error[0] || line_error};
  assign item_target_valid = replay ? 4'b0001 : read_target_valid;
  // the error bits travel with the data, outside the reset control bits, because the
  // uncorrectable flag settles late in the read cycle.
  assign item = {item_data, item_error, item_targets, item_line, item_level, item_way, stage_entry[1],
                 stage_level[1], replay, item_target_valid};

  // output register and three skid slots, enough for a grant every cycle
  logic [ITEM_BITS-1:0] out_item;
  logic [TARGETS*TARGET_BITS-1:0] out_targets;
  logic unused_next_valid;
  logic [ITEM_BITS-1:0] next_item;
  logic load;
  logic held;
  logic [ENTRY_BITS+2-1:0] unused_out_fields;
  logic [2:0] stored_valid;
  logic [2:0][ITEM_BITS-1:0] stored_items;

  output_queue #(
    .WIDTH(ITEM_BITS),
    .DEPTH(3),
    .CONTROL_BITS(CONTROL_BITS)
  ) queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push_valid(stage_valid[1]),
    .push_data(item),
    .load_allow(1'b1),
    .next_valid(unused_next_valid),
    .next_data(next_item),
    .load(load),
    .out_ready(slc_fill_ready),
    .out_valid(slc_fill_valid),
    .out_held(held),
    .out_data(out_item),
    .stored_valid(stored_valid),
    .stored_data(stored_items)
  );

  // fills and replays held in the skid slots wait for the port at their granted level
  always_comb begin
    queued_levels = '0;
    for (int index = 0; index < 3; index++) begin
      if (stored_valid[index]) begin
        queued_levels[stored_items[index][CONTROL_BITS+:2]] = 1'b1;
      end
    end
  end

  assign {slc_fill_data, slc_fill_error, out_targets, slc_fill_addr, slc_fill_level, slc_fill_way,
          unused_out_fields, slc_fill_replay, slc_fill_target_valid} = out_item;

  for (genvar target = 0; target < TARGETS; target++) begin : targets
    assign {slc_fill_target_req_id[4*target+:4], slc_fill_target_tag[10*target+:10],
            slc_fill_target_kind[2*target+:2], slc_fill_target_offset[6*target+:6]}
      = out_targets[TARGET_BITS*target+:TARGET_BITS];
  end

  // twin of the fields that the tables read, so the pin registers drive only the pins
  logic held_replay;
  logic held_clk;
  logic [LINE_BITS-1:0] held_line;
  logic [1:0] held_level;
  logic [ENTRY_BITS-1:0] held_entry;

  clock_gate held_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_line <= next_item[CONTROL_BITS+2+ENTRY_BITS+4+2+:LINE_BITS];
    held_level <= next_item[CONTROL_BITS+2+ENTRY_BITS+4+:2];
    held_entry <= next_item[CONTROL_BITS+2+:ENTRY_BITS];
    holder_level <= next_item[CONTROL_BITS+:2];
    held_replay <= next_item[CONTROL_BITS-1];
  end

  // the port's ready reaches only registers here and in the tables, never the match
  // stage, which sees the fill transfer from the registered copy a cycle later.
  assign presented_fill = held && !held_replay;
  assign presented_replay = held && held_replay;
  assign presented_entry = held_entry;
  assign presented_level = held_level;
  assign transfer = held && slc_fill_ready;
  assign transfer_fill = presented_fill && slc_fill_ready;
  assign transfer_replay = presented_replay && slc_fill_ready;
  assign holder_valid = held;

  logic transferred_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_transferred <= 1'b0;
    end else begin
      fill_transferred <= transfer_fill;
    end
  end

  clock_gate transferred_gate (
    .clk(clk),
    .enable(presented_fill),
    .test_enable(test_enable),
    .gated_clk(transferred_clk)
  );

  always_ff @(posedge transferred_clk) begin
    transferred_entry <= held_entry;
    transferred_line <= held_line;
  end

endmodule
