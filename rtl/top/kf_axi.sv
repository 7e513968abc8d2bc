// AXI4-Lite slave

module kf_axi (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_n_async,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  // Ready is decided a cycle ahead from the valids, which stay asserted
  // until the handshake, so that no input reaches a ready output directly.
  logic read_ready;
  logic write_ready;
  logic read_taken;
  logic write_taken;

  assign read_taken = read_ready && !core_in_reset;
  assign write_taken = write_ready && !core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
      if (state == IDLE && !read_ready && !write_ready && !core_in_reset) begin
        read_ready <= s_axi_arvalid;
        write_ready <= !s_axi_arvalid && s_axi_awvalid && s_axi_wvalid;
      end
    end
  end

  // Track the access
  logic       response_error;
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (read_taken || write_taken) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset || acknowledge) begin
            state <= request_write ? WRITE_RESPONSE : READ_RESPONSE;
            response_error <= core_in_reset || acknowledge_error;
            response_data <= core_in_reset ? 32'd0 : acknowledge_data;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= read_taken || write_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end else if (write_taken) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
  end

  // Drive the ports
  assign s_axi_arready = read_ready && !core_in_reset && reset_n_async;
  assign s_axi_awready = write_ready && !core_in_reset && reset_n_async;
  assign s_axi_wready = write_ready && !core_in_reset && reset_n_async;
  assign s_axi_bvalid = (state == WRITE_RESPONSE) && reset_n_async;
  assign s_axi_rvalid = (state == READ_RESPONSE) && reset_n_async;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = response_data;

endmodule
