// Clock gate wrapper

module kf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers take their reset value.
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
