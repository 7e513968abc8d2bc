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
  logic [16:0] recip_10;
  logic [4:0]  msb_10;

  kf_bary_recip u_recip (
    .clk(clk),
    .value(energy_0),
    .recip(recip_10),
    .msb(msb_10)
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
  logic [15:0] fields_1 [1:15];
  logic [47:0] sums_1 [1:10];
  logic        measured_1 [1:15];

  always_ff @(posedge clk) begin
    bin_1 <= {lead_0, below_0};
    fields_1[1] <= word_0[79:64];
    sums_1[1] <= word_0[47:0];
    measured_1[1] <= measured_0;
    for (int s = 2; s <= 15; s++) begin
      fields_1[s] <= fields_1[s-1];
      measured_1[s] <= measured_1[s-1];
    end
    for (int s = 2; s <= 10; s++) begin
      sums_1[s] <= sums_1[s-1];
    end
  end

  // Look up the variance
  logic [13:0] variance_2 [2:15];

  always_ff @(posedge clk) begin
    variance_2[2] <= variance_table[14*bin_1 +: 14];
    for (int s = 3; s <= 15; s++) begin
      variance_2[s] <= variance_2[s-1];
    end
  end

  logic [15:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[14:0], valid_0};
    end
  end

  // Multiply the sums by the reciprocal
  logic signed [41:0] product_x_14;
  logic signed [41:0] product_y_14;

  kf_bary_multiply u_multiply_x (
    .clk(clk),
    .sum(sums_1[10][47:24]),
    .recip(recip_10),
    .product(product_x_14)
  );

  kf_bary_multiply u_multiply_y (
    .clk(clk),
    .sum(sums_1[10][23:0]),
    .recip(recip_10),
    .product(product_y_14)
  );

  logic [4:0] msb_pipe [11:14];

  always_ff @(posedge clk) begin
    msb_pipe[11] <= msb_10;
    for (int s = 12; s <= 14; s++) begin
      msb_pipe[s] <= msb_pipe[s-1];
    end
  end

  // Shift by the energy exponent, which stays below 16
  logic signed [29:0] shifted_x_15;
  logic signed [29:0] shifted_y_15;

  always_ff @(posedge clk) begin
    shifted_x_15 <= 30'((product_x_14 >>> 12) >>> msb_pipe[14][3:0]);
    shifted_y_15 <= 30'((product_y_14 >>> 12) >>> msb_pipe[14][3:0]);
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

  always_ff @(posedge clk) begin
    out_tag <= fields_1[15][15:12];
    out_id <= fields_1[15][11:6];
    out_layer <= fields_1[15][5:0];
    out_zx <= measured_1[15] ? zx_15 : 18'd0;
    out_zy <= measured_1[15] ? zy_15 : 18'd0;
    out_variance <= measured_1[15] ? variance_2[15] : 14'd0;
    out_no_measurement <= !measured_1[15];
  end

  assign out_valid = valid_pipe[15];

endmodule

// Barycenter reciprocal
// It gives exactly the result of the shared reciprocal for 16-bit values, five cycles later. Its products
// are summed in carry-save form and added a third at a time, because the adders here map to ripple
// carries that would not close in one cycle.

module kf_bary_recip (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [16:0] recip,
  output logic [4:0]  msb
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
  logic [4:0]  msb_1;

  assign normalized = value << (5'd15 - lead);

  always_ff @(posedge clk) begin
    mantissa_1 <= normalized[14:0];
    msb_1 <= lead;
  end

  // Look up the seed and the offset
  logic [15:0] seed_2;
  logic [23:0] offset_2;
  logic [8:0]  fraction_2;
  logic [4:0]  msb_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_table[mantissa_1[14:9]];
    offset_2 <= offset_table[mantissa_1[14:9]];
    fraction_2 <= mantissa_1[8:0];
    msb_2 <= msb_1;
  end

  // Form the Newton error, offset - fraction * seed, as a sum and a carry
  logic [24:0] error_rows [11];
  logic [24:0] error_sum;
  logic [24:0] error_carry;

  always_comb begin
    error_rows[0] = 25'(offset_2);
    for (int i = 0; i < 9; i++) begin
      error_rows[i + 1] = ~(fraction_2[i] ? (25'(seed_2) << i) : 25'd0);
    end
    error_rows[10] = 25'd9;
    error_sum = error_rows[0];
    error_carry = error_rows[1];
    for (int i = 2; i < 11; i++) begin
      logic [24:0] next_sum;
      next_sum = error_sum ^ error_carry ^ error_rows[i];
      error_carry = ((error_sum & error_carry) | (error_sum & error_rows[i])
          | (error_carry & error_rows[i])) << 1;
      error_sum = next_sum;
    end
  end

  logic [24:0] error_sum_3;
  logic [24:0] error_carry_3;
  logic [15:0] seed_pipe [3:6];
  logic [4:0]  msb_pipe [3:10];

  always_ff @(posedge clk) begin
    error_sum_3 <= error_sum;
    error_carry_3 <= error_carry;
    seed_pipe[3] <= seed_2;
    msb_pipe[3] <= msb_2;
    for (int s = 4; s <= 6; s++) begin
      seed_pipe[s] <= seed_pipe[s-1];
    end
    for (int s = 4; s <= 10; s++) begin
      msb_pipe[s] <= msb_pipe[s-1];
    end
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

  // Multiply seed by error and add the seed at bit 31
  logic [47:0] rows [17];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows[i] = seed_pipe[6][i] ? (48'($signed(error_6)) << i) : 48'd0;
    end
    rows[16] = 48'(seed_pipe[6]) << 31;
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
  assign msb = msb_pipe[10];

endmodule

// Barycenter product of a signed 24-bit sum and the 17-bit reciprocal, four cycles later

module kf_bary_multiply (
  input  logic        clk,
  input  logic [23:0] sum,
  input  logic [16:0] recip,
  output logic [41:0] product
);

  logic [41:0] rows [17];

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      rows[i] = recip[i] ? (42'($signed(sum)) << i) : 42'd0;
    end
  end

  kf_bary_rows #(
    .WIDTH(42)
  ) u_rows (
    .clk(clk),
    .rows(rows),
    .total(product)
  );

endmodule

// Sum of 17 rows modulo 2^WIDTH, four cycles later

module kf_bary_rows #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rows [17],
  output logic [WIDTH-1:0] total
);

  // Reduce groups of six rows to a sum and a carry each
  logic [WIDTH-1:0] group_rows [6];

  for (genvar g = 0; g < 3; g++) begin : g_group
    localparam int First = 6 * g;
    localparam int Last = (g == 2) ? 16 : 6 * g + 5;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    always_comb begin
      sum = rows[First];
      carry = rows[First + 1];
      for (int i = First + 2; i <= Last; i++) begin
        logic [WIDTH-1:0] next_sum;
        next_sum = sum ^ carry ^ rows[i];
        carry = ((sum & carry) | (sum & rows[i]) | (carry & rows[i])) << 1;
        sum = next_sum;
      end
    end

    logic [WIDTH-1:0] held_sum;
    logic [WIDTH-1:0] held_carry;

    always_ff @(posedge clk) begin
      held_sum <= sum;
      held_carry <= carry;
    end
  end

  assign group_rows = '{g_group[0].held_sum, g_group[0].held_carry, g_group[1].held_sum,
                        g_group[1].held_carry, g_group[2].held_sum, g_group[2].held_carry};

  // Reduce the six to two
  logic [WIDTH-1:0] last_sum;
  logic [WIDTH-1:0] last_carry;

  always_comb begin
    last_sum = group_rows[0];
    last_carry = group_rows[1];
    for (int i = 2; i < 6; i++) begin
      logic [WIDTH-1:0] next_sum;
      next_sum = last_sum ^ last_carry ^ group_rows[i];
      last_carry = ((last_sum & last_carry) | (last_sum & group_rows[i]) | (last_carry & group_rows[i])) << 1;
      last_sum = next_sum;
    end
  end

  kf_bary_add #(
    .WIDTH(WIDTH)
  ) u_add (
    .clk(clk),
    .a(last_sum),
    .b(last_carry),
    .total(total)
  );

endmodule

// Sum of two words modulo 2^WIDTH, added a third per cycle

module kf_bary_add #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] total
);

  localparam int First = WIDTH / 3;
  localparam int Second = 2 * WIDTH / 3;

  // Low third
  logic [First:0]         low;
  logic [WIDTH-1:First]   a_1;
  logic [WIDTH-1:First]   b_1;
  logic [First-1:0]       total_1;
  logic                   carry_1;

  assign low = a[First-1:0] + b[First-1:0];

  always_ff @(posedge clk) begin
    a_1 <= a[WIDTH-1:First];
    b_1 <= b[WIDTH-1:First];
    total_1 <= low[First-1:0];
    carry_1 <= low[First];
  end

  // Middle third
  logic [Second-First:0]  middle;
  logic [WIDTH-1:Second]  a_2;
  logic [WIDTH-1:Second]  b_2;
  logic [Second-1:0]      total_2;
  logic                   carry_2;

  assign middle = a_1[Second-1:First] + b_1[Second-1:First] + (Second - First + 1)'(carry_1);

  always_ff @(posedge clk) begin
    a_2 <= a_1[WIDTH-1:Second];
    b_2 <= b_1[WIDTH-1:Second];
    total_2 <= {middle[Second-First-1:0], total_1};
    carry_2 <= middle[Second-First];
  end

  // High third
  logic [WIDTH-Second-1:0] high;

  assign high = a_2 + b_2 + (WIDTH - Second)'(carry_2);

  always_ff @(posedge clk) begin
    total <= {high, total_2};
  end

endmodule
