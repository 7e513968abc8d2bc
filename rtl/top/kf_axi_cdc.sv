// AXI to core crossing

module kf_axi_cdc (
  input  logic        axi_clk,
  input  logic        axi_clear,
  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [11:0] axi_address,
  input  logic [31:0] axi_data,
  input  logic [3:0]  axi_strobe,
  output logic        axi_acknowledge,
  output logic [31:0] axi_read_data,
  output logic        axi_error,

  input  logic        core_clk,
  input  logic        core_clear,
  output logic        core_request,
  input  logic        core_ready,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_data,
  output logic [3:0]  core_strobe,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  // Toggle the request and hold its payload
  logic request_toggle;

  always_ff @(posedge axi_clk) begin
    if (axi_clear) begin
      request_toggle <= 1'b0;
    end else if (axi_request) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_request) begin
      core_write <= axi_write;
      core_address <= axi_address;
      core_data <= axi_data;
      core_strobe <= axi_strobe;
    end
  end

  // Pass the request toggle to the core
  logic request_synced;
  logic request_seen;

  kf_sync u_request_sync (
    .clk(core_clk),
    .rst(core_clear),
    .async_in(request_toggle),
    .sync_out(request_synced)
  );

  assign core_request = (request_synced != request_seen) && !core_clear;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_seen <= 1'b0;
    end else if (core_request && core_ready) begin
      request_seen <= request_synced;
    end
  end

  // Toggle the acknowledge and hold its payload
  logic acknowledge_toggle;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (core_acknowledge) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_acknowledge) begin
      axi_read_data <= core_read_data;
      axi_error <= core_error;
    end
  end

  // Pass the acknowledge toggle back
  logic acknowledge_synced;
  logic acknowledge_seen;

  kf_sync u_acknowledge_sync (
    .clk(axi_clk),
    .rst(axi_clear),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_synced)
  );

  assign axi_acknowledge = (acknowledge_synced != acknowledge_seen) && !axi_clear;

  always_ff @(posedge axi_clk) begin
    if (axi_clear) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

endmodule
