`timescale 1ns/1ps

module scan_flush_tb;
  `include "block_ports.svh"
  `include "idle_inputs.svh"
  `include "chains.svh"

  rottnest_mshr dut (.*);

  localparam int max_chain_length = 1024;
  localparam int pattern_cycles = 1100;
  localparam int cycles = max_chain_length + pattern_cycles;

  bit sent [chain_count][cycles];
  int measured_length [chain_count];
  int bits_checked [chain_count];
  int errors [chain_count];
  int total_errors;
  int total_bits;
  int length_errors;
  logic [31:0] lfsr [chain_count];

  // shift clocks
  // The tester runs both clocks in phase at the shift rate. The lockup latch at the end of
  // the ring flops holds their last bit through the high phase, so chain 0 shifts one bit a
  // cycle across the two clock trees.
  initial begin
    clk = 0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // +ring_clock_delay_ps=N moves the ring clock's rising edges against the core clock's
  initial begin
    int delay_ps;
    ring_clk = 0;
    if (!$value$plusargs("ring_clock_delay_ps=%d", delay_ps)) begin
      delay_ps = 0;
    end
    if (delay_ps <= -5000 || delay_ps >= 5000) begin
      $fatal(1, "ring clock delay %0d ps is not within half a period", delay_ps);
    end
    #((5000 + delay_ps) * 1ps);
    forever begin
      ring_clk = 1;
      #5 ring_clk = 0;
      #5;
    end
  end

  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  initial begin
    if (chain_count != $bits(scan_in)) begin
      $fatal(1, "chain table has %0d chains, the block has %0d scan inputs", chain_count, $bits(scan_in));
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_length[chain] < 1 || chain_length[chain] > max_chain_length) begin
        $fatal(1, "chain %0d: length %0d outside 1 to %0d", chain, chain_length[chain], max_chain_length);
      end
      lfsr[chain] = (32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1))) | 32'h1;
      measured_length[chain] = -1;
    end

    // shift mode
    drive_idle_inputs();
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 1;
    scan_in = '0;

    // Inputs change and outputs are sampled on the falling edge, half a cycle from the
    // capturing edge. Sample n is taken after n rising edges, and bit n is captured at edge
    // n + 1. Every flop starts unknown, so a chain's output turns known at the sample equal
    // to its length, which measures the length in the simulation.
    for (int chain = 0; chain < chain_count; chain++) begin
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end
    for (int sample = 1; sample <= cycles; sample++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        logic out;
        out = scan_out[chain];
        if (measured_length[chain] < 0 && !$isunknown(out)) begin
          measured_length[chain] = sample;
        end
        if (sample >= chain_length[chain]) begin
          bit expected;
          expected = sent[chain][sample - chain_length[chain]] ^ chain_inverts[chain];
          bits_checked[chain]++;
          if ($isunknown(out) || out !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d sample %0d: scan_out %b, expected %b", chain, sample, out, expected);
            end
            errors[chain]++;
          end
        end
        if (sample < cycles) begin
          sent[chain][sample] = next_bit(chain);
          scan_in[chain] = sent[chain][sample];
        end
      end
    end

    $display("%5s %8s %8s %6s %6s", "chain", "netlist", "measured", "bits", "errors");
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("%5d %8d %8d %6d %6d", chain, chain_length[chain], measured_length[chain],
               bits_checked[chain], errors[chain]);
      total_bits += bits_checked[chain];
      total_errors += errors[chain];
      if (measured_length[chain] != chain_length[chain]) begin
        length_errors++;
        $error("chain %0d: scan_out known after %0d shifts, the netlist has %0d flops", chain,
               measured_length[chain], chain_length[chain]);
      end
    end
    $display("shift cycles %0d, bits checked %0d, wrong or unknown bits %0d", cycles, total_bits, total_errors);
    if (total_errors > 0) begin
      $error("%0d wrong or unknown bits at scan_out", total_errors);
    end
    $display("SCAN FLUSH %s", total_errors == 0 && length_errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
