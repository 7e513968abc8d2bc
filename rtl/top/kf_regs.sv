// Control and status registers

module kf_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         abandon,

  input  logic         request,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,
  output logic         acknowledge_error,

  output logic         table_request,
  output logic         table_write,
  output logic [5:0]   table_row,
  output logic [2:0]   table_word,
  output logic [31:0]  table_data,
  output logic [3:0]   table_strobe,
  input  logic         table_acknowledge,
  input  logic [31:0]  table_read_data,

  output logic [15:0]  min_energy,
  output logic [15:0]  timeout,
  output logic [895:0] variance_table,

  input  logic [15:0]  engine_error,
  input  logic         broadcast_overflow,
  input  logic [2:0]   dropped_words,
  input  logic         event_timed_out,
  input  logic         event_done
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT
  } state_t;

  state_t state;

  // Latch the access
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        answer;

  assign request_ready = (state == IDLE);

  always_ff @(posedge clk) begin
    if (request && request_ready) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      access_strobe <= request_strobe;
    end
  end

  // Decode the address
  logic       table_access;
  logic       variance_access;
  logic       register_access;
  logic [5:0] variance_index;
  logic [2:0] register_index;

  // Unaligned addresses are not listed, so they answer with SLVERR.
  logic aligned;

  assign aligned = (access_address[1:0] == 2'd0);
  assign table_access = access_address[11] && aligned;
  assign variance_access = (access_address[11:8] == 4'h1) && aligned;
  assign register_access = (access_address[11:5] == 7'd0) && aligned;
  assign variance_index = access_address[7:2];
  assign register_index = access_address[4:2];

  logic executing;
  logic write_now;
  logic read_now;

  assign executing = (state == EXECUTE) && !table_access;
  assign write_now = executing && access_write;
  assign read_now = executing && !access_write;

  // Sequence the access
  // An access whose AXI side was reset still runs to its end, but gives no
  // acknowledge, so that a later access cannot take its answer.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      answer <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
      acknowledge_data <= '0;
      table_request <= 1'b0;
    end else begin
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      if (abandon) begin
        answer <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (request) begin
            state <= EXECUTE;
            answer <= 1'b1;
          end
        end
        EXECUTE: begin
          if (table_access) begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end else begin
            state <= IDLE;
            acknowledge <= answer && !abandon;
            acknowledge_error <= !variance_access && !register_access;
            acknowledge_data <= read_data;
          end
        end
        default: begin
          if (table_acknowledge) begin
            state <= IDLE;
            acknowledge <= answer && !abandon;
            acknowledge_error <= 1'b0;
            acknowledge_data <= table_read_data;
          end
        end
      endcase
    end
  end

  assign table_write = access_write;
  assign table_row = access_address[10:5];
  assign table_word = access_address[4:2];
  assign table_data = access_data;
  assign table_strobe = access_strobe;

  // Write strobes by register
  logic [6:2] register_write;

  always_comb begin
    for (int r = 2; r <= 6; r++) begin
      register_write[r] = write_now && register_access && (register_index == 3'(r));
    end
  end

  // Plain configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      min_energy <= 16'h0001;
      timeout <= 16'h0C00;
    end else begin
      if (register_write[2]) begin
        if (access_strobe[0]) begin
          min_energy[7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          min_energy[15:8] <= access_data[15:8];
        end
      end
      if (register_write[3]) begin
        if (access_strobe[0]) begin
          timeout[7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          timeout[15:8] <= access_data[15:8];
        end
      end
    end
  end

  // Sample the engine errors
  // The engines' sticky bits are cleared every cycle, so each bit is high for one cycle after a loss.
  logic [15:0] engine_error_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_error_sample <= '0;
    end else begin
      engine_error_sample <= engine_error;
    end
  end

  // Keep the sticky status
  // A loss in the cycle of a clearing write is kept.
  logic [16:0] status;
  logic [16:0] status_new;
  logic [16:0] status_clear;

  assign status_new = {broadcast_overflow, engine_error_sample};

  always_comb begin
    status_clear = '0;
    if (register_write[4]) begin
      for (int b = 0; b < 17; b++) begin
        status_clear[b] = access_data[b] && access_strobe[b / 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_new;
    end
  end

  // Count dropped words
  logic [15:0] dropped;
  logic [16:0] dropped_sum;
  logic        dropped_reset;

  assign dropped_sum = 17'(dropped) + 17'(dropped_words);
  assign dropped_reset = register_write[5] || (read_now && register_access && register_index == 3'd5);

  always_ff @(posedge clk) begin
    if (reset || dropped_reset) begin
      dropped <= '0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hFFFF;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // Count timed-out events
  logic [15:0] timeouts;
  logic        timeouts_reset;

  assign timeouts_reset = register_write[6] || (read_now && register_access && register_index == 3'd6);

  always_ff @(posedge clk) begin
    if (reset || timeouts_reset) begin
      timeouts <= '0;
    end else if (event_timed_out && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  // Count events read out
  logic [15:0] events;

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else if (event_done) begin
      events <= events + 16'd1;
    end
  end

  // Variance table behind one clock gate per entry
  logic [13:0] variance_read;

  for (genvar i = 0; i < 64; i++) begin : g_variance
    logic gated_clk;
    logic entry_write;
    logic [13:0] entry;

    assign entry_write = write_now && variance_access && (variance_index == 6'(i));

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry[7:0] <= access_strobe[0] ? access_data[7:0] : entry[7:0];
        entry[13:8] <= access_strobe[1] ? access_data[13:8] : entry[13:8];
      end
    end

    assign variance_table[14*i +: 14] = entry;
  end

  assign variance_read = variance_table[14*variance_index +: 14];

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (variance_access) begin
      read_data = {18'd0, variance_read};
    end else if (register_access) begin
      case (register_index)
        3'd0: read_data = kf_pkg::VERSION;
        3'd1: read_data = {24'd0, 4'(kf_pkg::ENGINES), 4'(kf_pkg::LANES)};
        3'd2: read_data = {16'd0, min_energy};
        3'd3: read_data = {16'd0, timeout};
        3'd4: read_data = {15'd0, status};
        3'd5: read_data = {16'd0, dropped};
        3'd6: read_data = {16'd0, timeouts};
        default: read_data = {16'd0, events};
      endcase
    end
  end

endmodule
