// Scan shift testbench

`timescale 1ns/1ps

`include "scan_chains.svh"

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Level under test, with every functional input at 0
`ifdef SCAN_LEVEL_TOP
  kf_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_clk(clk),
    .axi_rst_n(1'b1),
    .in0_valid(1'b0),
    .in0_data('0),
    .in1_valid(1'b0),
    .in1_data('0),
    .in2_valid(1'b0),
    .in2_data('0),
    .in3_valid(1'b0),
    .in3_data('0),
    .res_valid(),
    .res_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  kf_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .meas_valid('0),
    .meas_data('0),
    .meas_id('0),
    .meas_tag('0),
    .par_valid(1'b0),
    .par_parity(1'b0),
    .par_tag1(1'b0),
    .par_layer('0),
    .par_spacing('0),
    .par_spacing_sq('0),
    .par_threshold('0),
    .par_noise_x('0),
    .par_noise_y('0),
    .par_init_x('0),
    .par_init_y('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .err_clear(1'b0),
    .error()
  );
`endif

  int longest;
  int cycles;
  int extra_bits = 256;
  int seed = 1;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int inverted_matches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int passed;
    int failed;
    int position;
    logic expected;

    void'($value$plusargs("bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    cycles = longest + extra_bits;
    $display("scan shift of %s: %0d chains, longest %0d flops, %0d cycles, seed %0d",
             LEVEL, CHAINS, longest, cycles, seed);

    // Draw one pattern a chain
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      first_mismatch[chain] = -1;
    end

    // Shift, and after every edge compare what has come out with the bit driven a chain length before
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      @(posedge clk);
      @(negedge clk);
      foreach (pattern[chain]) begin
        position = edge_count + 1 - CHAIN_LENGTH[chain];
        if (position < 0) begin
          continue;
        end
        expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = position;
          end
        end
        if (scan_out[chain] === !expected) begin
          inverted_matches[chain]++;
        end
      end
      if ((edge_count + 1) % 500 == 0) begin
        $display("  cycle %0d of %0d", edge_count + 1, cycles);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    foreach (pattern[chain]) begin
      if (compared[chain] > 0 && mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d (%s): %0d flops, %0d bits, PASS", chain, CHAIN_LABEL[chain],
                 CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d (%s): %0d flops, %0d bits, %0d wrong, %0d unknown, first at bit %0d, %0d match inverted, FAIL",
                 chain, CHAIN_LABEL[chain], CHAIN_LENGTH[chain], compared[chain], mismatches[chain],
                 unknown[chain], first_mismatch[chain], inverted_matches[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
