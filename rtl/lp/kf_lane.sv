// Filter update lane
// Replaces the release's kf_lane in the power build. The gains' operands wait from edge 4 to edge 13 in
// clock-gated rows instead of a shifting register chain, so the lane takes reset and scan_en as well.

module kf_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        update,
  input  logic        initialize,
  input  logic [31:0] state_position,
  input  logic [31:0] state_slope,
  input  logic [31:0] state_p00,
  input  logic [31:0] state_p01,
  input  logic [31:0] state_p11,
  input  logic [17:0] measurement,
  input  logic [13:0] variance,
  input  logic [15:0] spacing,
  input  logic [31:0] spacing_sq,
  input  logic [31:0] noise,
  input  logic [31:0] initial_variance,
  input  logic [15:0] threshold,
  output logic [31:0] position,
  output logic [31:0] slope,
  output logic [31:0] p00,
  output logic [31:0] p01,
  output logic [31:0] p11,
  output logic        crossing
);

  function automatic logic [31:0] saturate_signed(input logic signed [65:0] value);
    if (value > 66'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end else if (value < -66'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] saturate_unsigned(input logic signed [65:0] value);
    if (value > 66'sh0_ffff_ffff) begin
      return 32'hffff_ffff;
    end else if (value < 0) begin
      return '0;
    end
    return value[31:0];
  endfunction

  // Edge 1: operands
  // The initializing layer runs as a prediction from the initial state with
  // zero spacing and noise, which leaves exactly the initial values.
  logic               update_1;
  logic signed [31:0] position_1;
  logic signed [31:0] slope_1;
  logic        [31:0] p00_1;
  logic signed [31:0] p01_1;
  logic        [31:0] p11_1;
  logic        [15:0] spacing_1;
  logic        [31:0] spacing_sq_1;
  logic        [31:0] noise_1;
  logic signed [17:0] measurement_1;
  logic        [13:0] variance_1;
  logic        [15:0] threshold_1;

  always_ff @(posedge clk) begin
    update_1 <= update;
    position_1 <= initialize ? 32'($signed(measurement)) : state_position;
    slope_1 <= initialize ? '0 : state_slope;
    p00_1 <= initialize ? 32'(variance) : state_p00;
    p01_1 <= initialize ? '0 : state_p01;
    p11_1 <= initialize ? initial_variance : state_p11;
    spacing_1 <= initialize ? '0 : spacing;
    spacing_sq_1 <= initialize ? '0 : spacing_sq;
    noise_1 <= initialize ? '0 : noise;
    measurement_1 <= measurement;
    variance_1 <= variance;
    threshold_1 <= threshold;
  end

  // Edge 2: prediction products
  logic signed [47:0] slope_spacing;
  logic        [47:0] p11_spacing;
  logic signed [47:0] p01_spacing;
  logic        [47:0] p11_spacing_sq_low;
  logic        [47:0] p11_spacing_sq_high;

  assign slope_spacing = 48'(slope_1) * 48'($signed({1'b0, spacing_1}));
  assign p11_spacing = 48'(p11_1) * 48'(spacing_1);
  assign p01_spacing = 48'(p01_1) * 48'($signed({1'b0, spacing_1}));
  assign p11_spacing_sq_low = 48'(p11_1) * 48'(spacing_sq_1[15:0]);
  assign p11_spacing_sq_high = 48'(p11_1) * 48'(spacing_sq_1[31:16]);

  logic               update_2;
  logic signed [31:0] position_2;
  logic signed [31:0] slope_2;
  logic        [31:0] p00_2;
  logic signed [31:0] p01_2;
  logic        [31:0] p11_predicted_2;
  logic signed [23:0] slope_offset_2;
  logic        [39:0] p11_spacing_2;
  logic signed [40:0] p01_spacing_2;
  logic        [31:0] p11_spacing_sq_low_2;
  logic        [47:0] p11_spacing_sq_high_2;
  logic signed [17:0] measurement_2;
  logic        [13:0] variance_2;
  logic        [15:0] threshold_2;

  always_ff @(posedge clk) begin
    update_2 <= update_1;
    position_2 <= position_1;
    slope_2 <= slope_1;
    p00_2 <= p00_1;
    p01_2 <= p01_1;
    p11_predicted_2 <= saturate_unsigned(66'(p11_1) + 66'(noise_1));
    slope_offset_2 <= 24'(slope_spacing >>> 24);
    p11_spacing_2 <= 40'(p11_spacing >> 8);
    p01_spacing_2 <= 41'(p01_spacing >>> 7);
    p11_spacing_sq_low_2 <= 32'(p11_spacing_sq_low >> 16);
    p11_spacing_sq_high_2 <= p11_spacing_sq_high;
    measurement_2 <= measurement_1;
    variance_2 <= variance_1;
    threshold_2 <= threshold_1;
  end

  // Edge 3: sum the products
  logic               update_3;
  logic signed [31:0] position_3;
  logic signed [31:0] slope_3;
  logic signed [31:0] p01_3;
  logic        [31:0] p11_3;
  logic signed [42:0] p00_partial_3;
  logic        [47:0] p11_spacing_sq_3;
  logic signed [17:0] measurement_3;
  logic        [13:0] variance_3;
  logic        [15:0] threshold_3;

  always_ff @(posedge clk) begin
    update_3 <= update_2;
    position_3 <= saturate_signed(66'(position_2) + 66'(slope_offset_2));
    slope_3 <= slope_2;
    p01_3 <= saturate_signed(66'(p01_2) + 66'($signed({1'b0, p11_spacing_2})));
    p11_3 <= p11_predicted_2;
    p00_partial_3 <= 43'($signed({1'b0, p00_2})) + 43'(p01_spacing_2);
    p11_spacing_sq_3 <= p11_spacing_sq_high_2 + 48'(p11_spacing_sq_low_2);
    measurement_3 <= measurement_2;
    variance_3 <= variance_2;
    threshold_3 <= threshold_2;
  end

  // Edge 4: predicted P00, innovation and its variance
  // S is summed from the unclamped P00 so that both sums take one adder
  // delay, and the negative case is patched afterwards.
  logic signed [50:0] p00_sum;
  logic signed [50:0] variance_sum;
  logic        [31:0] innovation_variance;

  assign p00_sum = 51'(p00_partial_3) + 51'($signed({1'b0, p11_spacing_sq_3}));
  assign variance_sum = p00_sum + 51'($signed({1'b0, variance_3}));

  always_comb begin
    if (p00_sum < 0) begin
      innovation_variance = (variance_3 == '0) ? 32'd1 : 32'(variance_3);
    end else if (variance_sum > 51'sh0_ffff_ffff) begin
      innovation_variance = 32'hffff_ffff;
    end else if (variance_sum == '0) begin
      innovation_variance = 32'd1;
    end else begin
      innovation_variance = variance_sum[31:0];
    end
  end

  // Carry the gains' operands to edge 13
  // Edges 5 to 8 only hold them, so they stay in gated rows, written once in four cycles.
  typedef struct packed {
    logic [31:0] innovation;
    logic [31:0] p00;
    logic [31:0] p01;
  } gain_carry_t;

  logic        update_carry [4:13];
  gain_carry_t gain_carry_4;
  gain_carry_t gain_carry_8;
  gain_carry_t gain_carry [9:13];
  logic [31:0] innovation_variance_4;

  always_ff @(posedge clk) begin
    update_carry[4] <= update_3;
    gain_carry_4.innovation <= saturate_signed(66'(measurement_3) - 66'(position_3));
    gain_carry_4.p00 <= saturate_unsigned(66'(p00_sum));
    gain_carry_4.p01 <= p01_3;
    innovation_variance_4 <= innovation_variance;
  end

  kf_delay #(
    .WIDTH($bits(gain_carry_t)),
    .DEPTH(4)
  ) u_gain_delay (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in(gain_carry_4),
    .data_out(gain_carry_8)
  );

  always_ff @(posedge clk) begin
    for (int n = 5; n <= 13; n++) begin
      update_carry[n] <= update_carry[n-1];
    end
    gain_carry[9] <= gain_carry_8;
    for (int n = 10; n <= 13; n++) begin
      gain_carry[n] <= gain_carry[n-1];
    end
  end

  // Hold the predicted state for edge 14
  // Nothing reads it on the way, so it waits in gated rows written once in nine cycles.
  typedef struct packed {
    logic [15:0] threshold;
    logic [31:0] position;
    logic [31:0] slope;
    logic [31:0] p11;
  } state_carry_t;

  state_carry_t state_carry_12;
  state_carry_t state_carry_13;

  kf_delay #(
    .WIDTH($bits(state_carry_t)),
    .DEPTH(9)
  ) u_state_delay (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in({threshold_3, position_3, slope_3, p11_3}),
    .data_out(state_carry_12)
  );

  always_ff @(posedge clk) begin
    state_carry_13 <= state_carry_12;
  end

  // Edges 5 to 9: reciprocal of S
  logic [16:0] recip_9;
  logic [4:0]  msb_9;

  kf_recip #(
    .WIDTH(32)
  ) u_recip (
    .clk(clk),
    .value(innovation_variance_4),
    .recip(recip_9),
    .msb(msb_9)
  );

  // Edge 10: gain products
  // The reciprocal is 65536 exactly when its bit 16 is set, so only the low
  // 16 bits are multiplied and that case is a shift at edge 11.
  logic        [47:0] gain0_product;
  logic signed [47:0] gain1_product;
  logic signed [47:0] weight_product;

  assign gain0_product = 48'(gain_carry[9].p00) * 48'(recip_9[15:0]);
  assign gain1_product = 48'($signed(gain_carry[9].p01)) * 48'($signed({1'b0, recip_9[15:0]}));
  assign weight_product = 48'($signed(gain_carry[9].innovation)) * 48'($signed({1'b0, recip_9[15:0]}));

  logic        [47:0] gain0_product_10;
  logic signed [47:0] gain1_product_10;
  logic signed [47:0] weight_product_10;
  logic               recip_top_10;
  logic        [4:0]  msb_10;

  always_ff @(posedge clk) begin
    gain0_product_10 <= gain0_product;
    gain1_product_10 <= gain1_product;
    weight_product_10 <= weight_product;
    recip_top_10 <= recip_9[16];
    msb_10 <= msb_9;
  end

  // Edge 11: shift and clamp the gains
  logic        [47:0] gain0_full;
  logic signed [47:0] gain1_full;
  logic signed [47:0] weight_full;
  logic        [47:0] gain0_shifted;

  assign gain0_full = recip_top_10 ? {gain_carry[10].p00, 16'b0} : gain0_product_10;
  assign gain1_full = recip_top_10 ? {gain_carry[10].p01, 16'b0} : gain1_product_10;
  assign weight_full = recip_top_10 ? {gain_carry[10].innovation, 16'b0} : weight_product_10;
  assign gain0_shifted = gain0_full >> msb_10;

  logic        [16:0] gain0_11;
  logic signed [31:0] gain1_11;
  logic signed [31:0] weight_11;

  always_ff @(posedge clk) begin
    gain0_11 <= (gain0_shifted > 48'd65536) ? 17'd65536 : gain0_shifted[16:0];
    gain1_11 <= saturate_signed(66'(gain1_full >>> msb_10));
    weight_11 <= saturate_signed(66'(weight_full >>> msb_10));
  end

  // Edge 12: update products
  // K0 reaches 65536 only as an exact power of two, handled as at edge 10.
  logic signed [31:0] innovation_11;
  logic signed [31:0] p01_11;

  assign innovation_11 = gain_carry[11].innovation;
  assign p01_11 = gain_carry[11].p01;

  logic signed [47:0] gain0_innovation;
  logic        [47:0] gain0_p00;
  logic signed [47:0] gain0_p01;
  logic signed [47:0] gain1_p01_low;
  logic signed [47:0] nis_low;

  assign gain0_innovation = 48'(innovation_11) * 48'($signed({1'b0, gain0_11[15:0]}));
  assign gain0_p00 = 48'(gain_carry[11].p00) * 48'(gain0_11[15:0]);
  assign gain0_p01 = 48'(p01_11) * 48'($signed({1'b0, gain0_11[15:0]}));
  assign gain1_p01_low = 48'(gain1_11) * 48'($signed({1'b0, p01_11[15:0]}));
  assign nis_low = 48'(innovation_11) * 48'($signed({1'b0, weight_11[15:0]}));

  logic               gain0_top_12;
  logic signed [31:0] gain0_innovation_12;
  logic        [31:0] gain0_p00_12;
  logic signed [31:0] gain0_p01_12;
  logic signed [47:0] gain1_innovation_low_12;
  logic signed [47:0] gain1_innovation_high_12;
  logic signed [31:0] gain1_p01_low_12;
  logic signed [47:0] gain1_p01_high_12;
  logic signed [39:0] nis_low_12;
  logic signed [47:0] nis_high_12;

  always_ff @(posedge clk) begin
    gain0_top_12 <= gain0_11[16];
    gain0_innovation_12 <= 32'(gain0_innovation >>> 16);
    gain0_p00_12 <= 32'(gain0_p00 >> 16);
    gain0_p01_12 <= 32'(gain0_p01 >>> 16);
    gain1_innovation_low_12 <= 48'(gain1_11) * 48'($signed({1'b0, innovation_11[15:0]}));
    gain1_innovation_high_12 <= 48'(gain1_11) * 48'($signed(innovation_11[31:16]));
    gain1_p01_low_12 <= 32'(gain1_p01_low >>> 16);
    gain1_p01_high_12 <= 48'(gain1_11) * 48'($signed(p01_11[31:16]));
    nis_low_12 <= 40'(nis_low >>> 8);
    nis_high_12 <= 48'(innovation_11) * 48'($signed(weight_11[31:16]));
  end

  // Edge 13: sum the partial products
  logic signed [31:0] gain0_innovation_13;
  logic        [31:0] gain0_p00_13;
  logic signed [31:0] gain0_p01_13;
  logic signed [63:0] gain1_innovation_13;
  logic signed [47:0] gain1_p01_13;
  logic signed [56:0] nis_13;

  always_ff @(posedge clk) begin
    gain0_innovation_13 <= gain0_top_12 ? gain_carry[12].innovation : gain0_innovation_12;
    gain0_p00_13 <= gain0_top_12 ? gain_carry[12].p00 : gain0_p00_12;
    gain0_p01_13 <= gain0_top_12 ? gain_carry[12].p01 : gain0_p01_12;
    gain1_innovation_13 <= (64'(gain1_innovation_high_12) <<< 16) + 64'(gain1_innovation_low_12);
    gain1_p01_13 <= gain1_p01_high_12 + 48'(gain1_p01_low_12);
    nis_13 <= (57'(nis_high_12) <<< 8) + 57'(nis_low_12);
  end

  // Edge 14: new state and threshold compare
  logic signed [31:0] position_13;
  logic signed [31:0] slope_13;
  logic signed [31:0] p01_13;

  assign position_13 = state_carry_13.position;
  assign slope_13 = state_carry_13.slope;
  assign p01_13 = gain_carry[13].p01;

  always_ff @(posedge clk) begin
    if (update_carry[13]) begin
      position <= saturate_signed(66'(position_13) + 66'(gain0_innovation_13));
      slope <= saturate_signed(66'(slope_13) + 66'(gain1_innovation_13));
      p00 <= saturate_unsigned(66'(gain_carry[13].p00) - 66'(gain0_p00_13));
      p01 <= saturate_signed(66'(p01_13) - 66'(gain0_p01_13));
      p11 <= saturate_unsigned(66'(state_carry_13.p11) - 66'(gain1_p01_13));
    end else begin
      position <= position_13;
      slope <= slope_13;
      p00 <= gain_carry[13].p00;
      p01 <= p01_13;
      p11 <= state_carry_13.p11;
    end
    crossing <= update_carry[13] && (nis_13 >= 57'($signed({1'b0, state_carry_13.threshold})));
  end

endmodule
