// Issue stage and parameter cache

module kf_issue #(
  parameter int LANES = kf_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  err_clear,
  input  logic [3:0]            meas_valid,
  input  logic [255:0]          meas_data,
  input  logic [23:0]           meas_id,
  input  logic [7:0]            meas_tag,
  input  logic                  par_valid,
  input  logic                  par_parity,
  input  logic                  par_tag1,
  input  logic [5:0]            par_layer,
  input  logic [15:0]           par_spacing,
  input  logic [31:0]           par_spacing_sq,
  input  logic [15:0]           par_threshold,
  input  logic [31:0]           par_noise_x,
  input  logic [31:0]           par_noise_y,
  input  logic [31:0]           par_init_x,
  input  logic [31:0]           par_init_y,
  input  logic [3:0]            head_valid,
  input  logic [255:0]          head_word,
  input  logic [3:0]            head_expired,
  output logic [3:0]            head_waiting,
  output logic [3:0]            issue_take,
  input  logic                  result_room,
  output logic                  result_reserve,
  input  logic                  release_valid,
  input  logic [5:0]            release_address,
  output logic                  read_valid,
  output logic [5:0]            read_address,
  output logic                  update_valid,
  output logic                  update_pass,
  output logic [5:0]            update_layer,
  output logic [5:0]            update_address,
  output logic [1:0]            update_tag,
  output logic                  update_measured,
  output logic [18*LANES-1:0]   update_measurement,
  output logic [13:0]           update_variance,
  output logic [15:0]           update_spacing,
  output logic [31:0]           update_spacing_sq,
  output logic [15:0]           update_threshold,
  output logic [32*LANES-1:0]   update_noise,
  output logic [32*LANES-1:0]   update_initial,
  input  logic [6:0]            lookup_index,
  output logic [5:0]            lookup_id,
  output logic [1:0]            lookup_tag,
  output logic                  error
);

  typedef struct packed {
    logic [15:0] spacing;
    logic [31:0] spacing_sq;
    logic [15:0] threshold;
    logic [31:0] noise_x;
    logic [31:0] noise_y;
    logic [31:0] init_x;
    logic [31:0] init_y;
  } params_t;

  // Register the broadcast
  logic       broadcast_valid;
  logic [3:0] broadcast_index;
  logic [6:0] broadcast_key;
  params_t    broadcast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= par_valid;
    end
  end

  // Load the broadcast only when it is valid, in the power build
  // The port carries other data between broadcasts, which would toggle the inputs of every cache row. The
  // release clocks the register directly and leaves the gate unloaded for synthesis to remove. A generate
  // block around the gate would rename its cell in the power build's netlist.
  logic broadcast_gated_clk;
  logic broadcast_clk;

  kf_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(par_valid),
    .reset(!rst_n),
    .scan_en(scan_en),
    .gated_clk(broadcast_gated_clk)
  );

  assign broadcast_clk = kf_pkg::GATED_INPUTS ? broadcast_gated_clk : clk;

  always_ff @(posedge broadcast_clk) begin
    broadcast_index <= {par_parity, par_layer[2:0]};
    broadcast_key <= {par_tag1, par_layer};
    broadcast.spacing <= par_spacing;
    broadcast.spacing_sq <= par_spacing_sq;
    broadcast.threshold <= par_threshold;
    broadcast.noise_x <= par_noise_x;
    broadcast.noise_y <= par_noise_y;
    broadcast.init_x <= par_init_x;
    broadcast.init_y <= par_init_y;
  end

  // Parameter cache, one entry for each parity and layer modulo 8
  // The key is the second tag bit and the layer.
  params_t    cache [16];
  logic [6:0] cache_key [16];
  logic [15:0] cache_valid;

  for (genvar e = 0; e < 16; e++) begin : g_cache
    logic       entry_clk;
    logic       entry_valid;
    logic [6:0] entry_key;
    params_t    entry;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(broadcast_valid && (broadcast_index == 4'(e))),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_key <= broadcast_key;
      entry <= broadcast;
    end

    assign cache_key[e] = entry_key;
    assign cache[e] = entry;
    assign cache_valid[e] = entry_valid;
  end

  // Issue register
  logic        issue_valid;
  logic        issue_pass;
  logic        issue_ring;
  logic [63:0] issue_word;
  logic [63:0] busy;

  assign read_valid = issue_valid;
  assign read_address = {issue_ring, issue_word[60:56]};

  // Check the four head words
  // The slot just issued is not yet in the busy bits, so it is compared here.
  // A last-layer word waits for a free result entry.
  logic [3:0] hit;
  logic [3:0] ready;
  logic [3:0] last_layer;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [4:0] slot;
      logic [5:0] layer;
      logic [5:0] address;
      logic [3:0] index;
      logic       slot_busy;
      logic       behind_same;

      slot = head_word[64*h+56 +: 5];
      layer = head_word[64*h+50 +: 6];
      address = {1'(h / 2), slot};
      index = {1'(h / 2), layer[2:0]};
      hit[h] = cache_valid[index] && (cache_key[index] == {head_word[64*h+62], layer});
      slot_busy = busy[address] || (issue_valid && (read_address == address));
      behind_same = (h % 2 == 1) && head_valid[h ^ 1] && (head_word[64*(h ^ 1)+56 +: 5] == slot);
      head_waiting[h] = head_valid[h] && !hit[h];
      last_layer[h] = (layer == 6'(kf_pkg::LAYERS - 1));
      ready[h] = head_valid[h] && !slot_busy && (hit[h] || head_expired[h]) && !behind_same
          && (!last_layer[h] || result_room);
    end
  end

  // Pick the oldest ready word, alternating rings
  // With one lane the cycle after an issue carries the y pass of that word.
  logic [1:0] ring_ready;
  logic       issue_open;
  logic       pick_ring;
  logic       pick_young;
  logic       last_ring;
  logic       issue_any;
  logic [1:0] pick;

  assign ring_ready[0] = ready[0] || ready[1];
  assign ring_ready[1] = ready[2] || ready[3];
  assign issue_open = (LANES == 2) || !issue_valid || issue_pass;
  assign pick_ring = (ring_ready == 2'b11) ? !last_ring : ring_ready[1];
  assign pick_young = !ready[{pick_ring, 1'b0}];
  assign pick = {pick_ring, pick_young};
  assign issue_any = issue_open && (ring_ready != 2'b00);

  always_comb begin
    issue_take = '0;
    issue_take[pick] = issue_any;
  end

  assign result_reserve = issue_any && last_layer[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_pass <= 1'b0;
      last_ring <= 1'b0;
    end else if (!issue_open) begin
      issue_pass <= 1'b1;
    end else begin
      issue_valid <= issue_any;
      issue_pass <= 1'b0;
      if (issue_any) begin
        last_ring <= pick_ring;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_open) begin
      issue_ring <= pick_ring;
      issue_word <= head_word[64*pick +: 64];
    end
  end

  // Busy from issue to the last pass write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int a = 0; a < 64; a++) begin
        if (issue_valid && !issue_pass && (read_address == 6'(a))) begin
          busy[a] <= 1'b1;
        end else if (release_valid && (release_address == 6'(a))) begin
          busy[a] <= 1'b0;
        end
      end
    end
  end

  // Read the parameters with the state
  params_t entry;

  assign entry = cache[{issue_ring, issue_word[52:50]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_pass <= issue_pass;
    update_layer <= issue_word[55:50];
    update_address <= read_address;
    update_tag <= issue_word[62:61];
    update_measured <= !issue_word[63];
    update_variance <= issue_word[49:36];
    update_spacing <= entry.spacing;
    update_spacing_sq <= entry.spacing_sq;
    update_threshold <= entry.threshold;
  end

  if (LANES == 2) begin : g_two_lanes
    always_ff @(posedge clk) begin
      update_measurement <= issue_word[35:0];
      update_noise <= {entry.noise_y, entry.noise_x};
      update_initial <= {entry.init_y, entry.init_x};
    end
  end else begin : g_one_lane
    always_ff @(posedge clk) begin
      update_measurement <= issue_pass ? issue_word[35:18] : issue_word[17:0];
      update_noise <= issue_pass ? entry.noise_y : entry.noise_x;
      update_initial <= issue_pass ? entry.init_y : entry.init_x;
    end
  end

  // Cache wait error, set when a word issues without its layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= (!err_clear && error) || (issue_any && !hit[pick]);
    end
  end

  // Register the layer 0 words for the id table
  logic [3:0] id_write;
  logic [6:0] id_index [4];
  logic [7:0] id_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_write <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        id_write[k] <= meas_valid[k] && (meas_data[64*k+50 +: 6] == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      id_index[k] <= {meas_data[64*k+61 +: 2], meas_data[64*k+56 +: 5]};
      id_value[k] <= {meas_tag[2*k +: 2], meas_id[6*k +: 6]};
    end
  end

  // Cluster id and high tag bits, indexed by low tag bits and slot
  logic [7:0] id_table [128];

  for (genvar g = 0; g < 16; g++) begin : g_id
    logic       group_clk;
    logic [7:0] entry_write;
    logic [7:0] entry_value [8];
    logic [7:0] entries [8];

    always_comb begin
      for (int e = 0; e < 8; e++) begin
        entry_write[e] = 1'b0;
        entry_value[e] = id_value[0];
        for (int k = 0; k < 4; k++) begin
          if (id_write[k] && (id_index[k] == 7'(8 * g + e))) begin
            entry_write[e] = 1'b1;
            entry_value[e] = id_value[k];
          end
        end
      end
    end

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(|entry_write),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int e = 0; e < 8; e++) begin
        if (entry_write[e]) begin
          entries[e] <= entry_value[e];
        end
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign id_table[8*g+e] = entries[e];
    end
  end

  assign lookup_id = id_table[lookup_index][5:0];
  assign lookup_tag = id_table[lookup_index][7:6];

endmodule
