// Arborvitae-KF engine testbench

`timescale 1ns/1ps

module kf_engine_tb;

  localparam int WORD_DEPTH = 1 << 16;
  localparam int PARAM_DEPTH = 1 << 12;
  localparam int CONTROL_DEPTH = 1 << 15;
  localparam int EXPECT_DEPTH = 1 << 13;
  localparam int SHOWN = 20;

  // Inputs change this long after the rising edge, outputs are read half a
  // period after that.
  localparam real SKEW = 0.1;

  real period_ns = 0.8911;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  // engine ports
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [3:0]   meas_valid = '0;
  logic [255:0] meas_data = '0;
  logic [23:0]  meas_id = '0;
  logic [7:0]   meas_tag = '0;
  logic         par_valid = 1'b0;
  logic         par_parity = 1'b0;
  logic         par_tag1 = 1'b0;
  logic [5:0]   par_layer = '0;
  logic [15:0]  par_spacing = '0;
  logic [31:0]  par_spacing_sq = '0;
  logic [15:0]  par_threshold = '0;
  logic [31:0]  par_noise_x = '0;
  logic [31:0]  par_noise_y = '0;
  logic [31:0]  par_init_x = '0;
  logic [31:0]  par_init_y = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [125:0] res_data;
  logic         err_clear = 1'b0;
  logic [3:0]   error;

  kf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .err_clear(err_clear),
    .error(error)
  );

  // Clock with its half periods rounded to 1 ps, within 1 ps of +period_ns
  initial begin : core_clock
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = $floor((period_ns - high) * 1000.0 + 0.5) / 1000.0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;
  int shown = 0;
  longint case_cycle = -1;
  string test_name = "";
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (shown < SHOWN) begin
      shown++;
      $display("ERROR: case cycle %0d: %s", case_cycle, text);
    end else if (shown == SHOWN) begin
      shown++;
      $display("ERROR: further errors are counted only");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_cycles) begin
        errors++;
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        finish_run();
      end
    end
  end

  // Changing data for the lanes and the broadcast port when they carry
  // nothing, from a fixed xorshift sequence
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  // ---------------------------------------------------------------------
  // result word fields

  localparam int FIELDS = 12;
  localparam string FIELD_NAME [FIELDS] = '{"x_position", "x_slope", "y_position", "y_slope", "start_layer",
                                            "start_flag", "no_measurement", "missing", "saturated",
                                            "measured_count", "cluster_id", "event_tag"};
  localparam int FIELD_LSB [FIELDS] = '{0, 25, 50, 75, 100, 106, 107, 108, 109, 110, 116, 122};
  localparam int FIELD_WIDTH [FIELDS] = '{25, 25, 25, 25, 6, 1, 1, 1, 1, 6, 6, 4};

  function automatic longint field(logic [125:0] word, int index);
    logic [125:0] shifted;
    longint value;
    shifted = word >> FIELD_LSB[index];
    value = longint'(shifted[31:0] & ((32'd1 << FIELD_WIDTH[index]) - 1));
    if (index < 4 && value[24])
      value = value - (longint'(1) << 25);
    return value;
  endfunction

  function automatic string result_text(logic [125:0] word);
    string text;
    text = "";
    for (int i = FIELDS - 1; i >= 0; i--)
      text = {text, $sformatf(" %s=%0d", FIELD_NAME[i], field(word, i))};
    return text;
  endfunction

  function automatic string result_difference(logic [125:0] expected, logic [125:0] actual);
    string text;
    if ($isunknown(actual))
      return $sformatf(" unknown bits in %h", actual);
    text = "";
    for (int i = FIELDS - 1; i >= 0; i--)
      if (field(expected, i) != field(actual, i))
        text = {text, $sformatf(" %s %0d/%0d", FIELD_NAME[i], field(expected, i), field(actual, i))};
    return text;
  endfunction

  // ---------------------------------------------------------------------
  // Case files, each read with $readmemh
  //   meta.hex     0 cycles, 1 word lines, 2 broadcast lines, 3 control lines,
  //                4 results, 5 first checked cycle, 6 update lanes, 7 event
  //                period of the run in cycles (0 when it has none)
  //   words.hex    cycle[105:74] lane[73:72] tag_high[71:70] id[69:64] word[63:0]
  //   params.hex   cycle[231:200] parity tag1 layer D D2 T Qx Qy P11x P11y
  //   control.hex  cycle[39:8], then the levels from that cycle on:
  //                error[7:4] res_valid[3] reset[2] err_clear[1] res_ready[0]
  //   expect.hex   cycle[159:128] lost[127] result word[125:0], a lost word
  //                being one that the reset of that cycle takes out of the buffer

  logic [31:0]  meta [0:7];
  logic [105:0] words [0:WORD_DEPTH-1];
  logic [231:0] params [0:PARAM_DEPTH-1];
  logic [39:0]  control [0:CONTROL_DEPTH-1];
  logic [159:0] expected [0:EXPECT_DEPTH-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string folder);
    string names [5] = '{"meta.hex", "words.hex", "params.hex", "control.hex", "expect.hex"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[i]));
        return 1'b0;
      end
    foreach (meta[i])
      meta[i] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown(meta[7])) begin
      fail($sformatf("%s/meta.hex is short", folder));
      return 1'b0;
    end
    if (meta[1] > WORD_DEPTH || meta[2] > PARAM_DEPTH || meta[3] > CONTROL_DEPTH || meta[4] > EXPECT_DEPTH
        || meta[3] == 0) begin
      fail($sformatf("case %s does not fit the bench", folder));
      return 1'b0;
    end
    if (meta[1] > 0)
      $readmemh({folder, "/words.hex"}, words, 0, int'(meta[1]) - 1);
    if (meta[2] > 0)
      $readmemh({folder, "/params.hex"}, params, 0, int'(meta[2]) - 1);
    $readmemh({folder, "/control.hex"}, control, 0, int'(meta[3]) - 1);
    if (meta[4] > 0)
      $readmemh({folder, "/expect.hex"}, expected, 0, int'(meta[4]) - 1);
    if ((meta[1] > 0 && $isunknown(words[meta[1] - 1])) || (meta[2] > 0 && $isunknown(params[meta[2] - 1]))
        || $isunknown(control[meta[3] - 1]) || (meta[4] > 0 && $isunknown(expected[meta[4] - 1]))) begin
      fail($sformatf("case %s has fewer lines than its meta.hex gives", folder));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // one run

  int word_line = 0;
  int param_line = 0;
  int control_line = 0;
  int taken = 0;
  logic [7:0] levels = 8'h01;
  int low_ready_cycles = 0;
  int resets = 0;

  // Put the words and the broadcast of one cycle on the ports
  task automatic drive_inputs(longint now);
    logic [63:0] filler;
    while (control_line < int'(meta[3]) && longint'(control[control_line][39:8]) == now) begin
      levels = control[control_line][7:0];
      control_line++;
    end
    rst_n = !levels[2];
    err_clear = levels[1];
    res_ready = levels[0];
    if (levels[2])
      resets++;
    if (!levels[0])
      low_ready_cycles++;

    meas_valid = '0;
    for (int k = 0; k < 4; k++) begin
      filler = next_noise();
      meas_data[64 * k +: 64] = filler;
      meas_id[6 * k +: 6] = filler[5:0];
      meas_tag[2 * k +: 2] = filler[7:6];
    end
    while (word_line < int'(meta[1]) && longint'(words[word_line][105:74]) == now) begin
      int lane;
      lane = int'(words[word_line][73:72]);
      if (meas_valid[lane])
        fail($sformatf("words.hex line %0d: lane %0d given twice", word_line, lane));
      meas_valid[lane] = 1'b1;
      meas_data[64 * lane +: 64] = words[word_line][63:0];
      meas_id[6 * lane +: 6] = words[word_line][69:64];
      meas_tag[2 * lane +: 2] = words[word_line][71:70];
      word_line++;
    end

    filler = next_noise();
    par_valid = 1'b0;
    {par_parity, par_tag1, par_layer, par_spacing} = filler[23:0];
    par_spacing_sq = filler[63:32];
    par_threshold = filler[47:32];
    par_noise_x = filler[31:0];
    par_noise_y = ~filler[63:32];
    par_init_x = ~filler[31:0];
    par_init_y = filler[63:32];
    scan_in = filler[15:8];
    if (param_line < int'(meta[2]) && longint'(params[param_line][231:200]) == now) begin
      par_valid = 1'b1;
      {par_parity, par_tag1, par_layer, par_spacing, par_spacing_sq, par_threshold, par_noise_x, par_noise_y,
       par_init_x, par_init_y} = params[param_line][199:0];
      param_line++;
    end
  endtask

  // Check what the engine shows in one cycle, before the edge that ends it.
  // A reset takes the results that are still buffered out; the expected
  // list has them, marked, at the reset's cycle.
  task automatic check_outputs(longint now);
    logic expected_valid;
    logic [3:0] expected_error;
    expected_valid = levels[3];
    expected_error = levels[7:4];
    if (error !== expected_error)
      fail($sformatf("error is %b, expected %b", error, expected_error));
    if (res_valid !== expected_valid)
      fail($sformatf("res_valid is %b, expected %b", res_valid, expected_valid));
    else if (expected_valid)
      check_result(now);
    if (levels[2])
      while (taken < int'(meta[4]) && expected[taken][127] && longint'(expected[taken][159:128]) == now) begin
        if (verbose)
          $display("taken out by the reset at case cycle %0d:%s", now, result_text(expected[taken][125:0]));
        taken++;
      end
  endtask

  task automatic check_result(longint now);
    if (taken >= int'(meta[4])) begin
      fail($sformatf("result %0d not expected:%s", taken, result_text(res_data)));
      return;
    end
    if (res_data !== expected[taken][125:0])
      fail($sformatf("result %0d differs (field expected/actual):%s", taken,
                     result_difference(expected[taken][125:0], res_data)));
    if (res_ready && expected[taken][127]) begin
      fail($sformatf("result %0d taken at cycle %0d, expected to be taken out by the reset at %0d", taken, now,
                     expected[taken][159:128]));
      taken++;
    end else if (res_ready) begin
      if (verbose)
        $display("taken %0d at case cycle %0d:%s", taken, now, result_text(res_data));
      if (longint'(expected[taken][159:128]) != now)
        fail($sformatf("result %0d taken at cycle %0d, expected at %0d", taken, now, expected[taken][159:128]));
      taken++;
    end
  endtask

  task automatic run_case(string name);
    string root;
    string folder;
    longint cycles;
    longint first_checked;

    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    folder = {root, "/", name};
    if (!load_case(folder))
      return;
    cycles = longint'(meta[0]);
    first_checked = longint'(meta[5]);
    watchdog_cycles = cycles + 1000;
    $display("case %s: %0d cycles, %0d words, %0d broadcasts, %0d results, checked from cycle %0d",
             name, cycles, meta[1], meta[2], meta[4], first_checked);

    // every cycle: drive, then check before the closing edge
    @(posedge clk);
    #(SKEW);
    for (longint now = 0; now < cycles; now++) begin
      case_cycle = now;
      drive_inputs(now);
      #(period_ns / 2.0);
      if (now >= first_checked)
        check_outputs(now);
      @(posedge clk);
      #(SKEW);
      if (now % 10000 == 9999)
        $display("cycle %0d of %0d, %0d of %0d results taken", now + 1, cycles, taken, meta[4]);
    end
    meas_valid = '0;
    par_valid = 1'b0;

    if (word_line != int'(meta[1]) || param_line != int'(meta[2]))
      fail($sformatf("drove %0d of %0d words and %0d of %0d broadcasts", word_line, meta[1], param_line, meta[2]));
    if (taken != int'(meta[4]))
      fail($sformatf("%0d of %0d results taken", taken, meta[4]));
    $display("%0d of %0d results taken, %0d resets, res_ready low in %0d cycles", taken, meta[4], resets,
             low_ready_cycles);
    if (meta[7] != 0)
      $display("FIGURE event_cycles %0d", meta[7]);
    $display("FIGURE update_lanes %0d", meta[6]);
    $display("FIGURE cycles %0d", cycles);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    verbose = $test$plusargs("verbose");
    run_case(test_name);
    finish_run();
  end

endmodule
