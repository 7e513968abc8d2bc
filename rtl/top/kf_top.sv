// Shower-axis tracker top

module kf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         in0_valid,
  input  logic [kf_pkg::IN_WIDTH-1:0] in0_data,
  input  logic         in1_valid,
  input  logic [kf_pkg::IN_WIDTH-1:0] in1_data,
  input  logic         in2_valid,
  input  logic [kf_pkg::IN_WIDTH-1:0] in2_data,
  input  logic         in3_valid,
  input  logic [kf_pkg::IN_WIDTH-1:0] in3_data,

  output logic         res_valid,
  output logic [kf_pkg::RESULT_WIDTH-1:0] res_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // Core reset
  logic core_rst_n_sync;
  logic core_reset;

  kf_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset <= !core_rst_n_sync;
  end

  // AXI reset
  logic axi_rst_n_sync;
  logic axi_reset;

  kf_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .async_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_rst_n_sync)
  );

  always_ff @(posedge axi_clk) begin
    axi_reset <= !axi_rst_n_sync;
  end

  // Show each reset to the other domain
  logic core_reset_in_axi;
  logic axi_reset_in_core;

  kf_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_to_axi (
    .clk(axi_clk),
    .rst(axi_reset),
    .async_in(!core_rst_n_sync),
    .sync_out(core_reset_in_axi)
  );

  kf_sync #(
    .RESET_VALUE(1'b1)
  ) u_axi_reset_to_core (
    .clk(clk),
    .rst(core_reset),
    .async_in(!axi_rst_n_sync),
    .sync_out(axi_reset_in_core)
  );

  // AXI slave and crossing
  logic        axi_request;
  logic        axi_write;
  logic [11:0] axi_address;
  logic [31:0] axi_data;
  logic [3:0]  axi_strobe;
  logic        axi_acknowledge;
  logic [31:0] axi_read_data;
  logic        axi_error;

  kf_axi u_axi (
    .clk(axi_clk),
    .reset(axi_reset),
    .reset_n_async(axi_rst_n_sync),
    .core_in_reset(core_reset_in_axi),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .request(axi_request),
    .request_write(axi_write),
    .request_address(axi_address),
    .request_data(axi_data),
    .request_strobe(axi_strobe),
    .acknowledge(axi_acknowledge),
    .acknowledge_data(axi_read_data),
    .acknowledge_error(axi_error)
  );

  logic        core_request;
  logic        core_request_ready;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_data;
  logic [3:0]  core_strobe;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;

  kf_axi_cdc u_axi_cdc (
    .axi_clk(axi_clk),
    .axi_clear(axi_reset || core_reset_in_axi),
    .axi_request(axi_request),
    .axi_write(axi_write),
    .axi_address(axi_address),
    .axi_data(axi_data),
    .axi_strobe(axi_strobe),
    .axi_acknowledge(axi_acknowledge),
    .axi_read_data(axi_read_data),
    .axi_error(axi_error),
    .core_clk(clk),
    .core_clear(core_reset || axi_reset_in_core),
    .core_request(core_request),
    .core_ready(core_request_ready),
    .core_write(core_write),
    .core_address(core_address),
    .core_data(core_data),
    .core_strobe(core_strobe),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data),
    .core_error(core_error)
  );

  // Registers
  logic         table_request;
  logic         table_write;
  logic [5:0]   table_row;
  logic [2:0]   table_word;
  logic [31:0]  table_data;
  logic [3:0]   table_strobe;
  logic         table_acknowledge;
  logic [31:0]  table_read_data;
  logic [15:0]  min_energy;
  logic [15:0]  timeout;
  logic [895:0] variance_table;
  logic [15:0]  engine_error;
  logic         broadcast_overflow;
  logic [2:0]   dropped_words;
  logic         event_timed_out;
  logic         event_done;

  kf_regs u_regs (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .abandon(axi_reset_in_core),
    .request(core_request),
    .request_ready(core_request_ready),
    .request_write(core_write),
    .request_address(core_address),
    .request_data(core_data),
    .request_strobe(core_strobe),
    .acknowledge(core_acknowledge),
    .acknowledge_data(core_read_data),
    .acknowledge_error(core_error),
    .table_request(table_request),
    .table_write(table_write),
    .table_row(table_row),
    .table_word(table_word),
    .table_data(table_data),
    .table_strobe(table_strobe),
    .table_acknowledge(table_acknowledge),
    .table_read_data(table_read_data),
    .min_energy(min_energy),
    .timeout(timeout),
    .variance_table(variance_table),
    .engine_error(engine_error),
    .broadcast_overflow(broadcast_overflow),
    .dropped_words(dropped_words),
    .event_timed_out(event_timed_out),
    .event_done(event_done)
  );

  // Barycenter units
  logic [kf_pkg::STREAMS-1:0] in_valid;
  logic [kf_pkg::IN_WIDTH-1:0] in_data [kf_pkg::STREAMS];

  assign in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_data[0] = in0_data;
  assign in_data[1] = in1_data;
  assign in_data[2] = in2_data;
  assign in_data[3] = in3_data;

  logic [3:0]  bary_valid;
  logic [15:0] bary_tag;
  logic [23:0] bary_id;
  logic [23:0] bary_layer;
  logic [71:0] bary_zx;
  logic [71:0] bary_zy;
  logic [55:0] bary_variance;
  logic [3:0]  bary_no_measurement;

  kf_bary u_bary0 (
    .clk(clk),
    .reset(core_reset),
    .in_valid(in_valid[0]),
    .in_data(in_data[0]),
    .min_energy(min_energy),
    .variance_table(variance_table),
    .out_valid(bary_valid[0]),
    .out_tag(bary_tag[3:0]),
    .out_id(bary_id[5:0]),
    .out_layer(bary_layer[5:0]),
    .out_zx(bary_zx[17:0]),
    .out_zy(bary_zy[17:0]),
    .out_variance(bary_variance[13:0]),
    .out_no_measurement(bary_no_measurement[0])
  );

  kf_bary u_bary1 (
    .clk(clk),
    .reset(core_reset),
    .in_valid(in_valid[1]),
    .in_data(in_data[1]),
    .min_energy(min_energy),
    .variance_table(variance_table),
    .out_valid(bary_valid[1]),
    .out_tag(bary_tag[7:4]),
    .out_id(bary_id[11:6]),
    .out_layer(bary_layer[11:6]),
    .out_zx(bary_zx[35:18]),
    .out_zy(bary_zy[35:18]),
    .out_variance(bary_variance[27:14]),
    .out_no_measurement(bary_no_measurement[1])
  );

  kf_bary u_bary2 (
    .clk(clk),
    .reset(core_reset),
    .in_valid(in_valid[2]),
    .in_data(in_data[2]),
    .min_energy(min_energy),
    .variance_table(variance_table),
    .out_valid(bary_valid[2]),
    .out_tag(bary_tag[11:8]),
    .out_id(bary_id[17:12]),
    .out_layer(bary_layer[17:12]),
    .out_zx(bary_zx[53:36]),
    .out_zy(bary_zy[53:36]),
    .out_variance(bary_variance[41:28]),
    .out_no_measurement(bary_no_measurement[2])
  );

  kf_bary u_bary3 (
    .clk(clk),
    .reset(core_reset),
    .in_valid(in_valid[3]),
    .in_data(in_data[3]),
    .min_energy(min_energy),
    .variance_table(variance_table),
    .out_valid(bary_valid[3]),
    .out_tag(bary_tag[15:12]),
    .out_id(bary_id[23:18]),
    .out_layer(bary_layer[23:18]),
    .out_zx(bary_zx[71:54]),
    .out_zy(bary_zy[71:54]),
    .out_variance(bary_variance[55:42]),
    .out_no_measurement(bary_no_measurement[3])
  );

  // Distributor
  logic [15:0]  dist_meas_valid;
  logic [255:0] dist_meas_data;
  logic [23:0]  dist_meas_id;
  logic [7:0]   dist_meas_tag;
  logic [3:0]   request_valid;
  logic [23:0]  request_layer;
  logic [3:0]   request_parity;
  logic [3:0]   request_tag1;
  logic [1:0]   event_start;
  logic [1:0]   event_close;
  logic [7:0]   event_tag;
  logic [127:0] event_opened;

  kf_dist u_dist (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(bary_valid),
    .in_tag(bary_tag),
    .in_id(bary_id),
    .in_layer(bary_layer),
    .in_zx(bary_zx),
    .in_zy(bary_zy),
    .in_variance(bary_variance),
    .in_no_measurement(bary_no_measurement),
    .meas_valid(dist_meas_valid),
    .meas_data(dist_meas_data),
    .meas_id(dist_meas_id),
    .meas_tag(dist_meas_tag),
    .dropped_words(dropped_words),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_parity(request_parity),
    .request_tag1(request_tag1),
    .event_start(event_start),
    .event_close(event_close),
    .event_tag(event_tag),
    .event_opened(event_opened)
  );

  // Layer table
  logic        layer_valid;
  logic        layer_parity;
  logic        layer_tag1;
  logic [5:0]  layer_index;
  logic [15:0] layer_spacing;
  logic [31:0] layer_spacing_sq;
  logic [15:0] layer_threshold;
  logic [31:0] layer_noise_x;
  logic [31:0] layer_noise_y;
  logic [31:0] layer_init_x;
  logic [31:0] layer_init_y;

  kf_layer u_layer (
    .clk(clk),
    .reset(core_reset),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_parity(request_parity),
    .request_tag1(request_tag1),
    .overflow(broadcast_overflow),
    .table_request(table_request),
    .table_write(table_write),
    .table_row(table_row),
    .table_word(table_word),
    .table_data(table_data),
    .table_strobe(table_strobe),
    .table_acknowledge(table_acknowledge),
    .table_read_data(table_read_data),
    .par_valid(layer_valid),
    .par_parity(layer_parity),
    .par_tag1(layer_tag1),
    .par_layer(layer_index),
    .par_spacing(layer_spacing),
    .par_spacing_sq(layer_spacing_sq),
    .par_threshold(layer_threshold),
    .par_noise_x(layer_noise_x),
    .par_noise_y(layer_noise_y),
    .par_init_x(layer_init_x),
    .par_init_y(layer_init_y)
  );

  // Spine registers towards the engines
  logic [15:0]  meas_valid;
  logic [255:0] meas_data;
  logic [23:0]  meas_id;
  logic [7:0]   meas_tag;

  kf_spine_reg #(
    .VALID_WIDTH(16),
    .DATA_WIDTH(288)
  ) u_meas_spine (
    .clk(clk),
    .reset(core_reset),
    .valid_in(dist_meas_valid),
    .data_in({dist_meas_tag, dist_meas_id, dist_meas_data}),
    .valid_out(meas_valid),
    .data_out({meas_tag, meas_id, meas_data})
  );

  logic        par_valid;
  logic        par_parity;
  logic        par_tag1;
  logic [5:0]  par_layer;
  logic [15:0] par_spacing;
  logic [31:0] par_spacing_sq;
  logic [15:0] par_threshold;
  logic [31:0] par_noise_x;
  logic [31:0] par_noise_y;
  logic [31:0] par_init_x;
  logic [31:0] par_init_y;

  kf_spine_reg #(
    .VALID_WIDTH(1),
    .DATA_WIDTH(200)
  ) u_par_spine (
    .clk(clk),
    .reset(core_reset),
    .valid_in(layer_valid),
    .data_in({layer_parity, layer_tag1, layer_index, layer_spacing, layer_spacing_sq,
              layer_threshold, layer_noise_x, layer_noise_y, layer_init_x, layer_init_y}),
    .valid_out(par_valid),
    .data_out({par_parity, par_tag1, par_layer, par_spacing, par_spacing_sq,
               par_threshold, par_noise_x, par_noise_y, par_init_x, par_init_y})
  );

  // Engine resets, one register each for the spine
  logic [3:0] engine_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= {4{!core_reset}};
  end

  // Result handshake through the spine
  logic [3:0]   take_ready;
  logic [3:0]   engine_ready;
  logic [3:0]   engine_res_valid;
  logic [503:0] engine_res_data;
  logic [3:0]   take_valid;
  logic [503:0] take_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_ready <= '0;
    end else begin
      engine_ready <= take_ready;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_result_spine
    kf_spine_reg #(
      .VALID_WIDTH(1),
      .DATA_WIDTH(kf_pkg::ENGINE_RESULT_WIDTH)
    ) u_result_spine (
      .clk(clk),
      .reset(core_reset),
      .valid_in(engine_res_valid[e] && engine_ready[e]),
      .data_in(engine_res_data[126*e +: 126]),
      .valid_out(take_valid[e]),
      .data_out(take_data[126*e +: 126])
    );
  end

  // Engines
  // Their sticky error bits are cleared in every cycle, so each bit reports the losses of one cycle.
  logic [3:0] engine_error_bits [4];

  kf_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4]),
    .meas_valid(meas_valid[3:0]),
    .meas_data(meas_data),
    .meas_id(meas_id),
    .meas_tag(meas_tag),
    .par_valid(par_valid),
    .par_parity(par_parity),
    .par_tag1(par_tag1),
    .par_layer(par_layer),
    .par_spacing(par_spacing),
    .par_spacing_sq(par_spacing_sq),
    .par_threshold(par_threshold),
    .par_noise_x(par_noise_x),
    .par_noise_y(par_noise_y),
    .par_init_x(par_init_x),
    .par_init_y(par_init_y),
    .res_valid(engine_res_valid[0]),
    .res_ready(engine_ready[0]),
    .res_data(engine_res_data[125:0]),
    .err_clear(1'b1),
    .error(engine_error_bits[0])
  );

  kf_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12]),
    .meas_valid(meas_valid[7:4]),
    .meas_data(meas_data),
    .meas_id(meas_id),
    .meas_tag(meas_tag),
    .par_valid(par_valid),
    .par_parity(par_parity),
    .par_tag1(par_tag1),
    .par_layer(par_layer),
    .par_spacing(par_spacing),
    .par_spacing_sq(par_spacing_sq),
    .par_threshold(par_threshold),
    .par_noise_x(par_noise_x),
    .par_noise_y(par_noise_y),
    .par_init_x(par_init_x),
    .par_init_y(par_init_y),
    .res_valid(engine_res_valid[1]),
    .res_ready(engine_ready[1]),
    .res_data(engine_res_data[251:126]),
    .err_clear(1'b1),
    .error(engine_error_bits[1])
  );

  kf_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20]),
    .meas_valid(meas_valid[11:8]),
    .meas_data(meas_data),
    .meas_id(meas_id),
    .meas_tag(meas_tag),
    .par_valid(par_valid),
    .par_parity(par_parity),
    .par_tag1(par_tag1),
    .par_layer(par_layer),
    .par_spacing(par_spacing),
    .par_spacing_sq(par_spacing_sq),
    .par_threshold(par_threshold),
    .par_noise_x(par_noise_x),
    .par_noise_y(par_noise_y),
    .par_init_x(par_init_x),
    .par_init_y(par_init_y),
    .res_valid(engine_res_valid[2]),
    .res_ready(engine_ready[2]),
    .res_data(engine_res_data[377:252]),
    .err_clear(1'b1),
    .error(engine_error_bits[2])
  );

  kf_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28]),
    .meas_valid(meas_valid[15:12]),
    .meas_data(meas_data),
    .meas_id(meas_id),
    .meas_tag(meas_tag),
    .par_valid(par_valid),
    .par_parity(par_parity),
    .par_tag1(par_tag1),
    .par_layer(par_layer),
    .par_spacing(par_spacing),
    .par_spacing_sq(par_spacing_sq),
    .par_threshold(par_threshold),
    .par_noise_x(par_noise_x),
    .par_noise_y(par_noise_y),
    .par_init_x(par_init_x),
    .par_init_y(par_init_y),
    .res_valid(engine_res_valid[3]),
    .res_ready(engine_ready[3]),
    .res_data(engine_res_data[503:378]),
    .err_clear(1'b1),
    .error(engine_error_bits[3])
  );

  assign engine_error = {engine_error_bits[3], engine_error_bits[2],
                         engine_error_bits[1], engine_error_bits[0]};

  // Top chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // Collector
  logic         collect_valid;

  kf_collect u_collect (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .take_ready(take_ready),
    .take_valid(take_valid),
    .take_data(take_data),
    .event_start(event_start),
    .event_close(event_close),
    .event_tag(event_tag),
    .event_opened(event_opened),
    .timeout(timeout),
    .res_valid(collect_valid),
    .res_data(res_data),
    .event_done(event_done),
    .event_timed_out(event_timed_out)
  );

  // Gate the result valid with a synchronizer of its own
  // It sits beside the result pins, because the core synchronizer is at the far corner and the output
  // leaves little of the cycle. It releases on the same edge as the core synchronizer.
  // Its test bypass is held off, because the bypass would run the reset port across the die to the
  // result pin within the output budget. Its flops still clear from the port in every mode.
  logic result_rst_n_sync;

  kf_reset_sync u_result_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(1'b0),
    .rst_n_out(result_rst_n_sync)
  );

  assign res_valid = collect_valid && result_rst_n_sync;

endmodule
