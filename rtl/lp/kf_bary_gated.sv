// Barycenter unit with gated delay rows
// Replaces the release's kf_bary in the power build's top, with its delay chains held in clock-gated rows.
// It has a name of its own so that the release's file stays in the build for the multiplier, row and adder
// modules that both units use.

module kf_bary_gated (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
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
  logic [16:0] recip_10;

  kf_bary_gated_recip u_recip (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .value(energy_0),
    .recip(recip_10)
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

  // Register the head of the field line
  logic        valid_1;
  logic [5:0]  bin_1;
  logic [15:0] fields_1;
  logic        measured_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    bin_1 <= {lead_0, below_0};
    fields_1 <= word_0[79:64];
    measured_1 <= measured_0;
  end

  // Carry fields, flag, variance and valid in gated rows
  // The variance is looked up as it enters the rows, because a table write must reach only the words that
  // have not passed that point. The valid bit enters as zero during reset, so the rows clear.
  logic [13:0] variance_lookup;
  logic        valid_15;
  logic [15:0] fields_15;
  logic        measured_15;
  logic [13:0] variance_15;

  assign variance_lookup = variance_table[14*bin_1 +: 14];

  kf_delay #(
    .WIDTH(32),
    .DEPTH(14)
  ) u_field_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in({valid_1 && !reset, measured_1, variance_lookup, fields_1}),
    .data_out({valid_15, measured_15, variance_15, fields_15})
  );

  // Carry the sums and the exponent in gated rows
  // Both leave the rows through a plain register, because the sums start the multiplier rows.
  logic [47:0] sums_9;
  logic [3:0]  msb_9;

  kf_delay #(
    .WIDTH(52),
    .DEPTH(9)
  ) u_sum_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in({lead_0, word_0[47:0]}),
    .data_out({msb_9, sums_9})
  );

  logic [47:0] sums_10;
  logic [3:0]  msb_pipe [10:14];

  always_ff @(posedge clk) begin
    sums_10 <= sums_9;
    msb_pipe[10] <= msb_9;
    for (int s = 11; s <= 14; s++) begin
      msb_pipe[s] <= msb_pipe[s-1];
    end
  end

  // Multiply the sums by the reciprocal
  logic signed [41:0] product_x_14;
  logic signed [41:0] product_y_14;

  kf_bary_multiply u_multiply_x (
    .clk(clk),
    .sum(sums_10[47:24]),
    .recip(recip_10),
    .product(product_x_14)
  );

  kf_bary_multiply u_multiply_y (
    .clk(clk),
    .sum(sums_10[23:0]),
    .recip(recip_10),
    .product(product_y_14)
  );

  // Shift by the energy exponent, which stays below 16
  logic signed [29:0] shifted_x_15;
  logic signed [29:0] shifted_y_15;

  always_ff @(posedge clk) begin
    shifted_x_15 <= 30'((product_x_14 >>> 12) >>> msb_pipe[14]);
    shifted_y_15 <= 30'((product_y_14 >>> 12) >>> msb_pipe[14]);
  end

  // Saturate
  logic [17:0] zx_15;
  logic [17:0] zy_15;

  always_comb begin
    zx_15 = shifted_x_15[17:0];
    if (shifted_x_15[29:17] != {13{shifted_x_15[29]}}) begin
      zx_15 = {shifted_x_15[29], {17{!shifted_x_15[29]}}};
    end
    zy_15 = shifted_y_15[17:0];
    if (shifted_y_15[29:17] != {13{shifted_y_15[29]}}) begin
      zy_15 = {shifted_y_15[29], {17{!shifted_y_15[29]}}};
    end
  end

  // Register the result
  logic valid_16;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_16 <= 1'b0;
    end else begin
      valid_16 <= valid_15;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= fields_15[15:12];
    out_id <= fields_15[11:6];
    out_layer <= fields_15[5:0];
    out_zx <= measured_15 ? zx_15 : 18'd0;
    out_zy <= measured_15 ? zy_15 : 18'd0;
    out_variance <= measured_15 ? variance_15 : 14'd0;
    out_no_measurement <= !measured_15;
  end

  assign out_valid = valid_16;

endmodule

