// Delay line in clock-gated rows
// Replaces no released module. The power build's lane, state, distributor and barycenter units take it in
// place of the release's register chains.

module kf_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Step the write row round the ring
  // The output is the oldest row, the one that the next edge writes, so the line delays exactly as a chain
  // of DEPTH registers does.
  logic [DEPTH-1:0] row_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_select <= DEPTH'(1);
    end else begin
      row_select <= {row_select[DEPTH-2:0], row_select[DEPTH-1]};
    end
  end

  // Write one row a cycle
  // Every gate is open during reset, so all rows leave it with known values. The rows are one packed
  // vector, because an array written on several clocks reads as a memory that no check can map.
  logic [DEPTH-1:0][WIDTH-1:0] rows;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic row_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(row_select[r]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      rows[r] <= data_in;
    end
  end

  // Read the oldest row
  always_comb begin
    data_out = '0;
    for (int r = 0; r < DEPTH; r++) begin
      data_out = data_out | (rows[r] & {WIDTH{row_select[r]}});
    end
  end

endmodule
