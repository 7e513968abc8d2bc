// Spine pipeline register

module kf_spine_reg #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
