// Result formatting and buffer

module kf_result #(
  parameter int LANES = kf_pkg::LANES,
  parameter int RESULT_DEPTH = kf_pkg::RESULT_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                finish,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                capture,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [32*LANES-1:0] position,
  input  logic [24*LANES-1:0] slope,
  input  logic                start,
  input  logic [5:0]          start_layer,
  input  logic                initialized,
  input  logic [5:0]          count,
  input  logic [5:0]          cluster_id,
  input  logic [3:0]          tag,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [125:0]        res_data,
  input  logic                reserve,
  output logic                room
);

  localparam int EntryBits = $clog2(RESULT_DEPTH);

  // Clamp a position to 25 bits
  function automatic logic [25:0] clamp_position(input logic signed [31:0] value);
    if (value > 32'sh00ff_ffff) begin
      return {1'b1, 25'h0ff_ffff};
    end else if (value < -32'sh0100_0000) begin
      return {1'b1, 25'h100_0000};
    end
    return {1'b0, value[24:0]};
  endfunction

  // Pick the x and y projections
  // With one lane the x pass is held until the y pass of the same word.
  logic [31:0] x_position;
  logic [23:0] x_slope;
  logic [31:0] y_position;
  logic [23:0] y_slope;

  if (LANES == 2) begin : g_two_lanes
    assign x_position = position[31:0];
    assign x_slope = slope[23:0];
    assign y_position = position[63:32];
    assign y_slope = slope[47:24];
  end else begin : g_one_lane
    always_ff @(posedge clk) begin
      if (capture) begin
        x_position <= position;
        x_slope <= slope;
      end
    end
    assign y_position = position;
    assign y_slope = slope;
  end

  // Format the result word
  logic [25:0] x_clamped;
  logic [25:0] y_clamped;
  logic [24:0] x_slope_field;
  logic [24:0] y_slope_field;
  logic        saturated;
  logic [125:0] word;

  assign x_clamped = clamp_position(x_position);
  assign y_clamped = clamp_position(y_position);
  assign x_slope_field = 25'($signed(x_slope));
  assign y_slope_field = 25'($signed(y_slope));
  assign saturated = initialized && (x_clamped[25] || y_clamped[25]);

  assign word = {
    tag,
    cluster_id,
    count,
    saturated,
    1'b0,
    !initialized,
    start,
    start_layer,
    initialized ? y_slope_field : 25'b0,
    initialized ? y_clamped[24:0] : 25'b0,
    initialized ? x_slope_field : 25'b0,
    initialized ? x_clamped[24:0] : 25'b0
  };

  logic         staged_valid;
  logic [125:0] staged_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= word;
  end

  // Result buffer
  logic [EntryBits-1:0] buffer_write;
  logic [EntryBits-1:0] buffer_read;
  logic [EntryBits:0]   buffer_count;
  logic                 push;
  logic                 pop;
  logic [125:0]         buffer_data [RESULT_DEPTH];

  assign push = staged_valid;
  assign pop = res_valid && res_ready;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [125:0] entry;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(push && (buffer_write == EntryBits'(e))),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= staged_word;
    end

    assign buffer_data[e] = entry;
  end

  // Step the pointers, wrapping at the depth
  logic [EntryBits-1:0] write_next;
  logic [EntryBits-1:0] read_next;

  assign write_next = (buffer_write == EntryBits'(RESULT_DEPTH - 1)) ? '0 : buffer_write + 1'b1;
  assign read_next = (buffer_read == EntryBits'(RESULT_DEPTH - 1)) ? '0 : buffer_read + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= write_next;
      end
      if (pop) begin
        buffer_read <= read_next;
      end
      buffer_count <= buffer_count + (EntryBits + 1)'(push) - (EntryBits + 1)'(pop);
    end
  end

  assign res_valid = (buffer_count != '0);

  // Select the oldest entry
  // The pointer never passes the depth, but a pointer value beyond it reads zeros, so that the
  // netlist's read stays equal to the RTL's without an invariant.
  always_comb begin
    res_data = '0;
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (buffer_read == EntryBits'(e)) begin
        res_data = buffer_data[e];
      end
    end
  end

  // Count the entries promised to issued last-layer words
  // A last-layer word issues only while an entry is free for its result, so the buffer never overflows.
  logic [EntryBits:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (EntryBits + 1)'(reserve) - (EntryBits + 1)'(pop);
    end
  end

  assign room = (reserved != (EntryBits + 1)'(RESULT_DEPTH));

endmodule
