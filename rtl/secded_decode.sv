module secded_decode #(
  parameter int DATA_WIDTH = 32
) (
  input  logic [DATA_WIDTH+6:0] code,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  // syndrome columns, as in secded_encode
  function automatic logic [DATA_WIDTH-1:0][5:0] columns();
    logic [DATA_WIDTH-1:0][5:0] table_out;
    int index;
    int weight;
    table_out = '0;
    index = 0;
    for (int target = 2; target <= 4; target++) begin
      for (int value = 1; value < 64; value++) begin
        weight = 0;
        for (int position = 0; position < 6; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target && index < DATA_WIDTH) begin
          table_out[index] = 6'(value);
          index++;
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [DATA_WIDTH-1:0][5:0] COLUMNS = columns();

  // syndromes of a single error: none, a check bit, or a data column
  function automatic logic [63:0] single_syndromes();
    logic [63:0] table_out;
    table_out = '0;
    table_out[0] = 1'b1;
    for (int position = 0; position < 6; position++) begin
      table_out[1 << position] = 1'b1;
    end
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      table_out[COLUMNS[bit_index]] = 1'b1;
    end
    return table_out;
  endfunction

  localparam logic [63:0] SINGLE_SYNDROMES = single_syndromes();

  logic [DATA_WIDTH-1:0] received;
  logic [5:0][DATA_WIDTH-1:0] rows;
  logic [5:0] syndrome;
  logic parity_error;
  logic [DATA_WIDTH-1:0] flip;
  logic known;

  assign received = code[DATA_WIDTH-1:0];

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
        rows[row][bit_index] = COLUMNS[bit_index][row] & received[bit_index];
      end
      syndrome[row] = code[DATA_WIDTH+row] ^ (^rows[row]);
    end
  end

  assign parity_error = ^code;

  // The flip is not qualified by the parity error, to keep the parity tree
  // off the data path. A double error that aliases a data column flips that
  // bit, and the word is flagged uncorrectable all the same.
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      flip[bit_index] = syndrome == COLUMNS[bit_index];
    end
  end

  assign data = received ^ flip;

  assign known = SINGLE_SYNDROMES[syndrome];
  assign corrected = parity_error & known;
  assign uncorrectable = parity_error ? !known : (|syndrome);

endmodule
