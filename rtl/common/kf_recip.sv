// Reciprocal seed and Newton step

module kf_recip #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [16:0]      recip,
  output logic [4:0]       msb
);

  // Seed table and Newton base
  // The base is 2^32 - (32768 + 512 i) * seed, so the Newton product needs
  // only the nine low mantissa bits in stage 3.
  logic [15:0] seed_table [64];
  logic [31:0] base_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    localparam longint Seed = (64'd1 << 31) / (32768 + 512 * i + 256);
    localparam longint Base = (64'd1 << 32) - (32768 + 512 * i) * Seed;
    assign seed_table[i] = 16'(Seed);
    assign base_table[i] = 32'(Base);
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

  // Look up the seed
  logic [15:0] seed_2;
  logic [31:0] base_2;
  logic [8:0] fraction_2;
  logic [4:0] msb_2;

  always_ff @(posedge clk) begin
    seed_2 <= seed_table[mantissa_1[14:9]];
    base_2 <= base_table[mantissa_1[14:9]];
    fraction_2 <= mantissa_1[8:0];
    msb_2 <= msb_1;
  end

  // Form the Newton error term
  logic [15:0] seed_3;
  logic [31:0] error_3;
  logic [4:0] msb_3;

  always_ff @(posedge clk) begin
    seed_3 <= seed_2;
    error_3 <= base_2 - 32'(fraction_2 * seed_2);
    msb_3 <= msb_2;
  end

  // Multiply seed by error in two halves
  logic [31:0] product_low_4;
  logic [31:0] product_high_4;
  logic [4:0] msb_4;

  always_ff @(posedge clk) begin
    product_low_4 <= seed_3 * error_3[15:0];
    product_high_4 <= seed_3 * error_3[31:16];
    msb_4 <= msb_3;
  end

  // Sum the halves
  always_ff @(posedge clk) begin
    recip <= 17'(({16'b0, product_low_4} + {product_high_4, 16'b0}) >> 31);
    msb <= msb_4;
  end

endmodule
