// AXI response and reset checks

module kf_tb_axi_check
  import kf_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic axi_clk,
  input logic axi_rst_n,
  input logic armed,
  input logic res_valid,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  input logic s_axi_arready,
  input logic [11:0] s_axi_araddr,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  output int errors,
  output int responses
);

  // The core reset reaches the AXI side through a two-stage synchronizer. The
  // readies must be low from the third axi_clk edge of the reset on, and a
  // response that comes within four edges of the assertion may still be OKAY.
  localparam int READY_EDGES = 3;
  localparam int ANSWER_EDGES = 4;

  int core_reset_edges = 0;
  logic write_open = 1'b0;
  logic read_open = 1'b0;
  logic [11:0] write_address = '0;
  logic [11:0] read_address = '0;
  int write_reset_edges = 0;
  int read_reset_edges = 0;
  logic write_reset_seen = 1'b0;
  logic read_reset_seen = 1'b0;

  initial begin
    errors = 0;
    responses = 0;
  end

  function automatic void complain(string text);
    $display("ERROR: %t axi check: %s", $realtime, text);
    errors++;
  endfunction

  // judge one response against the access and the core reset
  function automatic void judge(string kind, logic [11:0] address, int reset_edges, logic [1:0] response);
    if (reset_edges >= ANSWER_EDGES) begin
      if (response != SLVERR)
        complain($sformatf("%s at 0x%03h answered %0d after a core reset, SLVERR expected", kind, address, response));
    end else if (reset_edges == 0 && rst_n) begin
      if (response != (address_valid(address) ? OKAY : SLVERR))
        complain($sformatf("%s at 0x%03h answered %0d", kind, address, response));
    end else if (response != SLVERR && response != (address_valid(address) ? OKAY : SLVERR)) begin
      complain($sformatf("%s at 0x%03h answered %0d near a core reset", kind, address, response));
    end
  endfunction

  // count AXI edges of the core reset
  always @(posedge axi_clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  // track open accesses and their responses
  always @(posedge axi_clk) begin
    if (!armed) begin
      write_open <= 1'b0;
      read_open <= 1'b0;
    end else if (!axi_rst_n) begin
      write_open <= 1'b0;
      read_open <= 1'b0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        if (!write_open)
          complain("write response with no write open");
        else
          judge("write", write_address, write_reset_edges, s_axi_bresp);
      end
      if (s_axi_rvalid && s_axi_rready) begin
        responses++;
        if (!read_open)
          complain("read response with no read open");
        else begin
          judge("read", read_address, read_reset_edges, s_axi_rresp);
          if (s_axi_rresp != OKAY && s_axi_rdata != 0)
            complain($sformatf("read at 0x%03h answered %0d with data 0x%08h", read_address, s_axi_rresp, s_axi_rdata));
        end
      end

      if (s_axi_bvalid && s_axi_bready)
        write_open <= 1'b0;
      if (s_axi_rvalid && s_axi_rready)
        read_open <= 1'b0;

      if (s_axi_awvalid && s_axi_awready) begin
        if (write_open || read_open)
          complain("write address taken while an access is open");
        if (core_reset_edges >= READY_EDGES)
          complain("write address taken during a core reset");
        write_open <= 1'b1;
        write_address <= s_axi_awaddr;
        write_reset_edges <= 0;
      end else if (write_open && !rst_n) begin
        write_reset_edges <= write_reset_edges + 1;
      end

      if (s_axi_arvalid && s_axi_arready) begin
        if (write_open || read_open)
          complain("read address taken while an access is open");
        if (core_reset_edges >= READY_EDGES)
          complain("read address taken during a core reset");
        read_open <= 1'b1;
        read_address <= s_axi_araddr;
        read_reset_edges <= 0;
      end else if (read_open && !rst_n) begin
        read_reset_edges <= read_reset_edges + 1;
      end

      if (s_axi_awvalid && s_axi_awready && s_axi_arvalid && s_axi_arready)
        complain("write and read addresses taken in one cycle");
    end
  end

  // Valid and ready outputs must be low while their own reset is asserted.
  // They are sampled shortly after every clock edge and after each assertion.
  task automatic check_outputs();
    if (!armed)
      return;
    if (!rst_n)
      assert (!res_valid) else complain("res_valid high during the core reset");
    if (!axi_rst_n) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready) else complain("AXI ready high during the AXI reset");
      assert (!s_axi_bvalid && !s_axi_rvalid) else complain("AXI response valid during the AXI reset");
    end
    if (!rst_n && core_reset_edges >= READY_EDGES)
      assert (!s_axi_awready && !s_axi_wready && !s_axi_arready) else complain("AXI ready high during the core reset");
  endtask

  always @(posedge clk or negedge clk or posedge axi_clk or negedge axi_clk or negedge rst_n or negedge axi_rst_n) begin
    #0.010;
    check_outputs();
  end

endmodule
