module secded_encode #(
  parameter int DATA_WIDTH = 32
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [DATA_WIDTH+6:0] code
);

  // The code word is {parity, check[5:0], data}, an extended Hamming code
  // (39,32) for fill lanes and (43,36) for victim lanes. Data bit i has the
  // i-th syndrome column in order of weight 2, 3 and 4 and then of value, so
  // that no check bit covers more than 16 data bits. Check bit k is the
  // parity of the data bits whose column has bit k set, and the parity bit
  // makes the whole word even.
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

  logic [5:0][DATA_WIDTH-1:0] rows;
  logic [5:0] check;
  logic [DATA_WIDTH-1:0] even_columns;

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
        rows[row][bit_index] = COLUMNS[bit_index][row] & data[bit_index];
      end
      check[row] = ^rows[row];
    end
  end

  // A data bit enters the parity once by itself and once per check bit
  // that covers it, so only bits with even-weight columns remain, and the
  // parity tree is no deeper than a check tree.
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      even_columns[bit_index] = !(^COLUMNS[bit_index]) & data[bit_index];
    end
  end

  assign code = {^even_columns, check, data};

endmodule
