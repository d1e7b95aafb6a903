`timescale 1ns/1ps

module ring_master (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  longint ring_cycle,
  input  longint cycle,
  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data
);

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint header_at;
  } frame_t;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  int errors;
  frame_t frames[$];
  bit expect_data;
  frame_t partial;
  longint data_taken_at;
  longint header_sent_at;
  int response_timeout;

  initial begin
    errors = 0;
    expect_data = 0;
    data_taken_at = 0;
    header_sent_at = 0;
    response_timeout = 40;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (ring cycle %0d): %s", cycle, ring_cycle, message);
  endfunction

  // frames leaving the node
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (!expect_data) begin
        partial.header = ring_out_data;
        partial.header_at = ring_cycle;
        expect_data = 1;
      end else begin
        partial.data = ring_out_data;
        frames.push_back(partial);
        expect_data = 0;
      end
    end else if (expect_data) begin
      fail($sformatf("frame with header %h left without its data word in the next cycle", partial.header));
      expect_data = 0;
    end
  end

  // one request at a time from the bench: an access to this node, a frame sent as given, or a header alone
  localparam int ACCESS = 0;
  localparam int FRAME = 1;
  localparam int HEADER = 2;

  bit request;
  int request_kind;
  bit request_write;
  logic [7:0] request_address;
  logic [15:0] request_data;
  logic [15:0] request_header;
  bit done;
  logic [1:0] status;
  logic [15:0] result;

  initial begin
    request = 0;
    done = 0;
    status = 0;
    result = 0;
  end

  task automatic drive(logic [15:0] header, logic [15:0] data, bit header_only);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    header_sent_at = ring_cycle;
    if (!header_only) begin
      @(negedge ring_clk);
      ring_in_data = data;
      data_taken_at = ring_cycle;
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  initial forever begin
    frame_t frame;
    int waited;
    @(negedge ring_clk);
    if (request) begin
      if (request_kind == HEADER) begin
        drive(request_header, 16'h0, 1);
      end else if (request_kind == FRAME) begin
        frames.delete();
        drive(request_header, request_data, 0);
      end else begin
        frames.delete();
        drive({4'd0, 1'b0, request_write, 2'b00, request_address}, request_data, 0);
        waited = 0;
        while (frames.size() == 0 && waited < response_timeout) begin
          @(negedge ring_clk);
          waited++;
        end
        if (frames.size() == 0) begin
          fail($sformatf("no response to %s of register %h", request_write ? "write" : "read", request_address));
          status = STATUS_LOST;
          result = 0;
        end else begin
          frame = frames.pop_front();
          status = frame.header[9:8];
          result = frame.data;
          if (frame.header[11] !== 1'b1 || frame.header[10] !== request_write || frame.header[7:0] !== request_address)
            fail($sformatf("response header %h to %s of register %h", frame.header, request_write ? "write" : "read",
                           request_address));
          if (status != STATUS_DONE && result !== 16'h0)
            fail($sformatf("response to register %h with status %0d carries data %h", request_address, status, result));
          if (frame.header_at - data_taken_at > 16)
            fail($sformatf("response to register %h started %0d ring cycles after the request", request_address,
                           frame.header_at - data_taken_at));
          if (frames.size() != 0)
            fail($sformatf("%0d unexpected frames after the response to register %h", frames.size(), request_address));
        end
      end
      request = 0;
      done = 1;
    end
  end

endmodule
