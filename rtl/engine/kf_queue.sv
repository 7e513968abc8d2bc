// Measurement queue

module kf_queue #(
  parameter int STAGE_DEPTH = kf_pkg::STAGE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         err_clear,
  input  logic [3:0]   meas_valid,
  input  logic [255:0] meas_data,
  input  logic [3:0]   head_waiting,
  input  logic [3:0]   issue_take,
  output logic [3:0]   head_valid,
  output logic [255:0] head_word,
  output logic [3:0]   head_expired,
  output logic [1:0]   error
);

  localparam int ParityBit = 61;
  localparam int StageBits = $clog2(STAGE_DEPTH);

  // Register the input lanes
  logic [3:0]  input_valid;
  logic [63:0] input_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= meas_valid;
    end
  end

  // Load each input word only when it is valid, in the power build
  // Idle lanes carry other data, which would toggle the staging rows' inputs. The release leaves each gate
  // unloaded, as the issue unit does with its broadcast gate. The power build keeps each word in a register
  // of its own, because the array written on four clocks would read as a memory that no check can map.
  for (genvar k = 0; k < 4; k++) begin : g_input
    logic gated_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(meas_valid[k]),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    if (kf_pkg::GATED_INPUTS) begin : g_gated
      logic [63:0] word;

      always_ff @(posedge gated_clk) begin
        word <= meas_data[64*k +: 64];
      end

      assign input_word[k] = word;
    end else begin : g_free
      always_ff @(posedge clk) begin
        input_word[k] <= meas_data[64*k +: 64];
      end
    end
  end

  // Staging FIFO: place the valid lanes in lane order
  logic [StageBits-1:0] stage_write;
  logic [StageBits-1:0] stage_read;
  logic [StageBits:0]   stage_count;
  logic [StageBits:0]   stage_free;
  logic [2:0]           rank [4];
  logic [3:0]           accept;
  logic [2:0]           accept_count;
  logic                 stage_pop;

  assign stage_free = (StageBits + 1)'(STAGE_DEPTH) - stage_count;
  assign stage_pop = (stage_count != '0);

  always_comb begin
    rank[0] = '0;
    for (int k = 1; k < 4; k++) begin
      rank[k] = rank[k-1] + 3'(input_valid[k-1]);
    end
    accept_count = '0;
    for (int k = 0; k < 4; k++) begin
      accept[k] = input_valid[k] && ((StageBits + 1)'(rank[k]) < stage_free);
      accept_count = accept_count + 3'(accept[k]);
    end
  end

  logic [63:0] stage_data [STAGE_DEPTH];

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_stage
    logic        entry_write;
    logic [63:0] entry_input;
    logic [63:0] entry;
    logic        entry_clk;

    always_comb begin
      entry_write = 1'b0;
      entry_input = input_word[0];
      for (int k = 0; k < 4; k++) begin
        if (accept[k] && (stage_write + StageBits'(rank[k]) == StageBits'(e))) begin
          entry_write = 1'b1;
          entry_input = input_word[k];
        end
      end
    end

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_input;
    end

    assign stage_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_count <= '0;
    end else begin
      stage_write <= stage_write + StageBits'(accept_count);
      stage_read <= stage_read + StageBits'(stage_pop);
      stage_count <= stage_count + (StageBits + 1)'(accept_count) - (StageBits + 1)'(stage_pop);
    end
  end

  // Move the oldest staged word into its ring
  // A word for a full ring is dropped so that the other ring keeps moving.
  logic [63:0] stage_head;
  logic        stage_ring;
  logic [6:0]  ring_write [2];
  logic [6:0]  ring_read [2];
  logic [6:0]  ring_count [2];
  logic        queue_write;
  logic        ring_overflow;

  assign stage_head = stage_data[stage_read];
  assign stage_ring = stage_head[ParityBit];
  assign ring_count[0] = ring_write[0] - ring_read[0];
  assign ring_count[1] = ring_write[1] - ring_read[1];
  assign queue_write = stage_pop && !ring_count[stage_ring][6];
  assign ring_overflow = stage_pop && ring_count[stage_ring][6];

  // Refill the head buffers
  // A ring is read when its head buffer will have room for the word one
  // cycle after the read, counting this cycle's issue and arrival.
  logic [1:0] arriving;
  logic [1:0] take_ring;
  logic [1:0] want_read;
  logic       read_ring;
  logic       last_read_ring;
  logic       queue_read;
  logic [1:0] settled [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      take_ring[r] = issue_take[2*r] || issue_take[2*r+1];
      settled[r] = 2'(head_valid[2*r]) + 2'(head_valid[2*r+1]) + 2'(arriving[r]) - 2'(take_ring[r]);
      want_read[r] = (ring_count[r] != '0) && (settled[r] <= 2'd1);
    end
  end

  assign read_ring = (want_read == 2'b11) ? !last_read_ring : want_read[1];
  assign queue_read = |want_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write[0] <= '0;
      ring_write[1] <= '0;
      ring_read[0] <= '0;
      ring_read[1] <= '0;
      arriving <= '0;
      last_read_ring <= 1'b0;
    end else begin
      if (queue_write) begin
        ring_write[stage_ring] <= ring_write[stage_ring] + 7'd1;
      end
      if (queue_read) begin
        ring_read[read_ring] <= ring_read[read_ring] + 7'd1;
        last_read_ring <= read_ring;
      end
      arriving[0] <= queue_read && !read_ring;
      arriving[1] <= queue_read && read_ring;
    end
  end

  logic [63:0] read_data;

  kf_queue_ram u_ram (
    .clk(clk),
    .write_enable(queue_write),
    .write_address({stage_ring, ring_write[stage_ring][5:0]}),
    .write_data(stage_head),
    .read_enable(queue_read),
    .read_address({read_ring, ring_read[read_ring][5:0]}),
    .read_data(read_data)
  );

  // Head buffers, two words for each ring, oldest at the even index
  logic [63:0] head_data [4];
  logic [6:0]  head_wait [4];
  logic [63:0] next_data [4];
  logic [6:0]  next_wait [4];
  logic [3:0]  next_valid;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic       keep_old;
      logic       keep_young;
      logic [6:0] wait_old;
      logic [6:0] wait_young;

      keep_old = head_valid[2*r] && !issue_take[2*r];
      keep_young = head_valid[2*r+1] && !issue_take[2*r+1];
      wait_old = head_wait[2*r] + 7'(head_waiting[2*r] && !head_expired[2*r]);
      wait_young = head_wait[2*r+1] + 7'(head_waiting[2*r+1] && !head_expired[2*r+1]);

      next_valid[2*r] = keep_old || keep_young || arriving[r];
      if (keep_old) begin
        next_data[2*r] = head_data[2*r];
        next_wait[2*r] = wait_old;
      end else if (keep_young) begin
        next_data[2*r] = head_data[2*r+1];
        next_wait[2*r] = wait_young;
      end else begin
        next_data[2*r] = read_data;
        next_wait[2*r] = '0;
      end

      next_valid[2*r+1] = (keep_old && keep_young) || ((keep_old || keep_young) && arriving[r]);
      if (keep_old && keep_young) begin
        next_data[2*r+1] = head_data[2*r+1];
        next_wait[2*r+1] = wait_young;
      end else begin
        next_data[2*r+1] = read_data;
        next_wait[2*r+1] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      for (int h = 0; h < 4; h++) begin
        head_wait[h] <= '0;
      end
    end else begin
      head_valid <= next_valid;
      for (int h = 0; h < 4; h++) begin
        head_wait[h] <= next_wait[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      head_data[h] <= next_data[h];
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      head_word[64*h +: 64] = head_data[h];
      head_expired[h] = head_wait[h][6];
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (err_clear ? 2'b00 : error) | {ring_overflow, |(input_valid & ~accept)};
    end
  end

endmodule
