module output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1,
  parameter int CONTROL_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             load_allow,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             load,
  input  logic             out_ready,
  output logic             out_valid,
  output logic             out_held,
  output logic [WIDTH-1:0] out_data,
  output logic [DEPTH-1:0] stored_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] stored_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;
  logic [WIDTH-1:0] head_data;
  logic stored;
  logic store_push;
  logic store_pop;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign stored = count != '0;
  assign next_valid = stored || push_valid;
  assign next_data = stored ? head_data : push_data;

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | ({WIDTH{head == POINTER_BITS'(index)}} & slot_data[index]);
    end
  end
  assign load = next_valid && load_allow && (!out_held || out_ready);
  assign store_pop = load && stored;
  assign store_push = push_valid && (stored || !load);

  // pointers and occupancy, with a twin of the pin register for internal use. The next
  // values are prepared for both outcomes of the load, which follows the ready input.
  logic [POINTER_BITS-1:0] tail_if_load;
  logic [POINTER_BITS-1:0] tail_if_idle;
  logic [COUNT_BITS-1:0] count_if_load;
  logic [COUNT_BITS-1:0] count_if_idle;

  assign tail_if_load = (push_valid && stored) ? advance(tail) : tail;
  assign tail_if_idle = push_valid ? advance(tail) : tail;
  assign count_if_load = stored ? count + COUNT_BITS'(push_valid) - 1'b1 : count;
  assign count_if_idle = count + COUNT_BITS'(push_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_held <= 1'b0;
    end else begin
      if (store_pop) begin
        head <= advance(head);
      end
      tail <= load ? tail_if_load : tail_if_idle;
      count <= load ? count_if_load : count_if_idle;
      out_valid <= load || (out_held && !out_ready);
      out_held <= load || (out_held && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !store_push || store_pop || count != COUNT_BITS'(DEPTH));
  end

  // occupied skid slots, whose requests wait behind the output register
  for (genvar index = 0; index < DEPTH; index++) begin : occupied
    logic [POINTER_BITS:0] distance;
    logic [POINTER_BITS:0] position;

    assign distance = (POINTER_BITS+1)'(index + DEPTH) - (POINTER_BITS+1)'(head);
    assign position = (distance >= (POINTER_BITS+1)'(DEPTH)) ? distance - (POINTER_BITS+1)'(DEPTH) : distance;
    assign stored_valid[index] = position < (POINTER_BITS+1)'(count);
  end

  assign stored_data = slot_data;

  // skid slots
  for (genvar index = 0; index < DEPTH; index++) begin : slots
    logic write;
    logic gated_clk;
    logic [WIDTH-1:0] data;

    // The slot at the tail takes every push, stored or not, so that its clock-gate enable
    // does not wait for the ready input. A push that goes straight to the output register
    // leaves the tail where it is, so the copy is never read.
    assign write = push_valid && tail == POINTER_BITS'(index);
    assign slot_data[index] = data;

    clock_gate slot_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end
  end

  // output register, control bits reset
  // The payload's clock gate opens whenever a load may happen, and the ready input selects
  // between new and held data behind it. A clock-gate enable must settle before the gate's
  // early clock edge, which an input port's budget does not leave time for.
  logic out_clk;
  logic out_open;
  logic [CONTROL_BITS-1:0] out_control;
  logic [WIDTH-1:CONTROL_BITS] out_payload;

  assign out_open = next_valid && load_allow;

  clock_gate out_gate (
    .clk(clk),
    .enable(out_open),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_payload <= next_data[WIDTH-1:CONTROL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_control <= '0;
    end else if (load) begin
      out_control <= next_data[CONTROL_BITS-1:0];
    end
  end

  assign out_data = {out_payload, out_control};

endmodule
