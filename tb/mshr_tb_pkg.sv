`timescale 1ns/1ps

package mshr_tb_pkg;

  localparam int ENTRIES = 8;
  localparam int LEVELS = 4;
  localparam int MSHRS = LEVELS * ENTRIES;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef logic [37:0] line_t;

  typedef struct {
    line_t line;
    logic [1:0] level;
    logic [3:0] req_id;
    logic [9:0] tag;
    logic [3:0] way;
    logic [1:0] kind;
    logic [5:0] offset;
    longint not_before;
  } miss_item_t;

  typedef struct {
    line_t line;
    logic [1:0] level;
    logic [3:0] req_id;
    logic [511:0] data;
    logic [63:0] mask;
    longint not_before;
    bit illegal;
  } victim_item_t;

  // xorshift64* generator, kept here so that every simulator gives the same traffic
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int unsigned random_below(ref longint unsigned state, input int unsigned limit);
    longint unsigned value;
    value = next_random(state);
    return int'((value >> 16) % limit);
  endfunction

  // FNV-1a over the bytes of a word
  function automatic longint unsigned fold(longint unsigned digest, logic [63:0] value);
    for (int b = 0; b < 8; b++) begin
      digest ^= longint'(value[8*b +: 8]);
      digest *= 64'h0000_0100_0000_01B3;
    end
    return digest;
  endfunction

  function automatic logic [31:0] initial_word(line_t line, int lane);
    logic [63:0] mix;
    mix = {26'd0, line} * 64'h9E3779B97F4A7C15 + 64'(lane) * 64'hBF58476D1CE4E5B9;
    mix ^= mix >> 29;
    mix = mix * 64'h94D049BB133111EB;
    mix ^= mix >> 32;
    return mix[31:0];
  endfunction

  function automatic logic [511:0] initial_line(line_t line);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[32*lane +: 32] = initial_word(line, lane);
    return data;
  endfunction

  function automatic logic [511:0] byte_mask_bits(logic [63:0] mask);
    logic [511:0] bits;
    for (int b = 0; b < 64; b++)
      bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  function automatic logic [511:0] merge_line(logic [511:0] old_data, logic [511:0] new_data, logic [63:0] mask);
    logic [511:0] bits;
    bits = byte_mask_bits(mask);
    return (old_data & ~bits) | (new_data & bits);
  endfunction

endpackage
