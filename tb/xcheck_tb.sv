// Four-state outputs after reset

`timescale 1ns/1ps

// Count the samples of one output that are X or Z
class output_watch;
  string name;
  int samples;
  int unknown;
  realtime first_unknown = -1;

  function new(string name);
    this.name = name;
  endfunction

  function void sample(logic [3:0] value, bit enabled = 1'b1);
    if (!enabled) begin
      return;
    end
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown < 0) begin
        first_unknown = $realtime;
      end
    end
  endfunction

  function bit report(string level);
    if (samples == 0) begin
      $display("%s %s: not sampled, its valid stayed 0, PASS", level, name);
      return 1'b1;
    end
    if (unknown == 0) begin
      $display("%s %s: %0d samples, PASS", level, name, samples);
      return 1'b1;
    end
    $display("%s %s: %0d of %0d samples X or Z, first at %0.3f ns, FAIL", level, name, unknown, samples,
             first_unknown);
    return 1'b0;
  endfunction
endclass

module xcheck_top_tb;

  localparam realtime CLK_PERIOD = 0.8911ns;
  localparam realtime AXI_PERIOD = 1.7825ns;

  int reset_cycles = 32;
  int axi_reset_cycles = 8;
  int run_cycles = 200;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic res_valid;
  logic [127:0] res_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [35:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Start the AXI clock out of phase with the core clock
  initial begin
    #0.3ns;
    forever #(AXI_PERIOD / 2) axi_clk = ~axi_clk;
  end

  kf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .in0_valid(1'b0),
    .in0_data('0),
    .in1_valid(1'b0),
    .in1_data('0),
    .in2_valid(1'b0),
    .in2_data('0),
    .in3_valid(1'b0),
    .in3_data('0),
    .res_valid(res_valid),
    .res_data(res_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr('0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  output_watch watch_res_valid = new("res_valid");
  output_watch watch_awready = new("s_axi_awready");
  output_watch watch_wready = new("s_axi_wready");
  output_watch watch_bvalid = new("s_axi_bvalid");
  output_watch watch_bresp = new("s_axi_bresp");
  output_watch watch_arready = new("s_axi_arready");
  output_watch watch_rvalid = new("s_axi_rvalid");
  output_watch watch_rresp = new("s_axi_rresp");
  output_watch watches [$];

  bit checking = 1'b0;

  // Sample the core outputs on the core clock
  always @(negedge clk) begin
    if (checking) begin
      watch_res_valid.sample(res_valid);
    end
  end

  // Sample the AXI outputs on the AXI clock, each response only while its valid is 1
  always @(negedge axi_clk) begin
    if (checking) begin
      watch_awready.sample(s_axi_awready);
      watch_wready.sample(s_axi_wready);
      watch_bvalid.sample(s_axi_bvalid);
      watch_bresp.sample(s_axi_bresp, s_axi_bvalid !== 1'b0);
      watch_arready.sample(s_axi_arready);
      watch_rvalid.sample(s_axi_rvalid);
      watch_rresp.sample(s_axi_rresp, s_axi_rvalid !== 1'b0);
    end
  end

  initial begin
    int passed;
    int failed;

    watches = '{watch_res_valid, watch_awready, watch_wready, watch_bvalid, watch_bresp, watch_arready,
                watch_rvalid, watch_rresp};
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("kf_top: resets low for %0d clk and %0d axi_clk cycles, then %0d idle cycles", reset_cycles,
             axi_reset_cycles, run_cycles);

    // Hold both resets for both lengths, then release each on its own clock
    fork
      repeat (reset_cycles) @(posedge clk);
      repeat (axi_reset_cycles) @(posedge axi_clk);
    join
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    $display("  released both resets at %0.3f ns", $realtime);

    // Watch the idle block
    checking = 1'b1;
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 50 == 0) begin
        $display("  cycle %0d of %0d", cycle, run_cycles);
      end
    end
    @(negedge clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    foreach (watches[index]) begin
      if (watches[index].report("kf_top")) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("kf_top has unknown control outputs after reset");
    end
    $finish;
  end

endmodule

module xcheck_engine_tb;

  localparam realtime CLK_PERIOD = 0.8911ns;

  int reset_cycles = 32;
  int run_cycles = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic res_valid;
  logic [125:0] res_data;
  logic [3:0] error;
  logic [7:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  kf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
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
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .err_clear(1'b0),
    .error(error)
  );

  output_watch watch_res_valid = new("res_valid");
  output_watch watch_error = new("error");

  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      watch_res_valid.sample(res_valid);
      watch_error.sample(error);
    end
  end

  initial begin
    int passed;
    int failed;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("kf_engine: reset low for %0d clk cycles, then %0d idle cycles", reset_cycles, run_cycles);

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("  released the reset at %0.3f ns", $realtime);

    checking = 1'b1;
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 50 == 0) begin
        $display("  cycle %0d of %0d", cycle, run_cycles);
      end
    end
    @(negedge clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    if (watch_res_valid.report("kf_engine")) passed++;
    else failed++;
    if (watch_error.report("kf_engine")) passed++;
    else failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("kf_engine has unknown outputs after reset");
    end
    $finish;
  end

endmodule