// Barycenter reciprocal
// It gives exactly the result of the shared reciprocal for 16-bit values, five cycles later. Its products
// are summed in carry-save form and added a third at a time, because the adders here map to ripple
// carries that would not close in one cycle.

module kf_bary_gated_recip (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] value,
  output logic [16:0] recip
);

  // Seed table and Newton offset
  logic [15:0] seed_table [64];
  logic [23:0] offset_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    localparam longint Seed = (64'd1 << 31) / (32768 + 512 * i + 256);
    localparam longint Offset = (64'd1 << 31) - (32768 + 512 * i) * Seed;
    assign seed_table[i] = 16'(Seed);
    assign offset_table[i] = 24'(Offset);
  end

  // Find the leading one
  logic [4:0] lead;

  always_comb begin
    lead = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
  end

  // Normalize, dropping the leading one
  logic [15:0] normalized;
  logic [14:0] mantissa_1;

  assign normalized = value << (5'd15 - lead);

  always_ff @(posedge clk) begin
    mantissa_1 <= normalized[14:0];
  end

  // Look up the seed and the offset
  logic [15:0] seed_2;
  logic [23:0] offset_2;
  logic [8:0]  fraction_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_table[mantissa_1[14:9]];
    offset_2 <= offset_table[mantissa_1[14:9]];
    fraction_2 <= mantissa_1[8:0];
  end

  // Form the Newton error, offset - fraction * seed, as a sum and a carry
  // The rows are reduced in a tree of carry-save adders, five deep from the fraction, because a chain
  // nine deep missed the clock in this top. Sum plus carry is the same modulo 2^25.
  logic [24:0] error_rows [11];
  logic [24:0] error_sum;
  logic [24:0] error_carry;

  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  always_comb begin
    logic [24:0] sums [9];
    logic [24:0] carries [9];

    error_rows[0] = 25'(offset_2);
    for (int i = 0; i < 9; i++) begin
      error_rows[i + 1] = ~(fraction_2[i] ? (25'(seed_2) << i) : 25'd0);
    end
    error_rows[10] = 25'd9;

    // Fraction rows three at a time
    for (int g = 0; g < 3; g++) begin
      {sums[g], carries[g]} = compress(error_rows[3 * g + 1], error_rows[3 * g + 2], error_rows[3 * g + 3]);
    end

    // Six terms to four, with the offset and the constant joined there
    {sums[3], carries[3]} = compress(sums[0], carries[0], sums[1]);
    {sums[4], carries[4]} = compress(carries[1], sums[2], carries[2]);
    {sums[5], carries[5]} = compress(sums[3], carries[3], sums[4]);
    {sums[6], carries[6]} = compress(carries[4], error_rows[0], error_rows[10]);

    // Four terms to two
    {sums[7], carries[7]} = compress(sums[5], carries[5], sums[6]);
    {sums[8], carries[8]} = compress(sums[7], carries[7], carries[6]);
    error_sum = sums[8];
    error_carry = carries[8];
  end

  logic [24:0] error_sum_3;
  logic [24:0] error_carry_3;

  always_ff @(posedge clk) begin
    error_sum_3 <= error_sum;
    error_carry_3 <= error_carry;
  end

  logic [24:0] error_6;

  kf_bary_add #(
    .WIDTH(25)
  ) u_error_add (
    .clk(clk),
    .a(error_sum_3),
    .b(error_carry_3),
    .total(error_6)
  );

  // Carry the seed in gated rows
  // It leaves the rows through a plain register, because it starts the reciprocal rows.
  logic [15:0] seed_5;
  logic [15:0] seed_6;

  kf_delay #(
    .WIDTH(16),
    .DEPTH(3)
  ) u_seed_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in(seed_2),
    .data_out(seed_5)
  );

  always_ff @(posedge clk) begin
    seed_6 <= seed_5;
  end

  // Multiply seed by error and add the seed at bit 31
  logic [47:0] rows [17];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows[i] = seed_6[i] ? (48'($signed(error_6)) << i) : 48'd0;
    end
    rows[16] = 48'(seed_6) << 31;
  end

  logic [47:0] sum_10;

  kf_bary_rows #(
    .WIDTH(48)
  ) u_rows (
    .clk(clk),
    .rows(rows),
    .total(sum_10)
  );

  // The sum is never negative
  assign recip = sum_10[47:31];

endmodule
