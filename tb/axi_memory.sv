`timescale 1ns/1ps

module axi_memory
  import mshr_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,

  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [4:0] axi_arid,
  input  logic [43:0] axi_araddr,

  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [4:0] axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [4:0] axi_awid,
  input  logic [43:0] axi_awaddr,

  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,

  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [4:0] axi_bid,
  output logic [1:0] axi_bresp
);

  typedef struct {
    logic [4:0] id;
    line_t line;
    logic [511:0] data;
    longint due;
    int beat;
  } read_t;

  typedef struct {
    logic [4:0] id;
    line_t line;
  } write_address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } write_beat_t;

  typedef struct {
    logic [4:0] id;
    line_t line;
    logic [1:0] resp;
    longint due;
  } response_t;

  typedef struct {
    logic [4:0] id;
    logic [255:0] data;
    logic [1:0] resp;
    logic last;
  } stray_beat_t;

  // settings, changed by the tests
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int r_valid_percent;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  bit any_order;
  bit ar_hold;
  bit aw_hold;
  bit w_hold;
  logic [1:0] read_error[line_t];
  int read_error_beat[line_t];
  logic [1:0] write_error[line_t];
  bit read_hold[line_t];
  bit write_hold[line_t];
  longint unsigned random_state;

  // contents and traffic
  logic [511:0] image[line_t];
  read_t reads[$];
  write_address_t write_addresses[$];
  write_beat_t write_beats[$];
  response_t responses[$];
  stray_beat_t stray_beats[$];
  logic [4:0] stray_responses[$];
  bit stray_beat_presented;
  bit stray_response_presented;
  int current_read;
  int current_response;
  bit read_presented;
  bit response_presented;
  longint reads_accepted;
  longint writes_applied;

  initial begin
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_valid_percent = 100;
    read_latency_min = 20;
    read_latency_max = 20;
    write_latency_min = 10;
    write_latency_max = 10;
    any_order = 0;
    ar_hold = 0;
    aw_hold = 0;
    w_hold = 0;
    current_read = -1;
    current_response = 0;
    read_presented = 0;
    response_presented = 0;
    stray_beat_presented = 0;
    stray_response_presented = 0;
    reads_accepted = 0;
    writes_applied = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  function automatic logic [511:0] line_data(line_t line);
    if (image.exists(line))
      return image[line];
    return initial_line(line);
  endfunction

  function automatic int latency(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_below(random_state, high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1;
    return random_below(random_state, 100) < percent;
  endfunction

  function automatic void apply_writes();
    logic [511:0] data;
    logic [63:0] mask;
    write_address_t address;
    response_t response;
    while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
      address = write_addresses.pop_front();
      data = {write_beats[1].data, write_beats[0].data};
      mask = {write_beats[1].strobe, write_beats[0].strobe};
      void'(write_beats.pop_front());
      void'(write_beats.pop_front());
      response.id = address.id;
      response.line = address.line;
      response.resp = RESP_OKAY;
      if (write_error.exists(address.line))
        response.resp = write_error[address.line];
      response.due = cycle + latency(write_latency_min, write_latency_max);
      if (response.resp == RESP_OKAY) begin
        image[address.line] = merge_line(line_data(address.line), data, mask);
        writes_applied++;
      end
      responses.push_back(response);
    end
  endfunction

  // handshakes
  always @(posedge clk) begin
    read_t read;
    write_address_t address;
    write_beat_t beat;
    if (!rst_n) begin
      reads.delete();
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      stray_beats.delete();
      stray_responses.delete();
      current_read = -1;
      read_presented = 0;
      response_presented = 0;
      stray_beat_presented = 0;
      stray_response_presented = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read.id = axi_arid;
        read.line = axi_araddr[43:6];
        read.data = line_data(read.line);
        read.due = cycle + latency(read_latency_min, read_latency_max);
        read.beat = 0;
        reads.push_back(read);
        reads_accepted++;
      end
      if (axi_rvalid && axi_rready && stray_beat_presented) begin
        read_presented = 0;
        stray_beat_presented = 0;
        void'(stray_beats.pop_front());
      end else if (axi_rvalid && axi_rready) begin
        read_presented = 0;
        reads[current_read].beat++;
        if (reads[current_read].beat == 2) begin
          reads.delete(current_read);
          current_read = -1;
        end
      end
      if (axi_awvalid && axi_awready) begin
        address.id = axi_awid;
        address.line = axi_awaddr[43:6];
        write_addresses.push_back(address);
      end
      if (axi_wvalid && axi_wready) begin
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        write_beats.push_back(beat);
      end
      apply_writes();
      if (axi_bvalid && axi_bready && stray_response_presented) begin
        response_presented = 0;
        stray_response_presented = 0;
        void'(stray_responses.pop_front());
      end else if (axi_bvalid && axi_bready) begin
        responses.delete(current_response);
        response_presented = 0;
      end
    end
  end

  // outputs for the next cycle
  always @(negedge clk) begin
    int candidates[$];
    if (!rst_n) begin
      axi_arready <= 0;
      axi_rvalid <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      read_presented = 0;
      response_presented = 0;
    end else begin
      axi_arready <= !ar_hold && chance(ar_ready_percent);
      axi_awready <= !aw_hold && chance(aw_ready_percent);
      axi_wready <= !w_hold && chance(w_ready_percent);

      // beats and responses for IDs with nothing outstanding go out between bursts
      if (!read_presented && current_read < 0 && stray_beats.size() > 0) begin
        read_presented = 1;
        stray_beat_presented = 1;
        axi_rvalid <= 1;
        axi_rid <= stray_beats[0].id;
        axi_rdata <= stray_beats[0].data;
        axi_rresp <= stray_beats[0].resp;
        axi_rlast <= stray_beats[0].last;
      end
      if (!response_presented && stray_responses.size() > 0) begin
        response_presented = 1;
        stray_response_presented = 1;
        axi_bvalid <= 1;
        axi_bid <= stray_responses[0];
        axi_bresp <= RESP_OKAY;
      end

      // a presented beat stays until it is taken, and another burst may cut in between beats
      if (!read_presented) begin
        if (current_read >= 0 && any_order && chance(30))
          current_read = -1;
        if (current_read < 0) begin
          candidates.delete();
          for (int i = 0; i < reads.size(); i++)
            if (reads[i].due <= cycle && !read_hold.exists(reads[i].line))
              candidates.push_back(i);
          if (candidates.size() > 0)
            current_read = any_order ? candidates[random_below(random_state, candidates.size())] : candidates[0];
        end
        if (current_read >= 0 && chance(r_valid_percent)) begin
          read_presented = 1;
          axi_rvalid <= 1;
          axi_rid <= reads[current_read].id;
          axi_rdata <= reads[current_read].data[256*reads[current_read].beat +: 256];
          axi_rlast <= reads[current_read].beat == 1;
          axi_rresp <= RESP_OKAY;
          if (read_error.exists(reads[current_read].line))
            if (read_error_beat[reads[current_read].line] == reads[current_read].beat)
              axi_rresp <= read_error[reads[current_read].line];
        end else begin
          axi_rvalid <= 0;
        end
      end

      if (!response_presented) begin
        candidates.delete();
        for (int i = 0; i < responses.size(); i++)
          if (responses[i].due <= cycle && !write_hold.exists(responses[i].line))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          response_presented = 1;
          current_response = any_order ? candidates[random_below(random_state, candidates.size())] : candidates[0];
          axi_bvalid <= 1;
          axi_bid <= responses[current_response].id;
          axi_bresp <= responses[current_response].resp;
        end else begin
          axi_bvalid <= 0;
        end
      end
    end
  end

endmodule
