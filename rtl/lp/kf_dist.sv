// Cluster distributor
// Replaces the release's kf_dist in the power build. The decision and the measurements wait for the engines
// in clock-gated rows instead of shifting register chains.

module kf_dist (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   in_valid,
  input  logic [15:0]  in_tag,
  input  logic [23:0]  in_id,
  input  logic [23:0]  in_layer,
  input  logic [71:0]  in_zx,
  input  logic [71:0]  in_zy,
  input  logic [55:0]  in_variance,
  input  logic [3:0]   in_no_measurement,

  output logic [15:0]  meas_valid,
  output logic [255:0] meas_data,
  output logic [23:0]  meas_id,
  output logic [7:0]   meas_tag,

  output logic [2:0]   dropped_words,

  output logic [3:0]   request_valid,
  output logic [23:0]  request_layer,
  output logic [3:0]   request_parity,
  output logic [3:0]   request_tag1,

  output logic [1:0]   event_start,
  output logic [1:0]   event_close,
  output logic [7:0]   event_tag,
  output logic [127:0] event_opened
);

  // Stages of a word on its way to the engines behind the decision
  localparam int DELAY = 8;

  // Discard phases after reset
  typedef enum logic [1:0] {
    SEEK,
    ARMED,
    RUN
  } phase_t;

  phase_t     phase;
  logic [3:0] first_tag;
  logic       discarding;

  // Event state of each parity
  logic [1:0] open_valid;
  logic [3:0] open_tag [2];
  logic [1:0] closed;
  logic [6:0] opened_count [2];
  logic [1:0] turn [2];
  logic [63:0] opened [2];

  // Assignment table
  logic [127:0] entry_valid;
  logic [5:0]   entry_next [128];
  logic [1:0]   entry_engine [128];
  logic [3:0]   entry_slot [128];

  // Decisions of the last cycle, written to the table in this one
  logic [3:0] written_accept;
  logic [3:0] written_opener;
  logic [3:0] written_start;
  logic [6:0] written_key [4];
  logic [5:0] written_layer [4];
  logic [3:0] written_tag1;
  logic [5:0] written_next [4];
  logic [1:0] written_engine [4];
  logic [3:0] written_slot [4];
  logic [3:0] written_open;
  logic [1:0] written_clear;

  // Keep the openers that no later start of their parity clears
  always_comb begin
    written_clear = '0;
    for (int k = 0; k < 4; k++) begin
      written_open[k] = written_opener[k];
      for (int j = k + 1; j < 4; j++) begin
        if (written_start[j] && written_key[j][6] == written_key[k][6]) begin
          written_open[k] = 1'b0;
        end
      end
      if (written_start[k]) begin
        written_clear[written_key[k][6]] = 1'b1;
      end
    end
  end

  // Forward the decisions not yet in the table
  // The table is written a cycle after the decision, so a lookup made in
  // either stage can miss the decision of the cycle before.
  typedef struct packed {
    logic       valid;
    logic [5:0] next;
    logic [1:0] engine;
    logic [3:0] slot;
  } entry_t;

  function automatic entry_t forward(entry_t stored, logic [6:0] key,
                                     logic [3:0] accept, logic [3:0] open,
                                     logic [1:0] clear, logic [6:0] keys [4],
                                     logic [5:0] nexts [4], logic [1:0] engines [4],
                                     logic [3:0] slots [4]);
    entry_t result;
    result = stored;
    if (clear[key[6]]) begin
      result.valid = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      if (accept[j] && keys[j] == key) begin
        result.next = nexts[j];
        result.engine = engines[j];
        result.slot = slots[j];
      end
      if (open[j] && keys[j] == key) begin
        result.valid = 1'b1;
      end
    end
    return result;
  endfunction

  // Look up the four words
  logic [6:0] in_key [4];
  entry_t     in_entry [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_key[k] = {in_tag[4*k], in_id[6*k +: 6]};
      in_entry[k] = forward({entry_valid[in_key[k]], entry_next[in_key[k]],
                             entry_engine[in_key[k]], entry_slot[in_key[k]]},
                            in_key[k], written_accept, written_open, written_clear,
                            written_key, written_next, written_engine, written_slot);
    end
  end

  // Register the words with their entries
  logic [3:0]  word_valid;
  logic [3:0]  word_tag [4];
  logic [5:0]  word_layer [4];
  logic [6:0]  key [4];
  entry_t      word_entry [4];
  logic [3:0]  same_key [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      word_tag[k] <= in_tag[4*k +: 4];
      word_layer[k] <= in_layer[6*k +: 6];
      key[k] <= in_key[k];
      word_entry[k] <= in_entry[k];
      for (int i = 0; i < 4; i++) begin
        same_key[k][i] <= (in_key[i] == in_key[k]);
      end
    end
  end

  // Bring the entries up to date with the decisions of the last cycle
  logic       lookup_valid [4];
  logic [5:0] lookup_next [4];
  logic [1:0] lookup_engine [4];
  logic [3:0] lookup_slot [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_t current;
      current = forward(word_entry[k], key[k], written_accept, written_open, written_clear,
                        written_key, written_next, written_engine, written_slot);
      lookup_valid[k] = current.valid;
      lookup_next[k] = current.next;
      lookup_engine[k] = current.engine;
      lookup_slot[k] = current.slot;
    end
  end

  // Judge the words in stream order
  phase_t      phase_next;
  logic [3:0]  first_tag_next;
  logic        discarding_next;
  logic [1:0]  open_valid_next;
  logic [3:0]  open_tag_next [2];
  logic [1:0]  closed_next;
  logic [6:0]  opened_count_next [2];
  logic [1:0]  turn_next [2];
  logic [1:0]  started;
  logic [1:0]  start_pulse;
  logic [1:0]  close_pulse;

  logic [3:0]  accept;
  logic [3:0]  opens;
  logic [3:0]  starts;
  logic [3:0]  drop;
  logic [1:0]  engine [4];
  logic [3:0]  slot [4];

  always_comb begin
    phase_next = phase;
    first_tag_next = first_tag;
    discarding_next = discarding || (phase != RUN);
    open_valid_next = open_valid;
    open_tag_next = open_tag;
    closed_next = closed;
    opened_count_next = opened_count;
    turn_next = turn;
    started = '0;
    accept = '0;
    opens = '0;
    starts = '0;
    start_pulse = '0;
    close_pulse = '0;

    for (int k = 0; k < 4; k++) begin
      logic       parity;
      logic [3:0] tag;
      logic [5:0] layer;
      logic       first_layer;
      logic       running;
      logic       start;
      logic       tag_open;
      logic       hit;
      logic       opener;
      logic       follower;

      parity = word_tag[k][0];
      tag = word_tag[k];
      layer = word_layer[k];
      first_layer = word_valid[k] && (layer == 6'd0);
      running = (phase_next == RUN);

      // Start an event, or the first one allowed after reset
      start = first_layer && !started[parity] && (running
          ? (!open_valid_next[parity] || tag != open_tag_next[parity])
          : (phase_next == ARMED && tag == first_tag_next + 4'd1));
      if (!running && !start && first_layer && phase_next == SEEK) begin
        phase_next = ARMED;
        first_tag_next = tag;
      end
      // Late words of the discarded event are not counted as drops
      if (start && running && parity == first_tag_next[0]) begin
        discarding_next = 1'b0;
      end
      if (start) begin
        phase_next = RUN;
        started[parity] = 1'b1;
        start_pulse[parity] = 1'b1;
        open_valid_next[parity] = 1'b1;
        open_tag_next[parity] = tag;
        closed_next[parity] = 1'b0;
        opened_count_next[parity] = '0;
        // The event's clusters take the engines in turn from the one after the last cluster of the
        // previous event
        turn_next[parity] = turn_next[!parity];
        if (open_valid_next[!parity]) begin
          closed_next[!parity] = 1'b1;
          close_pulse[!parity] = 1'b1;
        end
      end

      // A second word of one entry in one cycle is dropped
      hit = 1'b0;
      for (int i = 0; i < k; i++) begin
        if (accept[i] && same_key[k][i]) begin
          hit = 1'b1;
        end
      end

      tag_open = open_valid_next[parity] && (tag == open_tag_next[parity]);
      opener = start || (running && first_layer && tag_open && !hit
          && !closed_next[parity] && !(lookup_valid[k] && !started[parity]));
      follower = running && word_valid[k] && (layer != 6'd0) && (layer < 6'(kf_pkg::LAYERS))
          && tag_open && !hit && lookup_valid[k] && !started[parity]
          && (lookup_next[k] == layer);

      accept[k] = opener || follower;
      opens[k] = opener;
      starts[k] = start;
      drop[k] = running && word_valid[k] && !accept[k]
          && !(discarding_next && tag == first_tag_next);

      // Assign an opener to the next engine in turn, and the engine's next slot of the event
      if (opener) begin
        engine[k] = turn_next[parity];
        slot[k] = opened_count_next[parity][5:2];
        opened_count_next[parity] = opened_count_next[parity] + 7'd1;
        turn_next[parity] = turn_next[parity] + 2'd1;
      end else begin
        engine[k] = lookup_engine[k];
        slot[k] = lookup_slot[k];
      end
    end
  end

  // Update the event state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= SEEK;
      first_tag <= '0;
      discarding <= 1'b0;
      open_valid <= '0;
      closed <= '0;
      for (int p = 0; p < 2; p++) begin
        open_tag[p] <= '0;
        opened_count[p] <= '0;
        turn[p] <= '0;
      end
    end else begin
      phase <= phase_next;
      first_tag <= first_tag_next;
      discarding <= discarding_next;
      open_valid <= open_valid_next;
      closed <= closed_next;
      open_tag <= open_tag_next;
      opened_count <= opened_count_next;
      turn <= turn_next;
    end
  end

  // Register the decision for the table write
  always_ff @(posedge clk) begin
    if (reset) begin
      written_accept <= '0;
      written_opener <= '0;
      written_start <= '0;
    end else begin
      written_accept <= accept;
      written_opener <= opens;
      written_start <= starts;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      written_key[k] <= key[k];
      written_layer[k] <= word_layer[k];
      written_tag1[k] <= word_tag[k][1];
      written_next[k] <= word_layer[k] + 6'd1;
      written_engine[k] <= engine[k];
      written_slot[k] <= slot[k];
    end
  end

  // Valid bits of the table
  logic [127:0] entry_valid_next;

  always_comb begin
    entry_valid_next = entry_valid;
    for (int p = 0; p < 2; p++) begin
      if (written_clear[p]) begin
        entry_valid_next[64*p +: 64] = '0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (written_open[k]) begin
        entry_valid_next[written_key[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // Opened masks behind a clock gate for each parity
  for (genvar p = 0; p < 2; p++) begin : g_opened
    logic        gated_clk;
    logic        change;
    logic [63:0] mask_next;
    logic [63:0] mask;

    always_comb begin
      change = written_clear[p];
      mask_next = written_clear[p] ? 64'd0 : mask;
      for (int k = 0; k < 4; k++) begin
        if (written_open[k] && written_key[k][6] == 1'(p)) begin
          change = 1'b1;
          mask_next[written_key[k][5:0]] = 1'b1;
        end
      end
    end

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(change),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        mask <= '0;
      end else begin
        mask <= mask_next;
      end
    end

    assign opened[p] = mask;
  end

  // Table entries behind a clock gate each
  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic gated_clk;
    logic [3:0] write;
    logic [5:0] write_next;
    logic [1:0] write_engine;
    logic [3:0] write_slot;

    always_comb begin
      write_next = '0;
      write_engine = '0;
      write_slot = '0;
      for (int k = 0; k < 4; k++) begin
        write[k] = written_accept[k] && (written_key[k] == 7'(e));
        if (write[k]) begin
          write_next = written_next[k];
          write_engine = written_engine[k];
          write_slot = written_slot[k];
        end
      end
    end

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(write != 4'd0),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [5:0] stored_next;
    logic [1:0] stored_engine;
    logic [3:0] stored_slot;

    always_ff @(posedge gated_clk) begin
      stored_next <= write_next;
      stored_engine <= write_engine;
      stored_slot <= write_slot;
    end

    assign entry_next[e] = stored_next;
    assign entry_engine[e] = stored_engine;
    assign entry_slot[e] = stored_slot;
  end

  // The first valid stage is read from the registered decision, to keep the decision path short
  logic [15:0] lane_valid_first;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        lane_valid_first[4*e + k] = written_accept[k] && (written_engine[k] == 2'(e));
      end
    end
  end

  // Carry the decision in gated rows
  // The table-write registers already hold each word's key, layer, tag and slot, so the rows are fed from
  // them. The valid bits enter as zero during reset, so the rows clear.
  logic [87:0] decision_in;
  logic [87:0] decision_out;

  always_comb begin
    decision_in[15:0] = reset ? 16'd0 : lane_valid_first;
    for (int k = 0; k < 4; k++) begin
      decision_in[16 + 18*k +: 18] = {written_tag1[k], written_slot[k], written_layer[k], written_key[k]};
    end
  end

  kf_delay #(
    .WIDTH(88),
    .DEPTH(DELAY - 2)
  ) u_decision_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in(decision_in),
    .data_out(decision_out)
  );

  // Carry the measurements from the port in gated rows
  logic [211:0] measurement_in;
  logic [211:0] measurement_out;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      measurement_in[53*k +: 53] = {in_no_measurement[k], in_tag[4*k + 2 +: 2], in_variance[14*k +: 14],
                                    in_zy[18*k +: 18], in_zx[18*k +: 18]};
    end
  end

  kf_delay #(
    .WIDTH(212),
    .DEPTH(DELAY)
  ) u_measurement_line (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .data_in(measurement_in),
    .data_out(measurement_out)
  );

  // Register the words for the engines
  logic [15:0] lane_valid;
  logic [5:0]  lane_id [4];
  logic [1:0]  lane_tag_high [4];
  logic        lane_no_measurement [4];
  logic [1:0]  lane_tag_low [4];
  logic [3:0]  lane_slot [4];
  logic [5:0]  lane_layer [4];
  logic [13:0] lane_variance [4];
  logic [17:0] lane_zy [4];
  logic [17:0] lane_zx [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= decision_out[15:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      {lane_tag_low[k][1], lane_slot[k], lane_layer[k], lane_tag_low[k][0], lane_id[k]}
          <= decision_out[16 + 18*k +: 18];
      {lane_no_measurement[k], lane_tag_high[k], lane_variance[k], lane_zy[k], lane_zx[k]}
          <= measurement_out[53*k +: 53];
    end
  end

  assign meas_valid = lane_valid;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign meas_data[64*k +: 64] = {lane_no_measurement[k], lane_tag_low[k], 1'b0, lane_slot[k], lane_layer[k],
                                    lane_variance[k], lane_zy[k], lane_zx[k]};
    assign meas_id[6*k +: 6] = lane_id[k];
    assign meas_tag[2*k +: 2] = lane_tag_high[k];
  end

  // Ask for the broadcast of a layer on its first word
  // The request follows the decision by a cycle to keep it off the decision
  // path, and DELAY covers that cycle.
  logic [35:0] requested [2];
  logic [35:0] requested_next [2];
  logic [3:0]  request;

  always_comb begin
    requested_next = requested;
    for (int k = 0; k < 4; k++) begin
      logic parity;

      parity = written_key[k][6];
      if (written_start[k]) begin
        requested_next[parity] = '0;
      end
      request[k] = 1'b0;
      if (written_accept[k] && written_layer[k] < 6'(kf_pkg::LAYERS)) begin
        request[k] = !requested_next[parity][written_layer[k]];
        requested_next[parity][written_layer[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      requested[0] <= '0;
      requested[1] <= '0;
    end else begin
      requested <= requested_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      request_layer[6*k +: 6] <= written_layer[k];
      request_parity[k] <= written_key[k][6];
      request_tag1[k] <= written_tag1[k];
    end
  end

  // Report drops and broadcasts
  // The drop count lags the decision by a cycle, to keep the adder off the decision path.
  logic [3:0] drop_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_held <= '0;
      dropped_words <= '0;
      request_valid <= '0;
    end else begin
      drop_held <= drop;
      dropped_words <= 3'(drop_held[0]) + 3'(drop_held[1]) + 3'(drop_held[2]) + 3'(drop_held[3]);
      request_valid <= request;
    end
  end

  // Report events in step with the opened masks
  logic [1:0] start_held;
  logic [1:0] close_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_held <= '0;
      close_held <= '0;
      event_start <= '0;
      event_close <= '0;
    end else begin
      start_held <= start_pulse;
      close_held <= close_pulse;
      event_start <= start_held;
      event_close <= close_held;
    end
  end

  always_ff @(posedge clk) begin
    event_tag <= {open_tag[1], open_tag[0]};
  end

  assign event_opened = {opened[1], opened[0]};

endmodule
