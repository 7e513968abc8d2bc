// Reciprocal seed and Newton step

module kf_recip #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [16:0]      recip,
  output logic [4:0]       msb
);

  // Seed table and Newton offset
  // The offset is 2^31 - (32768 + 512 i) * seed. It lies between 2^23 and 2^24, and subtracting the
  // fraction times the seed leaves the Newton error 2^31 - n * seed, which fits 25 signed bits.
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
    for (int b = 0; b < WIDTH; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
  end

  // Normalize, dropping the leading one
  logic [WIDTH-1:0] normalized;
  logic [14:0] mantissa_1;
  logic [4:0] msb_1;

  assign normalized = value << (5'(WIDTH - 1) - lead);

  always_ff @(posedge clk) begin
    mantissa_1 <= 15'(normalized >> (WIDTH - 16));
    msb_1 <= lead;
  end

  // Look up the seed and take the fraction in three digits of three bits
  logic [15:0] seed;
  logic [8:0] fraction;
  logic [15:0] seed_2;
  logic [23:0] low_2;
  logic [18:0] middle_2;
  logic [18:0] high_2;
  logic [4:0] msb_2;

  assign seed = seed_table[mantissa_1[14:9]];
  assign fraction = mantissa_1[8:0];

  always_ff @(posedge clk) begin
    seed_2 <= seed;
    low_2 <= offset_table[mantissa_1[14:9]] - 24'(fraction[2:0] * seed);
    middle_2 <= fraction[5:3] * seed;
    high_2 <= fraction[8:6] * seed;
    msb_2 <= msb_1;
  end

  // Form the Newton error
  // The terms overflow 25 bits on their own, but the difference fits, so it is taken modulo 2^25.
  logic [15:0] seed_3;
  logic signed [24:0] error_3;
  logic [4:0] msb_3;

  always_ff @(posedge clk) begin
    seed_3 <= seed_2;
    error_3 <= 25'(low_2) - 25'({middle_2, 3'b0}) - {high_2, 6'b0};
    msb_3 <= msb_2;
  end

  // Multiply seed by error in three digits
  logic [15:0] seed_4;
  logic [23:0] product_low_4;
  logic [23:0] product_middle_4;
  logic signed [24:0] product_high_4;
  logic [4:0] msb_4;

  always_ff @(posedge clk) begin
    seed_4 <= seed_3;
    product_low_4 <= seed_3 * error_3[7:0];
    product_middle_4 <= seed_3 * error_3[15:8];
    product_high_4 <= $signed({1'b0, seed_3}) * $signed(error_3[24:16]);
    msb_4 <= msb_3;
  end

  // Add the correction to the seed
  // The result is seed * (2^31 + error) >> 31, which is never negative.
  logic signed [47:0] sum;

  assign sum = 48'({seed_4, 31'b0}) + 48'(product_low_4) + (48'(product_middle_4) << 8)
    + (48'(product_high_4) << 16);

  always_ff @(posedge clk) begin
    recip <= 17'(sum >>> 31);
    msb <= msb_4;
  end

endmodule
