// Filter state and status
// Replaces the release's kf_state in the power build. The control words wait in clock-gated rows and each
// status slot is clocked only when written, so the unit takes scan_en as well.

module kf_state #(
  parameter int LANES = kf_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                read_valid,
  input  logic [5:0]          read_address,
  input  logic                update_valid,
  input  logic                update_pass,
  input  logic [5:0]          update_layer,
  input  logic [5:0]          update_address,
  input  logic [1:0]          update_tag,
  input  logic                update_measured,
  output logic                lane_update,
  output logic                lane_initialize,
  output logic [32*LANES-1:0] state_position,
  output logic [32*LANES-1:0] state_slope,
  output logic [32*LANES-1:0] state_p00,
  output logic [32*LANES-1:0] state_p01,
  output logic [32*LANES-1:0] state_p11,
  input  logic [32*LANES-1:0] new_position,
  input  logic [32*LANES-1:0] new_slope,
  input  logic [32*LANES-1:0] new_p00,
  input  logic [32*LANES-1:0] new_p01,
  input  logic [32*LANES-1:0] new_p11,
  input  logic [LANES-1:0]    crossing,
  output logic                release_valid,
  output logic [5:0]          release_address,
  output logic                result_finish,
  output logic                result_capture,
  output logic [6:0]          result_index,
  output logic [1:0]          result_tag,
  output logic                result_start,
  output logic [5:0]          result_start_layer,
  output logic                result_initialized,
  output logic [5:0]          result_count
);

  localparam int LastLayer = 35;

  typedef struct packed {
    logic       pass;
    logic [5:0] layer;
    logic [5:0] address;
    logic [1:0] tag;
    logic       measured;
    logic       write;
    logic       first;
    logic       last;
  } control_t;

  typedef struct packed {
    logic       initialized;
    logic       start;
    logic [5:0] start_layer;
    logic [5:0] count;
  } status_t;

  // Status of every slot
  // The slots are one packed vector, because an array written on several clocks reads as a memory.
  status_t [63:0] status;
  logic    status_initialized;

  always_ff @(posedge clk) begin
    status_initialized <= status[read_address].initialized;
  end

  // Decide the update kind
  // A layer 0 word always starts from a cleared status, whatever the slot
  // held for an earlier event.
  logic     initialized;
  control_t control_0;

  assign initialized = status_initialized && (update_layer != '0);
  assign lane_update = update_measured && initialized;
  assign lane_initialize = update_measured && !initialized;

  assign control_0.pass = update_pass;
  assign control_0.layer = update_layer;
  assign control_0.address = update_address;
  assign control_0.tag = update_tag;
  assign control_0.measured = update_measured;
  assign control_0.write = update_measured || initialized;
  assign control_0.first = (update_layer == '0) && !update_pass;
  assign control_0.last = (LANES == 2) || update_pass;

  // Control pipeline alongside the lanes
  logic     valid [1:14];
  control_t control_1;
  control_t control [13:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 1; n <= 14; n++) begin
        valid[n] <= 1'b0;
      end
    end else begin
      valid[1] <= update_valid;
      for (int n = 2; n <= 14; n++) begin
        valid[n] <= valid[n-1];
      end
    end
  end

  // Hold edges 2 to 12 in gated rows
  // Nothing reads the control words on the way, so each row is written once in eleven cycles.
  control_t control_12;

  kf_delay #(
    .WIDTH($bits(control_t)),
    .DEPTH(11)
  ) u_control_delay (
    .clk(clk),
    .reset(!rst_n),
    .scan_en(scan_en),
    .data_in(control_1),
    .data_out(control_12)
  );

  always_ff @(posedge clk) begin
    control_1 <= control_0;
    control[13] <= control_12;
    control[14] <= control[13];
  end

  // Release the slot in time for a read after the write
  assign release_valid = valid[13] && control[13].last;
  assign release_address = control[13].address;

  // State register files: p, s, P00, P01, P11
  logic        write_enable;
  logic [63:0] write_mask;
  logic [63:0] read_data [5];
  logic [63:0] write_data [5];

  assign write_enable = valid[14] && control[14].write;

  if (LANES == 2) begin : g_two_lanes
    assign write_mask = {64{1'b1}};
    assign write_data[0] = new_position;
    assign write_data[1] = new_slope;
    assign write_data[2] = new_p00;
    assign write_data[3] = new_p01;
    assign write_data[4] = new_p11;
    assign state_position = read_data[0];
    assign state_slope = read_data[1];
    assign state_p00 = read_data[2];
    assign state_p01 = read_data[3];
    assign state_p11 = read_data[4];
  end else begin : g_one_lane
    assign write_mask = control[14].pass ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    assign write_data[0] = {2{new_position}};
    assign write_data[1] = {2{new_slope}};
    assign write_data[2] = {2{new_p00}};
    assign write_data[3] = {2{new_p01}};
    assign write_data[4] = {2{new_p11}};
    assign state_position = update_pass ? read_data[0][63:32] : read_data[0][31:0];
    assign state_slope = update_pass ? read_data[1][63:32] : read_data[1][31:0];
    assign state_p00 = update_pass ? read_data[2][63:32] : read_data[2][31:0];
    assign state_p01 = update_pass ? read_data[3][63:32] : read_data[3][31:0];
    assign state_p11 = update_pass ? read_data[4][63:32] : read_data[4][31:0];
  end

  kf_state_ram u_ram_position (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(control[14].address),
    .write_data(write_data[0]),
    .write_mask(write_mask),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data[0])
  );

  kf_state_ram u_ram_slope (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(control[14].address),
    .write_data(write_data[1]),
    .write_mask(write_mask),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data[1])
  );

  kf_state_ram u_ram_p00 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(control[14].address),
    .write_data(write_data[2]),
    .write_mask(write_mask),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data[2])
  );

  kf_state_ram u_ram_p01 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(control[14].address),
    .write_data(write_data[3]),
    .write_mask(write_mask),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data[3])
  );

  kf_state_ram u_ram_p11 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(control[14].address),
    .write_data(write_data[4]),
    .write_mask(write_mask),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data[4])
  );

  // Update the status at write-back
  status_t status_old;
  status_t status_new;
  logic    crossed;

  assign status_old = control[14].first ? '0 : status[control[14].address];
  assign crossed = |crossing;

  always_comb begin
    status_new.initialized = status_old.initialized || control[14].measured;
    status_new.start = status_old.start || crossed;
    status_new.start_layer = (!status_old.start && crossed) ? control[14].layer : status_old.start_layer;
    status_new.count = status_old.count + 6'(control[14].measured && control[14].last);
  end

  // Clock each slot's status only when it is written
  // One slot of 64 is written in a cycle, so the rest hold behind their gates.
  for (genvar a = 0; a < 64; a++) begin : g_status
    logic status_clk;

    kf_clock_gate u_gate (
      .clk(clk),
      .enable(valid[14] && (control[14].address == 6'(a))),
      .reset(!rst_n),
      .scan_en(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        status[a] <= '0;
      end else begin
        status[a] <= status_new;
      end
    end
  end

  // Result of the last layer
  assign result_finish = valid[14] && (control[14].layer == 6'(LastLayer)) && control[14].last;
  assign result_capture = valid[14] && (control[14].layer == 6'(LastLayer)) && !control[14].last;
  assign result_index = {control[14].tag, control[14].address[4:0]};
  assign result_tag = control[14].tag;
  assign result_start = status_new.start;
  assign result_start_layer = status_new.start_layer;
  assign result_initialized = status_new.initialized;
  assign result_count = status_new.count;

endmodule
