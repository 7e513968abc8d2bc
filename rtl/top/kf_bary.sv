// Barycenter unit

module kf_bary (
  input  logic          clk,
  input  logic          reset,
  input  logic          in_valid,
  input  logic [79:0]   in_data,
  input  logic [15:0]   min_energy,
  input  logic [895:0]  variance_table,
  output logic          out_valid,
  output logic [3:0]    out_tag,
  output logic [5:0]    out_id,
  output logic [5:0]    out_layer,
  output logic [17:0]   out_zx,
  output logic [17:0]   out_zy,
  output logic [13:0]   out_variance,
  output logic          out_no_measurement
);

  // Register the port
  logic        valid_0;
  logic [79:0] word_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_0 <= in_data;
  end

  logic [15:0] energy_0;

  assign energy_0 = word_0[63:48];

  // Reciprocal of the energy
  logic [16:0] recip_5;
  logic [4:0]  msb_5;

  kf_recip #(
    .WIDTH(16)
  ) u_recip (
    .clk(clk),
    .value(energy_0),
    .recip(recip_5),
    .msb(msb_5)
  );

  // Find the energy bin and the measurement flag
  logic [3:0] lead_0;
  logic [1:0] below_0;
  logic       measured_0;

  always_comb begin
    lead_0 = '0;
    for (int b = 0; b < 16; b++) begin
      if (energy_0[b]) begin
        lead_0 = 4'(b);
      end
    end
  end

  logic [17:0] energy_padded_0;

  assign energy_padded_0 = {energy_0, 2'b00};
  assign below_0 = energy_padded_0[{1'b0, lead_0} +: 2];
  assign measured_0 = (energy_0 != 16'd0) && (energy_0 >= min_energy);

  // Carry the word along the reciprocal
  logic [5:0]  bin_1;
  logic [15:0] fields_1 [1:5];
  logic [47:0] sums_1 [1:5];
  logic        measured_1 [1:5];

  always_ff @(posedge clk) begin
    bin_1 <= {lead_0, below_0};
    fields_1[1] <= word_0[79:64];
    sums_1[1] <= word_0[47:0];
    measured_1[1] <= measured_0;
    for (int s = 2; s <= 5; s++) begin
      fields_1[s] <= fields_1[s-1];
      sums_1[s] <= sums_1[s-1];
      measured_1[s] <= measured_1[s-1];
    end
  end

  // Look up the variance
  logic [13:0] variance_2 [2:8];

  always_ff @(posedge clk) begin
    variance_2[2] <= variance_table[14*bin_1 +: 14];
    for (int s = 3; s <= 8; s++) begin
      variance_2[s] <= variance_2[s-1];
    end
  end

  logic [8:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], valid_0};
    end
  end

  // Form the partial products
  logic signed [23:0] sum_x_5;
  logic signed [23:0] sum_y_5;
  logic signed [6:0]  recip_low_5;
  logic signed [6:0]  recip_middle_5;
  logic signed [5:0]  recip_high_5;

  assign sum_x_5 = sums_1[5][47:24];
  assign sum_y_5 = sums_1[5][23:0];
  assign recip_low_5 = {1'b0, recip_5[5:0]};
  assign recip_middle_5 = {1'b0, recip_5[11:6]};
  assign recip_high_5 = {1'b0, recip_5[16:12]};

  logic signed [30:0] low_x_6;
  logic signed [30:0] middle_x_6;
  logic signed [29:0] high_x_6;
  logic signed [30:0] low_y_6;
  logic signed [30:0] middle_y_6;
  logic signed [29:0] high_y_6;
  logic [4:0]         msb_6;
  logic [15:0]        fields_6;
  logic               measured_6;

  always_ff @(posedge clk) begin
    low_x_6 <= sum_x_5 * recip_low_5;
    middle_x_6 <= sum_x_5 * recip_middle_5;
    high_x_6 <= sum_x_5 * recip_high_5;
    low_y_6 <= sum_y_5 * recip_low_5;
    middle_y_6 <= sum_y_5 * recip_middle_5;
    high_y_6 <= sum_y_5 * recip_high_5;
    msb_6 <= msb_5;
    fields_6 <= fields_1[5];
    measured_6 <= measured_1[5];
  end

  // Sum the partial products
  logic signed [41:0] product_x_7;
  logic signed [41:0] product_y_7;
  logic [4:0]         msb_7;
  logic [15:0]        fields_7;
  logic               measured_7;

  always_ff @(posedge clk) begin
    product_x_7 <= 42'(low_x_6) + (42'(middle_x_6) <<< 6) + (42'(high_x_6) <<< 12);
    product_y_7 <= 42'(low_y_6) + (42'(middle_y_6) <<< 6) + (42'(high_y_6) <<< 12);
    msb_7 <= msb_6;
    fields_7 <= fields_6;
    measured_7 <= measured_6;
  end

  // Shift by the energy exponent, which stays below 16
  logic signed [29:0] shifted_x_8;
  logic signed [29:0] shifted_y_8;
  logic [15:0]        fields_8;
  logic               measured_8;

  always_ff @(posedge clk) begin
    shifted_x_8 <= 30'((product_x_7 >>> 12) >>> msb_7[3:0]);
    shifted_y_8 <= 30'((product_y_7 >>> 12) >>> msb_7[3:0]);
    fields_8 <= fields_7;
    measured_8 <= measured_7;
  end

  // Saturate
  logic [17:0] zx_8;
  logic [17:0] zy_8;

  always_comb begin
    zx_8 = shifted_x_8[17:0];
    if (shifted_x_8[29:17] != {13{shifted_x_8[29]}}) begin
      zx_8 = {shifted_x_8[29], {17{!shifted_x_8[29]}}};
    end
    zy_8 = shifted_y_8[17:0];
    if (shifted_y_8[29:17] != {13{shifted_y_8[29]}}) begin
      zy_8 = {shifted_y_8[29], {17{!shifted_y_8[29]}}};
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= fields_8[15:12];
    out_id <= fields_8[11:6];
    out_layer <= fields_8[5:0];
    out_zx <= measured_8 ? zx_8 : 18'd0;
    out_zy <= measured_8 ? zy_8 : 18'd0;
    out_variance <= measured_8 ? variance_2[8] : 14'd0;
    out_no_measurement <= !measured_8;
  end

  assign out_valid = valid_pipe[8];

endmodule
