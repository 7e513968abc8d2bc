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
  logic [1:0] result_context;

  assign result_tag = result_data[125:122];
  assign result_id = result_data[121:116];
  assign result_context = result_tag[1:0];

  // Event contexts, one for each low tag pair
  logic [3:0]  active;
  logic [3:0]  live;
  logic [3:0]  closed;
  logic [3:0]  reading;
  logic [3:0]  context_tag [4];
  logic [15:0] timer [4];
  logic [63:0] opened [4];
  logic [63:0] finished [4];

  logic write_result;

  assign write_result = result_valid && active[result_context] && !reading[result_context]
      && (context_tag[result_context] == result_tag);

  // Start order of the events
  logic [1:0] order [4];
  logic [1:0] head;
  logic [2:0] count;
  logic       pop;

  logic [1:0] start_context [2];
  logic [1:0] push;
  logic [1:0] push_offset [2];
  logic [2:0] push_total;

  always_comb begin
    push_total = '0;
    for (int p = 0; p < 2; p++) begin
      start_context[p] = event_tag[4*p +: 2];
      push[p] = event_start[p] && !active[start_context[p]];
      push_offset[p] = 2'(push_total);
      push_total = push_total + 3'(push[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (push[p]) begin
        order[2'(head + 2'(count) + push_offset[p])] <= start_context[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      count <= count + push_total - 3'(pop);
    end
  end

  // Keep the context state
  logic [1:0] read_context;
  logic       read_begin;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      live <= '0;
      closed <= '0;
      reading <= '0;
      for (int c = 0; c < 4; c++) begin
        context_tag[c] <= '0;
        timer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (timer[c] != 16'hFFFF) begin
          timer[c] <= timer[c] + 16'd1;
        end
        if (event_close[c % 2] && live[c]) begin
          closed[c] <= 1'b1;
        end
        if (event_start[c % 2]) begin
          live[c] <= 1'b0;
        end
      end
      if (read_begin) begin
        reading[read_context] <= 1'b1;
      end
      if (pop) begin
        active[read_context] <= 1'b0;
        reading[read_context] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (event_start[p]) begin
          active[start_context[p]] <= 1'b1;
          live[start_context[p]] <= 1'b1;
          closed[start_context[p]] <= 1'b0;
          reading[start_context[p]] <= 1'b0;
          context_tag[start_context[p]] <= event_tag[4*p +: 4];
          timer[start_context[p]] <= '0;
        end
      end
    end
  end

  // Opened and finished masks behind a clock gate for each context
  for (genvar c = 0; c < 4; c++) begin : g_context
    logic        opened_clk;
    logic        finished_clk;
    logic        starting;
    logic        copying;
    logic        finishing;
    logic [63:0] source;

    assign starting = event_start[c % 2] && (start_context[c % 2] == 2'(c));
    assign source = event_opened[64*(c % 2) +: 64];
    // Skip the cycle in which the parity's next event starts, because the
    // source already holds that event's mask while live is still set.
    assign copying = starting || (live[c] && !event_start[c % 2] && !reading[c]
        && source != opened[c]);
    assign finishing = starting || (write_result && result_context == 2'(c));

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
      if (reset || starting) begin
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
  logic [3:0] complete;
  logic [3:0] expired;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      complete[c] = closed[c] && ((opened[c] & ~finished[c]) == 64'd0);
      expired[c] = (timer[c] >= timeout_held);
    end
  end

  assign read_context = order[head];
  assign read_begin = (count != 3'd0) && active[read_context] && !reading[read_context]
      && (complete[read_context] || expired[read_context]);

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

  assign bank_busy = write_result && (result_context[0] == read_context[0]);
  assign issue = reading[read_context] && (remaining != 64'd0) && !bank_busy;
  assign last_issue = issue && ((remaining & (remaining - 64'd1)) == 64'd0);

  assign pop = (count != 3'd0) && (!active[read_context]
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

    assign writing = write_result && (result_context[0] == 1'(b));
    assign reading_bank = issue && (read_context[0] == 1'(b));
    assign bank_enable[b] = writing || reading_bank;
    assign bank_write[b] = writing;
    assign bank_address[b] = writing ? {result_tag[1], result_id}
                                     : {context_tag[read_context][1], issue_id};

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
    out_tag <= context_tag[read_context];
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
