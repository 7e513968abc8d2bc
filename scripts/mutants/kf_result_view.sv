// Result unit as the top reads it

module kf_result_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         err_clear,
  input  logic         finish,
  input  logic         capture,
  input  logic [63:0]  position,
  input  logic [47:0]  slope,
  input  logic         start,
  input  logic [5:0]   start_layer,
  input  logic         initialized,
  input  logic [5:0]   count,
  input  logic [5:0]   cluster_id,
  input  logic [3:0]   tag,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [125:0] res_data,
  output logic         error
);

  logic [125:0] word;

  kf_result #(
    .LANES(2)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .err_clear(err_clear),
    .finish(finish),
    .capture(capture),
    .position(position),
    .slope(slope),
    .start(start),
    .start_layer(start_layer),
    .initialized(initialized),
    .count(count),
    .cluster_id(cluster_id),
    .tag(tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(word),
    .error(error)
  );

  // The spine and the collector take a result word only while it is valid.
  assign res_data = res_valid ? word : '0;

endmodule
