// Result collector

module kf_collect (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic [3:0]   take_ready,
  input  logic [3:0]   take_valid,
  input  logic [503:0] take_data,

  input  logic [1:0]   event_start,
  input  logic [1:0]   event_close,
  input  logic [7:0]   event_tag,
  input  logic [127:0] event_opened,

  input  logic [15:0]  timeout,

  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         event_done,
  output logic         event_timed_out
);

  // Offer the engines a take in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      take_ready <= 4'b0001;
    end else begin
      take_ready <= {take_ready[2:0], take_ready[3]};
    end
  end

  // Capture the result that came back
  logic         result_valid;
  logic [1:0]   result_engine;
  logic [125:0] result_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= take_valid != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    result_engine <= '0;
    result_data <= take_data[125:0];
    for (int e = 1; e < 4; e++) begin
      if (take_valid[e]) begin
        result_engine <= 2'(e);
        result_data <= take_data[126*e +: 126];
      end
    end
  end

  logic [3:0] result_tag;
  logic [5:0] result_id;

  assign result_tag = result_data[125:122];
  assign result_id = result_data[121:116];

  // Event contexts, one for each tag
  // An event's results share a bank half with the events whose tags have the same two low bits, so
  // the start of such an event forces the older one out. Sixteen contexts keep every event that has
  // not begun its readout, because no event waits that long under the input rules.
  logic [15:0] active;
  logic [15:0] live;
  logic [15:0] closed;
  logic [15:0] reading;
  logic [15:0] forced;
  logic [15:0] timer [16];
  logic [63:0] opened [16];
  logic [63:0] finished [16];

  logic write_result;

  assign write_result = result_valid && active[result_tag] && !reading[result_tag];

  // Start order of the events
  logic [3:0] order [16];
  logic [3:0] head;
  logic [4:0] count;
  logic       pop;

  logic [3:0] start_tag [2];
  logic [3:0] push_offset [2];
  logic [4:0] push_total;

  always_comb begin
    push_total = '0;
    for (int p = 0; p < 2; p++) begin
      start_tag[p] = event_tag[4*p +: 4];
      push_offset[p] = 4'(push_total);
      push_total = push_total + 5'(event_start[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (event_start[p]) begin
        order[4'(head + 4'(count) + push_offset[p])] <= start_tag[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 4'(pop);
      count <= count + push_total - 5'(pop);
    end
  end

  // Keep the context state
  logic [3:0] read_context;
  logic       read_begin;
  logic [15:0] starting;
  logic [15:0] displaced;

  always_comb begin
    starting = '0;
    displaced = '0;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 16; c++) begin
        if (event_start[p] && start_tag[p] == 4'(c)) begin
          starting[c] = 1'b1;
        end
        if (event_start[p] && start_tag[p][1:0] == 2'(c) && start_tag[p] != 4'(c)) begin
          displaced[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      live <= '0;
      closed <= '0;
      reading <= '0;
      forced <= '0;
      for (int c = 0; c < 16; c++) begin
        timer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (timer[c] != 16'hFFFF) begin
          timer[c] <= timer[c] + 16'd1;
        end
        if (event_close[c % 2] && live[c]) begin
          closed[c] <= 1'b1;
        end
        if (event_start[c % 2]) begin
          live[c] <= 1'b0;
        end
        if (displaced[c]) begin
          forced[c] <= 1'b1;
        end
      end
      if (read_begin) begin
        reading[read_context] <= 1'b1;
      end
      if (pop) begin
        active[read_context] <= 1'b0;
        reading[read_context] <= 1'b0;
      end
      for (int c = 0; c < 16; c++) begin
        if (starting[c]) begin
          active[c] <= 1'b1;
          live[c] <= 1'b1;
          closed[c] <= 1'b0;
          reading[c] <= 1'b0;
          forced[c] <= 1'b0;
          timer[c] <= '0;
        end
      end
    end
  end

  // Note each parity's opened mask as it was a cycle ago
  // The distributor only adds ids to a mask, so a difference means a new id to copy.
  logic [63:0] source_last [2];
  logic [1:0]  source_changed;

  for (genvar p = 0; p < 2; p++) begin : g_source
    always_ff @(posedge clk) begin
      source_last[p] <= event_opened[64*p +: 64];
    end

    assign source_changed[p] = event_opened[64*p +: 64] != source_last[p];
  end

  // Opened and finished masks behind a clock gate for each context
  for (genvar c = 0; c < 16; c++) begin : g_context
    logic        opened_clk;
    logic        finished_clk;
    logic        copying;
    logic        finishing;
    logic [63:0] source;

    assign source = event_opened[64*(c % 2) +: 64];
    // Skip the cycle in which the parity's next event starts, because the
    // source already holds that event's mask while live is still set.
    assign copying = starting[c] || (live[c] && !event_start[c % 2] && !reading[c] && source_changed[c % 2]);
    assign finishing = starting[c] || (write_result && result_tag == 4'(c));

    kf_clock_gate u_opened_gate (
      .clk(clk),
      .enable(copying),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(opened_clk)
    );

    kf_clock_gate u_finished_gate (
      .clk(clk),
      .enable(finishing),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(finished_clk)
    );

    logic [63:0] opened_mask;
    logic [63:0] finished_mask;

    always_ff @(posedge opened_clk) begin
      if (reset) begin
        opened_mask <= '0;
      end else begin
        opened_mask <= source;
      end
    end

    always_ff @(posedge finished_clk) begin
      if (reset || starting[c]) begin
        finished_mask <= '0;
      end else begin
        finished_mask[result_id] <= 1'b1;
      end
    end

    assign opened[c] = opened_mask;
    assign finished[c] = finished_mask;
  end

  // Hold a copy of the timeout beside the timers
  // The register block lies far off, and a new timeout taking effect a cycle later does no harm.
  logic [15:0] timeout_held;

  always_ff @(posedge clk) begin
    timeout_held <= timeout;
  end

  // Choose the event to read out
  logic complete;
  logic expired;

  assign read_context = order[head];
  assign complete = closed[read_context] && ((opened[read_context] & ~finished[read_context]) == 64'd0);
  assign expired = forced[read_context] || (timer[read_context] >= timeout_held);
  assign read_begin = (count != 5'd0) && active[read_context] && !reading[read_context] && (complete || expired);

  // Walk the opened ids in ascending order
  logic [63:0] remaining;
  logic        missing_any;
  logic        bank_busy;
  logic        issue;
  logic [5:0]  issue_id;
  logic        last_issue;

  always_comb begin
    issue_id = '0;
    for (int b = 63; b >= 0; b--) begin
      if (remaining[b]) begin
        issue_id = 6'(b);
      end
    end
  end

  assign bank_busy = write_result && (result_tag[0] == read_context[0]);
  assign issue = reading[read_context] && (remaining != 64'd0) && !bank_busy;
  assign last_issue = issue && ((remaining & (remaining - 64'd1)) == 64'd0);

  assign pop = (count != 5'd0) && (!active[read_context]
      || (reading[read_context] && remaining == 64'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (read_begin) begin
      remaining <= opened[read_context];
    end else if (issue) begin
      remaining <= remaining & (remaining - 64'd1);
    end
  end

  // Drive the result banks, writes first
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [6:0]   bank_address [2];
  logic [127:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic writing;
    logic reading_bank;

    assign writing = write_result && (result_tag[0] == 1'(b));
    assign reading_bank = issue && (read_context[0] == 1'(b));
    assign bank_enable[b] = writing || reading_bank;
    assign bank_write[b] = writing;
    assign bank_address[b] = writing ? {result_tag[1], result_id}
                                     : {read_context[1], issue_id};

    kf_result_ram u_ram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data({result_engine, result_data}),
      .read_data(bank_read_data[b])
    );
  end

  // Form the output word
  logic       out_pending;
  logic       out_last;
  logic       out_finished;
  logic       out_bank;
  logic [3:0] out_tag;
  logic [5:0] out_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_pending <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      out_pending <= issue;
      res_valid <= out_pending;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= last_issue;
    out_finished <= finished[read_context][issue_id];
    out_bank <= read_context[0];
    out_tag <= read_context;
    out_id <= issue_id;
  end

  // Count the event once its last word has been formed
  // The next readout begins two cycles after the last issue at the earliest,
  // so clearing the flag there cannot meet a word of this event.
  always_ff @(posedge clk) begin
    if (reset) begin
      missing_any <= 1'b0;
      event_done <= 1'b0;
      event_timed_out <= 1'b0;
    end else begin
      event_done <= out_pending && out_last;
      event_timed_out <= out_pending && out_last && (missing_any || !out_finished);
      if (read_begin) begin
        missing_any <= 1'b0;
      end else if (out_pending) begin
        missing_any <= missing_any || !out_finished;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_finished) begin
      res_data <= bank_read_data[out_bank];
    end else begin
      res_data <= {2'b00, out_tag, out_id, 6'd0, 1'b0, 1'b1, 108'd0};
    end
  end

endmodule
