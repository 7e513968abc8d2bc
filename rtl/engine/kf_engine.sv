// Kalman filter engine

module kf_engine #(
  parameter int LANES = kf_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [3:0]   meas_valid,
  input  logic [255:0] meas_data,
  input  logic [23:0]  meas_id,
  input  logic [7:0]   meas_tag,
  input  logic         par_valid,
  input  logic         par_parity,
  input  logic         par_tag1,
  input  logic [5:0]   par_layer,
  input  logic [15:0]  par_spacing,
  input  logic [31:0]  par_spacing_sq,
  input  logic [15:0]  par_threshold,
  input  logic [31:0]  par_noise_x,
  input  logic [31:0]  par_noise_y,
  input  logic [31:0]  par_init_x,
  input  logic [31:0]  par_init_y,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [125:0] res_data,
  input  logic         err_clear,
  output logic [3:0]   error
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic [1:0]   queue_error;
  logic         cache_error;
  logic [3:0]   head_valid;
  logic [255:0] head_word;
  logic [3:0]   head_expired;
  logic [3:0]   head_waiting;
  logic [3:0]   issue_take;
  logic         result_room;
  logic         result_reserve;

  // The result buffer cannot overflow, because a last-layer word issues only with an entry free for its result.
  assign error = {1'b0, cache_error, queue_error};

  kf_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .err_clear(err_clear),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .head_waiting(head_waiting),
    .issue_take(issue_take),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_expired(head_expired),
    .error(queue_error)
  );

  logic                release_valid;
  logic [5:0]          release_address;
  logic                read_valid;
  logic [5:0]          read_address;
  logic                update_valid;
  logic                update_pass;
  logic [5:0]          update_layer;
  logic [5:0]          update_address;
  logic [1:0]          update_tag;
  logic                update_measured;
  logic [18*LANES-1:0] update_measurement;
  logic [13:0]         update_variance;
  logic [15:0]         update_spacing;
  logic [31:0]         update_spacing_sq;
  logic [15:0]         update_threshold;
  logic [32*LANES-1:0] update_noise;
  logic [32*LANES-1:0] update_initial;
  logic [6:0]          result_index;
  logic [5:0]          result_id;
  logic [1:0]          result_tag_high;

  kf_issue #(
    .LANES(LANES)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .err_clear(err_clear),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_id(meas_id),
    .meas_tag(meas_tag),
    .par_valid(par_valid),
    .par_parity(par_parity),
    .par_tag1(par_tag1),
    .par_layer(par_layer),
    .par_spacing(par_spacing),
    .par_spacing_sq(par_spacing_sq),
    .par_threshold(par_threshold),
    .par_noise_x(par_noise_x),
    .par_noise_y(par_noise_y),
    .par_init_x(par_init_x),
    .par_init_y(par_init_y),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_expired(head_expired),
    .head_waiting(head_waiting),
    .issue_take(issue_take),
    .result_room(result_room),
    .result_reserve(result_reserve),
    .release_valid(release_valid),
    .release_address(release_address),
    .read_valid(read_valid),
    .read_address(read_address),
    .update_valid(update_valid),
    .update_pass(update_pass),
    .update_layer(update_layer),
    .update_address(update_address),
    .update_tag(update_tag),
    .update_measured(update_measured),
    .update_measurement(update_measurement),
    .update_variance(update_variance),
    .update_spacing(update_spacing),
    .update_spacing_sq(update_spacing_sq),
    .update_threshold(update_threshold),
    .update_noise(update_noise),
    .update_initial(update_initial),
    .lookup_index(result_index),
    .lookup_id(result_id),
    .lookup_tag(result_tag_high),
    .error(cache_error)
  );

  logic                reset;
  logic                lane_update;
  logic                lane_initialize;
  logic [32*LANES-1:0] state_position;
  logic [32*LANES-1:0] state_slope;
  logic [32*LANES-1:0] state_p00;
  logic [32*LANES-1:0] state_p01;
  logic [32*LANES-1:0] state_p11;
  logic [32*LANES-1:0] new_position;
  logic [32*LANES-1:0] new_slope;
  logic [32*LANES-1:0] new_p00;
  logic [32*LANES-1:0] new_p01;
  logic [32*LANES-1:0] new_p11;
  logic [LANES-1:0]    crossing;
  logic                result_finish;
  logic                result_capture;
  logic [1:0]          result_tag_low;
  logic                result_start;
  logic [5:0]          result_start_layer;
  logic                result_initialized;
  logic [5:0]          result_count;

  // Connect the lanes' and state unit's reset and scan_en by name
  // The power build's own lane and state units take these ports and the release's have none, so the
  // instances list them only through the implicit connection.
  assign reset = !rst_n;

  kf_state #(
    .LANES(LANES)
  ) u_state (
    .*,
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_address(read_address),
    .update_valid(update_valid),
    .update_pass(update_pass),
    .update_layer(update_layer),
    .update_address(update_address),
    .update_tag(update_tag),
    .update_measured(update_measured),
    .lane_update(lane_update),
    .lane_initialize(lane_initialize),
    .state_position(state_position),
    .state_slope(state_slope),
    .state_p00(state_p00),
    .state_p01(state_p01),
    .state_p11(state_p11),
    .new_position(new_position),
    .new_slope(new_slope),
    .new_p00(new_p00),
    .new_p01(new_p01),
    .new_p11(new_p11),
    .crossing(crossing),
    .release_valid(release_valid),
    .release_address(release_address),
    .result_finish(result_finish),
    .result_capture(result_capture),
    .result_index(result_index),
    .result_tag(result_tag_low),
    .result_start(result_start),
    .result_start_layer(result_start_layer),
    .result_initialized(result_initialized),
    .result_count(result_count)
  );

  kf_lane u_lane0 (
    .*,
    .clk(clk),
    .update(lane_update),
    .initialize(lane_initialize),
    .state_position(state_position[31:0]),
    .state_slope(state_slope[31:0]),
    .state_p00(state_p00[31:0]),
    .state_p01(state_p01[31:0]),
    .state_p11(state_p11[31:0]),
    .measurement(update_measurement[17:0]),
    .variance(update_variance),
    .spacing(update_spacing),
    .spacing_sq(update_spacing_sq),
    .noise(update_noise[31:0]),
    .initial_variance(update_initial[31:0]),
    .threshold(update_threshold),
    .position(new_position[31:0]),
    .slope(new_slope[31:0]),
    .p00(new_p00[31:0]),
    .p01(new_p01[31:0]),
    .p11(new_p11[31:0]),
    .crossing(crossing[0])
  );

  if (LANES == 2) begin : g_lane1
    kf_lane u_lane1 (
      .*,
      .clk(clk),
      .update(lane_update),
      .initialize(lane_initialize),
      .state_position(state_position[63:32]),
      .state_slope(state_slope[63:32]),
      .state_p00(state_p00[63:32]),
      .state_p01(state_p01[63:32]),
      .state_p11(state_p11[63:32]),
      .measurement(update_measurement[35:18]),
      .variance(update_variance),
      .spacing(update_spacing),
      .spacing_sq(update_spacing_sq),
      .noise(update_noise[63:32]),
      .initial_variance(update_initial[63:32]),
      .threshold(update_threshold),
      .position(new_position[63:32]),
      .slope(new_slope[63:32]),
      .p00(new_p00[63:32]),
      .p01(new_p01[63:32]),
      .p11(new_p11[63:32]),
      .crossing(crossing[1])
    );
  end

  // Slopes keep their top 24 bits in the result
  logic [24*LANES-1:0] result_slope;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      result_slope[24*k +: 24] = new_slope[32*k+8 +: 24];
    end
  end

  kf_result #(
    .LANES(LANES)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .finish(result_finish),
    .capture(result_capture),
    .position(new_position),
    .slope(result_slope),
    .start(result_start),
    .start_layer(result_start_layer),
    .initialized(result_initialized),
    .count(result_count),
    .cluster_id(result_id),
    .tag({result_tag_high, result_tag_low}),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reserve(result_reserve),
    .room(result_room)
  );

endmodule
