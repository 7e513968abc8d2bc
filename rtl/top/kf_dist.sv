// Cluster distributor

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
  localparam int DELAY = 6;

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
  logic [35:0] requested [2];
  logic [63:0] opened [2];

  // Assignment table
  logic [127:0] entry_valid;
  logic [5:0]   entry_next [128];
  logic [1:0]   entry_engine [128];
  logic [3:0]   entry_slot [128];

  // Look up the four words
  logic [6:0] key [4];
  logic       lookup_valid [4];
  logic [5:0] lookup_next [4];
  logic [1:0] lookup_engine [4];
  logic [3:0] lookup_slot [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      key[k] = {in_tag[4*k], in_id[6*k +: 6]};
      lookup_valid[k] = entry_valid[key[k]];
      lookup_next[k] = entry_next[key[k]];
      lookup_engine[k] = entry_engine[key[k]];
      lookup_slot[k] = entry_slot[key[k]];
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
  logic [35:0] requested_next [2];
  logic [63:0] opened_next [2];
  logic [127:0] entry_valid_next;
  logic [1:0]  started;
  logic [1:0]  start_pulse;
  logic [1:0]  close_pulse;

  logic [3:0]  accept;
  logic [3:0]  drop;
  logic [3:0]  request;
  logic [1:0]  engine [4];
  logic [3:0]  slot [4];
  logic [5:0]  next_layer [4];

  always_comb begin
    phase_next = phase;
    first_tag_next = first_tag;
    discarding_next = discarding || (phase != RUN);
    open_valid_next = open_valid;
    open_tag_next = open_tag;
    closed_next = closed;
    opened_count_next = opened_count;
    requested_next = requested;
    opened_next = opened;
    entry_valid_next = entry_valid;
    started = '0;
    accept = '0;
    start_pulse = '0;
    close_pulse = '0;

    for (int k = 0; k < 4; k++) begin
      logic       parity;
      logic [3:0] tag;
      logic [5:0] id;
      logic [5:0] layer;
      logic       first_layer;
      logic       running;
      logic       start;
      logic       tag_open;
      logic       hit;
      logic       opener;
      logic       follower;

      parity = in_tag[4*k];
      tag = in_tag[4*k +: 4];
      id = in_id[6*k +: 6];
      layer = in_layer[6*k +: 6];
      first_layer = in_valid[k] && (layer == 6'd0);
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
        requested_next[parity] = '0;
        opened_next[parity] = '0;
        entry_valid_next[64*parity +: 64] = '0;
        if (open_valid_next[!parity]) begin
          closed_next[!parity] = 1'b1;
          close_pulse[!parity] = 1'b1;
        end
      end

      // A second word of one entry in one cycle is dropped
      hit = 1'b0;
      for (int i = 0; i < k; i++) begin
        if (accept[i] && key[i] == key[k]) begin
          hit = 1'b1;
        end
      end

      tag_open = open_valid_next[parity] && (tag == open_tag_next[parity]);
      opener = start || (running && first_layer && tag_open && !hit
          && !closed_next[parity] && !(lookup_valid[k] && !started[parity]));
      follower = running && in_valid[k] && (layer != 6'd0) && (layer < 6'(kf_pkg::LAYERS))
          && tag_open && !hit && lookup_valid[k] && !started[parity]
          && (lookup_next[k] == layer);

      accept[k] = opener || follower;
      drop[k] = running && in_valid[k] && !accept[k]
          && !(discarding_next && tag == first_tag_next);
      next_layer[k] = layer + 6'd1;

      // Assign an opener to the engine with the fewest clusters
      if (opener) begin
        engine[k] = opened_count_next[parity][1:0];
        slot[k] = opened_count_next[parity][5:2];
        opened_count_next[parity] = opened_count_next[parity] + 7'd1;
        opened_next[parity][id] = 1'b1;
        entry_valid_next[key[k]] = 1'b1;
      end else begin
        engine[k] = lookup_engine[k];
        slot[k] = lookup_slot[k];
      end

      // Ask for the broadcast of a layer on its first word
      request[k] = 1'b0;
      if (accept[k] && layer < 6'(kf_pkg::LAYERS)) begin
        request[k] = !requested_next[parity][layer];
        requested_next[parity][layer] = 1'b1;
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
      entry_valid <= '0;
      for (int p = 0; p < 2; p++) begin
        open_tag[p] <= '0;
        opened_count[p] <= '0;
        requested[p] <= '0;
      end
    end else begin
      phase <= phase_next;
      first_tag <= first_tag_next;
      discarding <= discarding_next;
      open_valid <= open_valid_next;
      closed <= closed_next;
      entry_valid <= entry_valid_next;
      open_tag <= open_tag_next;
      opened_count <= opened_count_next;
      requested <= requested_next;
    end
  end

  // Opened masks behind a clock gate for each parity
  for (genvar p = 0; p < 2; p++) begin : g_opened
    logic gated_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(opened_next[p] != opened[p]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [63:0] mask;

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        mask <= '0;
      end else begin
        mask <= opened_next[p];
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
        write[k] = accept[k] && (key[k] == 7'(e));
        if (write[k]) begin
          write_next = next_layer[k];
          write_engine = engine[k];
          write_slot = slot[k];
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

  // Register the decision
  logic [15:0] lane_valid [DELAY];
  logic [kf_pkg::MEAS_WIDTH-1:0] lane_word [DELAY][4];
  logic [5:0]  lane_id [DELAY][4];
  logic [1:0]  lane_tag [DELAY][4];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < DELAY; s++) begin
        lane_valid[s] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < 4; k++) begin
          lane_valid[0][4*e + k] <= accept[k] && (engine[k] == 2'(e));
        end
      end
      for (int s = 1; s < DELAY; s++) begin
        lane_valid[s] <= lane_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      lane_word[0][k] <= {in_no_measurement[k], in_tag[4*k +: 2], {1'b0, slot[k]},
                          in_layer[6*k +: 6], in_variance[14*k +: 14],
                          in_zy[18*k +: 18], in_zx[18*k +: 18]};
      lane_id[0][k] <= in_id[6*k +: 6];
      lane_tag[0][k] <= in_tag[4*k + 2 +: 2];
    end
    for (int s = 1; s < DELAY; s++) begin
      lane_word[s] <= lane_word[s-1];
      lane_id[s] <= lane_id[s-1];
      lane_tag[s] <= lane_tag[s-1];
    end
  end

  assign meas_valid = lane_valid[DELAY-1];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign meas_data[64*k +: 64] = lane_word[DELAY-1][k];
    assign meas_id[6*k +: 6] = lane_id[DELAY-1][k];
    assign meas_tag[2*k +: 2] = lane_tag[DELAY-1][k];
  end

  // Report drops, broadcasts and events
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_words <= '0;
      request_valid <= '0;
      event_start <= '0;
      event_close <= '0;
    end else begin
      dropped_words <= 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);
      request_valid <= request;
      event_start <= start_pulse;
      event_close <= close_pulse;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      request_layer[6*k +: 6] <= in_layer[6*k +: 6];
      request_parity[k] <= in_tag[4*k];
      request_tag1[k] <= in_tag[4*k + 1];
    end
  end

  assign event_tag = {open_tag[1], open_tag[0]};
  assign event_opened = {opened[1], opened[0]};

endmodule
