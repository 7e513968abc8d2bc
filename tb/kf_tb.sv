// Arborvitae-KF top-level testbench

`timescale 1ns/1ps

module kf_tb;
  import kf_tb_pkg::*;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int AXI_LIST_DEPTH = 4096;
  localparam int EVENT_DEPTH = 1024;
  localparam int AXI_WAIT = 2000;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int TRAFFIC_PERIOD = 513;

  // An event's first result may leave this long after its latest readout
  localparam int READOUT_SLACK = 100;

  // Inputs change this long after the clock edge and outputs are sampled on
  // the edge. Verilator lets a process that resumes on the edge update an
  // input before the design's flip-flops sample it.
  localparam real SKEW = 0.1;

  localparam int IDLE = 0;
  localparam int COLLECT = 1;
  localparam int GROUPS = 2;
  localparam int IGNORE = 3;

  // clocks and resets
  real period_ns = 0.8911;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic armed = 1'b0;
  longint cycle = 0;

  // input streams
  logic [3:0] in_valid = '0;
  logic [3:0][79:0] in_data = '0;

  // result stream
  logic res_valid;
  logic [127:0] res_data;

  // AXI master
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  int errors = 0;
  int check_errors;
  int check_responses;
  longint watchdog_cycles = 200000;
  string test_name = "";
  int seed = 1;

  kf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .in0_valid(in_valid[0]),
    .in0_data(in_data[0]),
    .in1_valid(in_valid[1]),
    .in1_data(in_data[1]),
    .in2_valid(in_valid[2]),
    .in2_data(in_data[2]),
    .in3_valid(in_valid[3]),
    .in3_data(in_data[3]),
    .res_valid(res_valid),
    .res_data(res_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kf_tb_axi_check axi_check (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .armed(armed),
    .res_valid(res_valid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .errors(check_errors),
    .responses(check_responses)
  );

  // Generate the core clock with its half periods rounded to 1 ps, so the
  // period stays within 1 ps of +period_ns.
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

  // AXI clock at 1.783 ns, started off an odd phase
  initial begin : axi_clock
    #0.313;
    forever begin
      axi_clk = 1'b1;
      #0.891;
      axi_clk = 1'b0;
      #0.892;
    end
  end

  longint axi_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // stop a run that hangs
  initial begin : watchdog
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_cycles) begin
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        errors++;
        finish_run();
      end
    end
  end

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic void fail(string text);
    $display("ERROR: %t cycle %0d: %s", $realtime, cycle, text);
    errors++;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + check_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // AXI master

  task automatic drop_requests();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Run one access from the current time. An AXI reset abandons it, which
  // returns with answered clear.
  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output logic [31:0] read_data, output bit answered);
    int waited;
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    answered = 1'b0;
    response = OKAY;
    read_data = '0;

    // present the request
    #(SKEW);
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
    end

    // wait for the handshakes, sampled on the edge and acted on after it
    address_taken = 1'b0;
    data_taken = !write;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (write) begin
        address_now = s_axi_awvalid && s_axi_awready;
        data_now = s_axi_wvalid && s_axi_wready;
      end else begin
        address_now = s_axi_arvalid && s_axi_arready;
        data_now = 1'b0;
      end
      #(SKEW);
      if (!axi_rst_n) begin
        drop_requests();
        return;
      end
      // Change the payload once it is taken, as a master may, so that the
      // access must run from what was captured at the handshake.
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_awaddr = address ^ 12'hA5C;
        s_axi_araddr = address ^ 12'h5A4;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strobe;
      end
      waited++;
      if (waited > AXI_WAIT) begin
        fail($sformatf("%s at 0x%03h never taken", access_name(write), address));
        drop_requests();
        return;
      end
    end

    // wait for the response
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        return;
      if (write && s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        answered = 1'b1;
        return;
      end
      if (!write && s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        read_data = s_axi_rdata;
        answered = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_WAIT) begin
        fail($sformatf("%s at 0x%03h never answered", access_name(write), address));
        return;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    bit answered;
    axi_access(1'b1, address, data, strobe, response, unused, answered);
    if (!answered)
      fail($sformatf("write at 0x%03h got no response", address));
    else if (response != expected)
      fail($sformatf("write at 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    axi_access(1'b0, address, '0, '0, response, data, answered);
    if (!answered)
      fail($sformatf("read at 0x%03h got no response", address));
    else if (response != expected)
      fail($sformatf("read at 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data, OKAY);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------------
  // resets and input driving

  // Assert both resets asynchronously and hold them for the given number of
  // core cycles, then wait for the synchronizers to release.
  task automatic reset_both(int cycles);
    #0.05;
    armed = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(cycles * period_ns);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
  endtask

  task automatic drive_cycle(input logic [3:0] valid, input logic [3:0][79:0] data);
    @(posedge clk);
    #(SKEW);
    in_valid = valid;
    in_data = data;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) drive_cycle('0, '0);
  endtask

  // drive one word on one stream for one cycle
  task automatic send_word(int stream, logic [79:0] word);
    logic [3:0][79:0] data;
    data = '0;
    data[stream] = word;
    drive_cycle(4'b1 << stream, data);
  endtask

  // ---------------------------------------------------------------------
  // result monitor

  int monitor_mode = IDLE;
  logic [127:0] received_word [$];
  longint received_cycle [$];

  // event grouping for bench-made traffic
  int order_id [16][64];
  int order_count [16];
  longint order_last [16];
  longint group_last_cycle = 0;
  longint group_worst = 0;
  bit group_open = 1'b0;
  int group_tag = 0;
  int group_words = 0;
  int group_last_id = -1;
  int groups_done = 0;
  int groups_since_reset = 0;

  function automatic void close_group();
    if (!group_open)
      return;
    if (group_words != order_count[group_tag])
      fail($sformatf("event with tag %0d left %0d results, %0d clusters sent", group_tag, group_words, order_count[group_tag]));
    if (group_last_cycle - order_last[group_tag] > group_worst)
      group_worst = group_last_cycle - order_last[group_tag];
    if (group_last_cycle - order_last[group_tag] > LATENCY_BOUND)
      fail($sformatf("event with tag %0d left %0d cycles after its last word", group_tag, group_last_cycle - order_last[group_tag]));
    groups_done++;
    groups_since_reset++;
    group_open = 1'b0;
  endfunction

  function automatic void check_group_word(logic [127:0] word);
    int tag;
    int id;
    int position;
    tag = int'(word[125:122]);
    id = int'(word[121:116]);
    if (group_open && tag != group_tag)
      close_group();
    if (!group_open) begin
      group_open = 1'b1;
      group_tag = tag;
      group_words = 0;
      group_last_id = -1;
    end

    // cluster order and engine
    if (id <= group_last_id)
      fail($sformatf("cluster %0d of tag %0d after cluster %0d", id, tag, group_last_id));
    position = -1;
    for (int k = 0; k < order_count[tag]; k++)
      if (order_id[tag][k] == id)
        position = k;
    if (position < 0)
      fail($sformatf("result for cluster %0d of tag %0d, which was not sent:%s", id, tag, result_text(word)));
    else if (int'(word[127:126]) != position % 4)
      fail($sformatf("cluster %0d of tag %0d fitted on engine %0d, expected %0d", id, tag, word[127:126], position % 4));

    // flags of a complete cluster
    if (word[108] || word[107] || int'(word[115:110]) != 36)
      fail($sformatf("incomplete result:%s", result_text(word)));
    group_words++;
    group_last_id = id;
    group_last_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    case (monitor_mode)
      IDLE:
        if (armed && rst_n && res_valid === 1'b1)
          fail($sformatf("unexpected result:%s", result_text(res_data)));
      COLLECT:
        if (!armed) begin
        end else if (!rst_n) begin
          received_word.delete();
          received_cycle.delete();
        end else if (res_valid) begin
          received_word.push_back(res_data);
          received_cycle.push_back(cycle);
        end
      GROUPS:
        if (!armed) begin
        end else if (!rst_n) begin
          group_open = 1'b0;
          groups_since_reset = 0;
        end else if (res_valid) begin
          check_group_word(res_data);
        end
      default:
        ;
    endcase
  end

  // ---------------------------------------------------------------------
  // case runs from the model

  logic [31:0] meta [0:7];
  logic [47:0] axi_list [0:AXI_LIST_DEPTH-1];
  logic [327:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [127:0] expected [0:EXPECT_DEPTH-1];

  int event_count = 0;
  int event_tag [EVENT_DEPTH];
  longint event_first [EVENT_DEPTH];
  longint event_last [EVENT_DEPTH];
  longint event_result [EVENT_DEPTH];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // note the events of one driven line
  function automatic void track_events(logic [327:0] line, longint now);
    logic [79:0] word;
    int tag;
    for (int k = 0; k < 4; k++) begin
      if (!line[320 + k])
        continue;
      word = line[80 * k +: 80];
      tag = int'(word[79:76]);
      if (word[69:64] == 0 && (event_count == 0 || event_tag[event_count - 1] != tag) && event_count < EVENT_DEPTH) begin
        event_tag[event_count] = tag;
        event_first[event_count] = now;
        event_result[event_count] = -1;
        event_count++;
      end
      for (int e = event_count - 1; e >= 0 && e >= event_count - 3; e--)
        if (event_tag[e] == tag) begin
          event_last[e] = now;
          break;
        end
    end
  endfunction

  task automatic run_case(string name);
    string folder;
    string root;
    int lines;
    int words;
    int shown;
    int matched;
    bit compare;
    logic [31:0] value;
    logic [31:0] status;
    longint start;

    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    folder = {root, "/", name};
    $display("case %s from %s", name, folder);

    // load the case
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/input.hex"})) begin
      fail($sformatf("case %s is missing", folder));
      return;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    lines = int'(meta[0]);
    compare = meta[1] != 32'hFFFF_FFFF;
    words = compare ? int'(meta[1]) : 0;
    if (lines > STIMULUS_DEPTH || words > EXPECT_DEPTH || meta[7] > AXI_LIST_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    if (lines > 0)
      $readmemh({folder, "/input.hex"}, stimulus, 0, lines - 1);
    if (words > 0) begin
      if (!file_exists({folder, "/expect.hex"})) begin
        fail($sformatf("case %s has no expect.hex", name));
        return;
      end
      $readmemh({folder, "/expect.hex"}, expected, 0, words - 1);
    end
    if (meta[7] > 0) begin
      if (!file_exists({folder, "/axi.hex"})) begin
        fail($sformatf("case %s has no axi.hex", name));
        return;
      end
      $readmemh({folder, "/axi.hex"}, axi_list, 0, int'(meta[7]) - 1);
    end
    watchdog_cycles = cycle + longint'(lines) + longint'(meta[6]) + 100000;
    $display("case %s: %0d cycles, %0d results, %0d AXI writes, drain %0d", name, lines, compare ? words : -1, meta[7], meta[6]);

    // reset and configure
    received_word.delete();
    received_cycle.delete();
    event_count = 0;
    reset_both(40);
    for (int i = 0; i < int'(meta[7]); i++) begin
      if (axi_list[i][47:44] != 0)
        fail($sformatf("axi.hex line %0d: address 0x%04h out of range", i, axi_list[i][47:32]));
      write_register(axi_list[i][43:32], axi_list[i][31:0], 4'hF, OKAY);
    end
    $display("configured with %0d writes", meta[7]);
    idle_cycles(8);

    // drive the stimulus
    monitor_mode = COLLECT;
    start = cycle;
    for (int i = 0; i < lines; i++) begin
      @(posedge clk);
      #(SKEW);
      rst_n = !stimulus[i][324];
      in_valid = stimulus[i][323:320];
      in_data = stimulus[i][319:0];
      if (!stimulus[i][324])
        track_events(stimulus[i], cycle);
      if (i % 10000 == 9999)
        $display("driven %0d of %0d cycles, %0d results", i + 1, lines, received_word.size());
    end
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    in_valid = '0;
    in_data = '0;
    repeat (int'(meta[6])) @(posedge clk);
    monitor_mode = IGNORE;
    $display("stimulus done after %0d cycles, %0d results", cycle - start, received_word.size());

    // compare results in order
    if (compare) begin
      shown = 0;
      matched = 0;
      for (int i = 0; i < words || i < received_word.size(); i++) begin
        if (i >= received_word.size()) begin
          if (shown++ < 20)
            fail($sformatf("result %0d missing:%s", i, result_text(expected[i])));
          else
            errors++;
        end else if (i >= words) begin
          if (shown++ < 20)
            fail($sformatf("result %0d extra at cycle %0d:%s", i, received_cycle[i] - start, result_text(received_word[i])));
          else
            errors++;
        end else if (received_word[i] !== expected[i]) begin
          if (shown++ < 20)
            fail($sformatf("result %0d at cycle %0d differs (field expected/actual):%s", i, received_cycle[i] - start,
                           result_difference(expected[i], received_word[i])));
          else
            errors++;
        end else begin
          matched++;
        end
      end
      $display("%0d of %0d results match", matched, words);
    end

    // counters and errors
    read_register(DROPPED_ADDR, value, OKAY);
    $display("DROPPED %0d, expected %0d", value, meta[2]);
    if (compare && value != meta[2])
      fail($sformatf("DROPPED is %0d, expected %0d", value, meta[2]));
    read_register(TIMEOUTS_ADDR, value, OKAY);
    $display("TIMEOUTS %0d, expected %0d", value, meta[3]);
    if (compare && value != meta[3])
      fail($sformatf("TIMEOUTS is %0d, expected %0d", value, meta[3]));
    read_register(EVENTS_ADDR, value, OKAY);
    $display("EVENTS %0d, expected %0d", value, meta[4]);
    if (compare && value != meta[4])
      fail($sformatf("EVENTS is %0d, expected %0d", value, meta[4]));
    read_register(STATUS_ADDR, status, OKAY);
    $display("STATUS 0x%08h, expected 0x%08h%s", status, meta[5], compare ? "" : " at least");
    if (compare && status != meta[5])
      fail($sformatf("STATUS is 0x%08h, expected 0x%08h%s", status, meta[5], status_change(meta[5], status)));
    if (!compare && (status & meta[5]) != meta[5])
      fail($sformatf("STATUS is 0x%08h, bits 0x%08h must be set", status, meta[5]));

    if (name == "workload")
      judge_workload(status, start);
    if (compare && name inside {"timeout_order", "timeout_tags", "result_burst", "sustained", "catch_up",
                                "random_first"})
      judge_events(words, name inside {"sustained", "catch_up", "random_first"});
  endtask

  // Compare the events that left with the expected ones: start order, each
  // event once and whole, and each event out by its latest readout, which is
  // its timeout or the start of the fourth event after it. An incomplete
  // event must not leave before that. At full rate every event but the last
  // must also leave within the latency bound of its last word.
  task automatic judge_events(int words, bit full_rate);
    int timeout;
    int expected_tag [$];
    int expected_count [$];
    int expected_missing [$];
    int expected_start [$];
    bit expected_left [$];
    int start;
    int tag;
    int first;
    int count;
    int missing;
    int found;
    int in_order;
    string earlier;
    longint latest;
    longint left_at;
    longint done_at;

    // TIMEOUT of the case
    timeout = 32'h0C00;
    for (int i = 0; i < int'(meta[7]); i++)
      if (axi_list[i][43:32] == TIMEOUT_ADDR)
        timeout = int'(axi_list[i][15:0]);

    // expected events, with the stimulus event that started each
    start = 0;
    for (int i = 0; i < words; i++) begin
      tag = int'(expected[i][125:122]);
      if (i == 0 || tag != expected_tag[expected_tag.size() - 1]) begin
        while (start < event_count && event_tag[start] != tag)
          start++;
        if (start == event_count) begin
          fail($sformatf("expected results of tag %0d, which the stimulus does not start", tag));
          return;
        end
        expected_tag.push_back(tag);
        expected_count.push_back(0);
        expected_missing.push_back(0);
        expected_start.push_back(start);
        expected_left.push_back(1'b0);
        start++;
      end
      expected_count[expected_count.size() - 1]++;
      expected_missing[expected_missing.size() - 1] += int'(expected[i][108]);
    end

    // events that left, one run of a tag each
    in_order = 0;
    first = 0;
    while (first < received_word.size()) begin
      tag = int'(received_word[first][125:122]);
      count = 0;
      missing = 0;
      while (first + count < received_word.size() && int'(received_word[first + count][125:122]) == tag) begin
        missing += int'(received_word[first + count][108]);
        count++;
      end
      left_at = received_cycle[first];
      done_at = received_cycle[first + count - 1];
      first += count;

      // the oldest event of the tag still to leave
      found = -1;
      foreach (expected_tag[k])
        if (found < 0 && !expected_left[k] && expected_tag[k] == tag)
          found = k;
      if (found < 0) begin
        fail($sformatf("event with tag %0d left at cycle %0d, but no event of that tag was left to read out", tag, left_at));
        continue;
      end
      expected_left[found] = 1'b1;
      earlier = "";
      for (int k = 0; k < found; k++)
        if (!expected_left[k]) begin
          if (earlier != "")
            earlier = {earlier, ", "};
          earlier = {earlier, $sformatf("%0d", expected_tag[k])};
        end
      if (earlier != "")
        fail($sformatf("event with tag %0d left at cycle %0d ahead of tags %s, which started earlier and had not left", tag,
                       left_at, earlier));
      else
        in_order++;
      if (count != expected_count[found] || missing != expected_missing[found])
        fail($sformatf("event with tag %0d left %0d results, %0d of them missing, expected %0d with %0d missing", tag, count,
                       missing, expected_count[found], expected_missing[found]));

      // latest readout
      start = expected_start[found];
      latest = event_first[start] + timeout;
      if (start + 4 < event_count && event_first[start + 4] < latest)
        latest = event_first[start + 4];
      if (left_at > latest + READOUT_SLACK)
        fail($sformatf("event with tag %0d (first word at cycle %0d) left at cycle %0d, %0d cycles after its latest readout at %0d",
                       tag, event_first[start], left_at, left_at - latest, latest));
      if (expected_missing[found] > 0 && left_at < latest - 4)
        fail($sformatf("event with tag %0d left incomplete at cycle %0d, before its latest readout at %0d", tag, left_at, latest));
      if (full_rate && found < expected_tag.size() - 1 && done_at - event_last[start] > LATENCY_BOUND)
        fail($sformatf("event with tag %0d left its last result %0d cycles after its last word", tag, done_at - event_last[start]));
    end

    foreach (expected_tag[k])
      if (!expected_left[k])
        fail($sformatf("event with tag %0d (first word at cycle %0d) never left", expected_tag[k], event_first[expected_start[k]]));
    $display("%0d of %0d events left in start order, TIMEOUT %0d", in_order, expected_tag.size(), timeout);
  endtask

  // name the STATUS bits that differ
  function automatic string status_change(logic [31:0] expected, logic [31:0] actual);
    string text;
    text = "";
    for (int b = 0; b <= 16; b++)
      if (expected[b] != actual[b]) begin
        text = {text, text == "" ? ": " : ", ", status_bit_name(b)};
        if (actual[b])
          text = {text, " set"};
        else
          text = {text, " clear"};
      end
    return text;
  endfunction

  function automatic string status_bit_name(int b);
    string kinds [4] = '{"staging FIFO overflow", "queue overflow", "cache wait", "result buffer overflow"};
    if (b == 16)
      return "bit 16 (broadcast request overflow)";
    return $sformatf("bit %0d (engine %0d %s)", b, b / 4, kinds[b % 4]);
  endfunction

  // Throughput figures and the latency bound of the workload
  task automatic judge_workload(logic [31:0] status, longint start);
    logic [31:0] config_value;
    int e;
    int late;
    longint worst;

    if (status != 0)
      fail($sformatf("STATUS is 0x%08h after the workload", status));
    if (event_count < 4) begin
      fail($sformatf("workload has only %0d events", event_count));
      return;
    end

    // The first event after a core reset is discarded, so the period is
    // taken from the second event on.
    $display("FIGURE event_cycles %0d", (event_first[event_count - 1] - event_first[1] + (event_count - 2) / 2) / (event_count - 2));
    read_register(CONFIG_ADDR, config_value, OKAY);
    $display("FIGURE update_lanes %0d", config_value[1:0]);
    $display("FIGURE cycles %0d", cycle - start);

    // last result of each event, matched in event order
    e = 0;
    foreach (received_word[i]) begin
      while (e < event_count && event_tag[e] != int'(received_word[i][125:122]))
        e++;
      if (e == event_count) begin
        fail($sformatf("result %0d has tag %0d of no open event", i, received_word[i][125:122]));
        break;
      end
      event_result[e] = received_cycle[i];
    end

    // every event but the last must leave within the bound
    late = 0;
    worst = 0;
    for (int k = 0; k < event_count - 1; k++) begin
      if (event_result[k] < 0)
        continue;
      if (event_result[k] - event_last[k] > worst)
        worst = event_result[k] - event_last[k];
      if (event_result[k] - event_last[k] > LATENCY_BOUND) begin
        late++;
        if (late <= 5)
          fail($sformatf("event %0d (tag %0d) left %0d cycles after its last word", k, event_tag[k], event_result[k] - event_last[k]));
      end
    end
    $display("%0d events, longest wait from last word to last result %0d cycles", event_count, worst);
  endtask

  // ---------------------------------------------------------------------
  // register run

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] row_value [8];
    logic [11:0] bad [8];
    longint first;
    logic [127:0] missing_word;

    watchdog_cycles = cycle + 200000;
    reset_both(40);

    // reset values
    $display("reset values");
    check_register(VERSION_ADDR, 32'h4B46_0100, "VERSION");
    check_register(CONFIG_ADDR, 32'h40 | kf_pkg::LANES, "CONFIG");
    check_register(MIN_ENERGY_ADDR, 32'h0001, "MIN_ENERGY reset");
    check_register(TIMEOUT_ADDR, 32'h0C00, "TIMEOUT reset");
    check_register(STATUS_ADDR, 32'h0, "STATUS reset");
    check_register(DROPPED_ADDR, 32'h0, "DROPPED reset");
    check_register(TIMEOUTS_ADDR, 32'h0, "TIMEOUTS reset");
    check_register(EVENTS_ADDR, 32'h0, "EVENTS reset");
    for (int i = 0; i < 64; i++)
      check_register(VARIANCE_ADDR + 12'(4 * i), 32'h0, "VARIANCE reset");

    // RW registers with byte strobes
    $display("read-write registers and strobes");
    write_register(MIN_ENERGY_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_FFFF, "MIN_ENERGY width");
    write_register(MIN_ENERGY_ADDR, 32'h1234_5678, 4'b0001, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_FF78, "MIN_ENERGY byte 0");
    write_register(MIN_ENERGY_ADDR, 32'h1234_5678, 4'b0010, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_5678, "MIN_ENERGY byte 1");
    write_register(MIN_ENERGY_ADDR, 32'hABCD_EF01, 4'b1100, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_5678, "MIN_ENERGY high bytes");
    write_register(MIN_ENERGY_ADDR, 32'h0000_0000, 4'b0000, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_5678, "MIN_ENERGY no strobe");
    write_register(MIN_ENERGY_ADDR, 32'h0000_0001, 4'hF, OKAY);
    check_register(MIN_ENERGY_ADDR, 32'h0000_0001, "MIN_ENERGY restore");
    write_register(TIMEOUT_ADDR, 32'hFFFF_0000, 4'hF, OKAY);
    check_register(TIMEOUT_ADDR, 32'h0000_0000, "TIMEOUT width");
    write_register(TIMEOUT_ADDR, 32'h0000_A5C3, 4'b0010, OKAY);
    check_register(TIMEOUT_ADDR, 32'h0000_A500, "TIMEOUT byte 1");
    write_register(TIMEOUT_ADDR, 32'h0000_0C00, 4'hF, OKAY);
    check_register(TIMEOUT_ADDR, 32'h0000_0C00, "TIMEOUT restore");

    // RO and counters ignore writes
    $display("read-only registers");
    write_register(VERSION_ADDR, 32'h0, 4'hF, OKAY);
    check_register(VERSION_ADDR, 32'h4B46_0100, "VERSION after write");
    write_register(CONFIG_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_register(CONFIG_ADDR, 32'h40 | kf_pkg::LANES, "CONFIG after write");
    write_register(EVENTS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_register(EVENTS_ADDR, 32'h0, "EVENTS after write");
    write_register(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_register(STATUS_ADDR, 32'h0, "STATUS after write");

    // variance table
    $display("variance table");
    for (int i = 0; i < 64; i++)
      write_register(VARIANCE_ADDR + 12'(4 * i), 32'h9E37_79B9 * (i + 1), 4'hF, OKAY);
    for (int i = 0; i < 64; i++)
      check_register(VARIANCE_ADDR + 12'(4 * i), (32'h9E37_79B9 * (i + 1)) & 32'h3FFF, "VARIANCE");
    write_register(VARIANCE_ADDR + 12'd20, 32'h0000_2AFF, 4'b0010, OKAY);
    check_register(VARIANCE_ADDR + 12'd20, {18'h0, 6'h2A, 8'((32'h9E37_79B9 * 6) & 32'hFF)}, "VARIANCE byte 1");

    // addresses that are not listed
    $display("unlisted addresses");
    bad = '{12'h020, 12'h028, 12'h03C, 12'h0FC, 12'h200, 12'h208, 12'h400, 12'h7FC};
    foreach (bad[i]) begin
      read_register(bad[i], value, SLVERR);
      if (value != 0)
        fail($sformatf("unlisted 0x%03h reads 0x%08h", bad[i], value));
      write_register(bad[i], 32'h5A5A_5A5A, 4'hF, SLVERR);
    end
    check_register(MIN_ENERGY_ADDR, 32'h0000_0001, "MIN_ENERGY after unlisted writes");
    check_register(TIMEOUT_ADDR, 32'h0000_0C00, "TIMEOUT after unlisted writes");
    check_register(VARIANCE_ADDR + 12'd8, (32'h9E37_79B9 * 3) & 32'h3FFF, "VARIANCE after unlisted writes");

    // layer table, every word
    $display("layer table");
    for (int r = 0; r < 64; r++)
      for (int w = 0; w < 8; w++)
        write_register(LAYER_ADDR + 12'(32 * r + 4 * w), table_pattern(r, w), 4'hF, OKAY);
    for (int r = 0; r < 64; r++)
      for (int w = 0; w < 8; w++)
        check_register(LAYER_ADDR + 12'(32 * r + 4 * w), table_pattern(r, w), "LAYER");

    // partial writes merge into the stored row
    $display("layer table strobes");
    for (int r = 0; r < 64; r += 9) begin
      foreach (row_value[w])
        row_value[w] = table_pattern(r, w);
      for (int w = 0; w < 8; w++) begin
        logic [3:0] strobe;
        logic [31:0] data;
        strobe = 4'(w * 3 + r);
        data = ~table_pattern(r + 1, w);
        write_register(LAYER_ADDR + 12'(32 * r + 4 * w), data, strobe, OKAY);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            row_value[w][8 * b +: 8] = data[8 * b +: 8];
      end
      for (int w = 0; w < 8; w++)
        check_register(LAYER_ADDR + 12'(32 * r + 4 * w), row_value[w], "LAYER after partial write");
    end
    check_register(LAYER_ADDR + 12'(32 * 1 + 4 * 3), table_pattern(1, 3), "LAYER beside partial writes");

    // handshake order
    axi_order();

    // dropped words
    $display("dropped words");
    write_register(TIMEOUT_ADDR, 32'h0000_0400, 4'hF, OKAY);
    monitor_mode = COLLECT;
    send_word(0, input_word(0, 5, 0, 100, 0, 0));
    idle_cycles(20);
    send_word(1, input_word(1, 7, 0, 100, 1600, -1600));
    first = cycle;
    idle_cycles(20);
    send_word(0, input_word(1, 7, 2, 100, 0, 0));
    idle_cycles(20);
    send_word(2, input_word(1, 9, 1, 100, 0, 0));
    idle_cycles(20);
    send_word(3, input_word(1, 7, 0, 100, 0, 0));
    idle_cycles(20);
    send_word(0, input_word(5, 7, 3, 100, 0, 0));
    idle_cycles(20);
    check_register(DROPPED_ADDR, 32'd4, "DROPPED after four drops");
    check_register(DROPPED_ADDR, 32'd0, "DROPPED after its read");
    send_word(1, input_word(1, 9, 1, 100, 0, 0));
    idle_cycles(20);
    send_word(2, input_word(1, 7, 5, 100, 0, 0));
    idle_cycles(20);
    write_register(DROPPED_ADDR, 32'h0, 4'hF, OKAY);
    check_register(DROPPED_ADDR, 32'd0, "DROPPED after a write");

    // the open event leaves at its timeout with the cluster missing
    $display("event timeout");
    while (cycle < first + 1024 + 100)
      @(posedge clk);
    missing_word = '0;
    missing_word[108] = 1'b1;
    missing_word[121:116] = 6'd7;
    missing_word[125:122] = 4'd1;
    if (received_word.size() != 1) begin
      fail($sformatf("%0d results after the timeout, expected 1", received_word.size()));
    end else begin
      if (received_word[0] !== missing_word)
        fail($sformatf("timeout word differs (field expected/actual):%s", result_difference(missing_word, received_word[0])));
      if (received_cycle[0] - first < 1024 - 4 || received_cycle[0] - first > 1024 + 80)
        fail($sformatf("timeout word left %0d cycles after the first word, TIMEOUT is 1024", received_cycle[0] - first));
    end
    check_register(TIMEOUTS_ADDR, 32'd1, "TIMEOUTS after the timeout");
    check_register(TIMEOUTS_ADDR, 32'd0, "TIMEOUTS after its read");
    check_register(EVENTS_ADDR, 32'd1, "EVENTS after the timeout");
    write_register(EVENTS_ADDR, 32'h0, 4'hF, OKAY);
    check_register(EVENTS_ADDR, 32'd1, "EVENTS after a write");
    monitor_mode = IGNORE;

    // Break the input schedule with four words a cycle for engine 0, so its
    // staging FIFO overflows and STATUS can be cleared bit by bit. The burst
    // lasts half as many cycles as the FIFO has words, so it gains half as
    // many words again as it holds. Cluster 7 of tag 1 took engine 0, so tag
    // 2 opens its clusters from engine 1 on, and clusters 3, 7, 11 and 15
    // take engine 0.
    $display("sticky errors");
    for (int c = 0; c < 4; c++) begin
      logic [3:0][79:0] data;
      for (int s = 0; s < 4; s++)
        data[s] = input_word(2, 4 * c + s, 0, 100, 0, 0);
      drive_cycle(4'hF, data);
    end
    for (int layer = 1; layer <= kf_pkg::STAGE_DEPTH / 2; layer++) begin
      logic [3:0][79:0] data;
      for (int s = 0; s < 4; s++)
        data[s] = input_word(2, 4 * s + 3, layer, 100, 0, 0);
      drive_cycle(4'hF, data);
    end
    idle_cycles(400);
    read_register(STATUS_ADDR, status, OKAY);
    $display("STATUS 0x%08h after the burst", status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h lacks the staging overflow of engine 0", status));
    write_register(STATUS_ADDR, 32'h0, 4'hF, OKAY);
    check_register(STATUS_ADDR, status, "STATUS after writing 0");
    write_register(STATUS_ADDR, status & 32'h0000_0001, 4'hF, OKAY);
    check_register(STATUS_ADDR, status & ~32'h0000_0001, "STATUS after clearing bit 0");
    write_register(STATUS_ADDR, status, 4'hF, OKAY);
    check_register(STATUS_ADDR, 32'h0, "STATUS after clearing all");
  endtask

  function automatic logic [31:0] table_pattern(int row, int word);
    return (32'(row) * 32'h9E37_79B1) ^ (32'(word) * 32'h85EB_CA77) ^ 32'h0BAD_F00D;
  endfunction

  // A read and a write presented together: the read goes first, and no
  // address is taken while a response is outstanding.
  task automatic axi_order();
    longint read_taken;
    longint write_taken;
    longint read_answered;
    longint write_answered;
    longint now;
    logic [31:0] read_data;
    bit read_now;
    bit write_now;
    bit data_now;
    bit response_now;
    int waited;

    $display("AXI handshake order");
    @(posedge axi_clk);
    #(SKEW);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = MIN_ENERGY_ADDR;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h55;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = VERSION_ADDR;
    read_taken = -1;
    write_taken = -1;
    read_answered = -1;
    write_answered = -1;
    now = 0;
    while ((read_answered < 0 || write_answered < 0) && now < AXI_WAIT) begin
      @(posedge axi_clk);
      now++;
      read_now = s_axi_arvalid && s_axi_arready;
      write_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      if (s_axi_rvalid && s_axi_rready) begin
        read_answered = now;
        read_data = s_axi_rdata;
      end
      if (s_axi_bvalid && s_axi_bready)
        write_answered = now;
      #(SKEW);
      if (read_now) begin
        read_taken = now;
        s_axi_arvalid = 1'b0;
      end
      if (write_now) begin
        write_taken = now;
        s_axi_awvalid = 1'b0;
      end
      if (data_now)
        s_axi_wvalid = 1'b0;
    end
    drop_requests();
    if (read_answered < 0 || write_answered < 0)
      fail("read and write presented together were not both answered");
    else if (!(read_taken < write_taken && read_answered < write_taken))
      fail($sformatf("read taken %0d answered %0d, write taken %0d: the read must finish first", read_taken, read_answered, write_taken));
    else if (read_data != 32'h4B46_0100)
      fail($sformatf("VERSION read beside a write gave 0x%08h", read_data));
    check_register(MIN_ENERGY_ADDR, 32'h55, "MIN_ENERGY written beside a read");

    // hold the write response and offer a read
    @(posedge axi_clk);
    #(SKEW);
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = MIN_ENERGY_ADDR;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    waited = 0;
    response_now = 1'b0;
    while (!response_now && waited < AXI_WAIT) begin
      @(posedge axi_clk);
      waited++;
      write_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      response_now = s_axi_bvalid;
      #(SKEW);
      if (write_now)
        s_axi_awvalid = 1'b0;
      if (data_now)
        s_axi_wvalid = 1'b0;
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = VERSION_ADDR;
    repeat (12) begin
      @(posedge axi_clk);
      if (s_axi_arready)
        fail("read address taken while a write response waits");
      if (!s_axi_bvalid)
        fail("write response withdrawn before it was taken");
    end
    #(SKEW);
    s_axi_bready = 1'b1;
    waited = 0;
    read_now = 1'b0;
    while (!read_now && waited < AXI_WAIT) begin
      @(posedge axi_clk);
      waited++;
      read_now = s_axi_arvalid && s_axi_arready;
      #(SKEW);
      if (read_now)
        s_axi_arvalid = 1'b0;
    end
    response_now = 1'b0;
    while (!response_now && waited < AXI_WAIT) begin
      @(posedge axi_clk);
      waited++;
      response_now = s_axi_rvalid && s_axi_rready;
      read_data = s_axi_rdata;
    end
    if (waited >= AXI_WAIT)
      fail("read after a held write response never finished");
    else if (read_data != 32'h4B46_0100)
      fail($sformatf("VERSION read after a held write response gave 0x%08h", read_data));
    check_register(MIN_ENERGY_ADDR, 32'h1, "MIN_ENERGY after a held write response");
  endtask

  // ---------------------------------------------------------------------
  // lost words

  // Write plain layer rows, so results do not depend on the start state
  task automatic write_plain_rows();
    for (int r = 0; r < 36; r++) begin
      write_register(LAYER_ADDR + 12'(32 * r), {16'hFFFF, 16'h0100}, 4'hF, OKAY);
      write_register(LAYER_ADDR + 12'(32 * r + 4), 32'h10, 4'hF, OKAY);
      write_register(LAYER_ADDR + 12'(32 * r + 8), 32'h10, 4'hF, OKAY);
      write_register(LAYER_ADDR + 12'(32 * r + 12), 32'h1_0000, 4'hF, OKAY);
      write_register(LAYER_ADDR + 12'(32 * r + 16), 32'h1_0000, 4'hF, OKAY);
    end
  endtask

  function automatic logic [79:0] lost_word(int cluster, int layer);
    int energy;
    energy = 300 + ((cluster * 37 + layer * 11) % 256);
    return input_word(1, cluster, layer, energy, energy * (cluster - 10) * 8, energy * (layer - 18) * 4);
  endfunction

  // Fill the staging FIFO of each engine with a burst of four words a cycle,
  // so that the layer 0 word of a new cluster that comes next is lost there.
  // The burst takes a quarter of the FIFO depth of the engine's clusters
  // layer by layer, so it stays within the eight layers of the cache.
  // The distributor has opened that cluster on a slot untouched since the
  // reset, so its later layers must start from a clear status: 35 measured
  // layers and no start beyond the last layer. The event has 64 clusters, so
  // every engine also uses its last slot.
  task automatic run_lost_words();
    logic [3:0][79:0] data;
    logic [79:0] pending [$];
    logic [127:0] word;
    longint limit;
    int results;
    int id;
    int expected_engine;
    int expected_count;
    int filled;
    int clusters;

    watchdog_cycles = cycle + 60000;
    reset_both(40);
    write_plain_rows();
    received_word.delete();
    received_cycle.delete();
    monitor_mode = COLLECT;
    idle_cycles(8);

    // primer event, discarded after the reset
    send_word(0, input_word(0, 0, 0, 300, 0, 0));
    idle_cycles(20);
    clusters = kf_pkg::STAGE_DEPTH / 4;

    // open the burst's clusters, cluster c on engine c % 4 at slot c / 4
    for (int c = 0; c < kf_pkg::STAGE_DEPTH / 4; c++) begin
      for (int s = 0; s < 4; s++)
        data[s] = lost_word(4 * c + s, 0);
      drive_cycle(4'hF, data);
    end
    idle_cycles(30);

    // Burst each engine, then lose the layer 0 word of the next cluster. The
    // free count is taken before the cycle's move to the queue, so a 16-word
    // FIFO stands at 4, 7, 10, 13 and 15 words and then has room for one
    // word, the next of the burst on the first lane. A 32-word FIFO takes ten
    // cycles of four words to reach 31.
    for (int e = 0; e < 4; e++) begin
      int held;
      int count;
      held = 0;
      filled = 0;
      while (held < kf_pkg::STAGE_DEPTH - 1) begin
        count = (kf_pkg::STAGE_DEPTH - 1 - held + (held > 0 ? 1 : 0)) < 4
            ? kf_pkg::STAGE_DEPTH - 1 - held + (held > 0 ? 1 : 0) : 4;
        for (int s = 0; s < 4; s++)
          data[s] = lost_word(4 * ((filled + s) % clusters) + e, 1 + (filled + s) / clusters);
        drive_cycle(4'((1 << count) - 1), data);
        held = held + count - (held > 0 ? 1 : 0);
        filled += count;
      end
      data[0] = lost_word(4 * (filled % clusters) + e, 1 + filled / clusters);
      data[1] = lost_word(kf_pkg::STAGE_DEPTH + e, 0);
      drive_cycle(4'h3, data);
      filled++;
      idle_cycles(60);
    end
    $display("four bursts sent at cycle %0d", cycle);

    // open the other clusters, so that every engine reaches slot 15
    for (int c = kf_pkg::STAGE_DEPTH + 4; c < 64; c += 4) begin
      for (int s = 0; s < 4; s++)
        data[s] = lost_word(c + s, 0);
      drive_cycle(4'hF, data);
    end

    // remaining layers at four words a cycle, one layer every 40 cycles
    for (int layer = 1; layer < 36; layer++) begin
      pending.delete();
      for (int c = kf_pkg::STAGE_DEPTH; c < kf_pkg::STAGE_DEPTH + 4; c++)
        pending.push_back(lost_word(c, layer));
      for (int c = 0; c < kf_pkg::STAGE_DEPTH; c++)
        if (clusters * (layer - 1) + c / 4 >= filled)
          pending.push_back(lost_word(c, layer));
      for (int c = kf_pkg::STAGE_DEPTH + 4; c < 64; c++)
        pending.push_back(lost_word(c, layer));
      for (int k = 0; k < pending.size(); k += 4) begin
        for (int s = 0; s < 4; s++)
          data[s] = pending[k + s];
        drive_cycle(4'hF, data);
      end
      idle_cycles(40 - (pending.size() + 3) / 4);
    end

    // the next event closes the cluster set
    send_word(0, input_word(2, 0, 0, 300, 0, 0));
    idle_cycles(1);
    limit = cycle + 3000;
    while (received_word.size() < 64 && cycle < limit)
      @(posedge clk);
    idle_cycles(10);
    $display("%0d results by cycle %0d", received_word.size(), cycle);

    // results of the event, in cluster order
    results = 0;
    foreach (received_word[i]) begin
      word = received_word[i];
      if (int'(word[125:122]) != 1)
        continue;
      id = int'(word[121:116]);
      expected_engine = id % 4;
      expected_count = (id >= kf_pkg::STAGE_DEPTH && id < kf_pkg::STAGE_DEPTH + 4) ? 35 : 36;
      if (id != results)
        fail($sformatf("result %0d is for cluster %0d:%s", results, id, result_text(word)));
      else if (word[108] || word[107] || int'(word[127:126]) != expected_engine || int'(word[115:110]) != expected_count
               || int'(word[105:100]) > 35)
        fail($sformatf("cluster %0d expected engine %0d with %0d measured layers:%s", id, expected_engine, expected_count,
                       result_text(word)));
      results++;
    end
    if (results != 64)
      fail($sformatf("%0d results for the event, 64 clusters sent", results));

    // one staging overflow in every engine and nothing else
    check_register(STATUS_ADDR, 32'h0000_1111, "STATUS after the bursts");
    check_register(DROPPED_ADDR, 32'h0, "DROPPED after the bursts");
    monitor_mode = IGNORE;
  endtask

  // ---------------------------------------------------------------------
  // STATUS clears during an overflow

  localparam int FLOOD_CYCLES = 140;

  longint flood_start = 0;
  longint flood_end = 0;

  function automatic logic [79:0] flood_word(int tag, int cluster, int layer);
    return input_word(tag, cluster, layer, 300, 1600, -1600);
  endfunction

  // open 64 clusters, cluster c on engine c % 4
  task automatic open_clusters(int tag);
    logic [3:0][79:0] data;
    for (int c = 0; c < 64; c += 4) begin
      for (int s = 0; s < 4; s++)
        data[s] = flood_word(tag, c + s, 0);
      drive_cycle(4'hF, data);
    end
    idle_cycles(30);
  endtask

  // Send layers 1 to 35 of the 16 clusters of one engine four words a
  // cycle, 560 words in 140 cycles. The staging FIFO is full within 11
  // cycles, also with 32 words, and loses words in every later cycle.
  task automatic flood(int tag, int engine);
    logic [3:0][79:0] data;
    flood_start = cycle + 1;
    flood_end = flood_start + FLOOD_CYCLES;
    for (int layer = 1; layer < 36; layer++)
      for (int k = 0; k < 16; k += 4) begin
        for (int s = 0; s < 4; s++)
          data[s] = flood_word(tag, 4 * (k + s) + engine, layer);
        drive_cycle(4'hF, data);
      end
    idle_cycles(1);
  endtask

  // Clear the engine's four STATUS bits 50 cycles into its flood, then read
  // STATUS 200 cycles after the flood. The words lost after the clear must
  // set the staging bit again, and the bits that were written 0 must stay.
  task automatic clear_in_flood(int engine);
    logic [31:0] held;
    logic [31:0] status;
    logic [31:0] mask;
    longint cleared;
    mask = 32'hF << (4 * engine);
    read_register(STATUS_ADDR, held, OKAY);
    if (held & mask)
      fail($sformatf("STATUS 0x%08h before the flood of engine %0d", held, engine));
    cleared = 0;
    fork
      flood(1, engine);
      begin
        repeat (50) @(posedge clk);
        write_register(STATUS_ADDR, mask, 4'b0001 << (engine / 2), OKAY);
        cleared = cycle;
      end
    join
    idle_cycles(200);
    read_register(STATUS_ADDR, status, OKAY);
    $display("engine %0d: clear answered %0d cycles into the flood, %0d before its end, STATUS 0x%08h after it", engine,
             cleared - flood_start, flood_end - cleared, status);
    if (flood_end - cleared < 40)
      fail($sformatf("the clear of engine %0d was answered only %0d cycles before the flood ended", engine, flood_end - cleared));
    else if (!status[4 * engine])
      fail($sformatf("STATUS is 0x%08h after the flood, %s clear although engine %0d lost words for %0d cycles after the clear",
                     status, status_bit_name(4 * engine), engine, flood_end - cleared));
    if (held & ~status)
      fail($sformatf("STATUS 0x%08h before the flood and 0x%08h after it: a write of 0 cleared bits 0x%08h", held, status,
                     held & ~status));
  endtask

  // Clear STATUS and read it back again and again during a flood of engine
  // 0. A read that follows its clear within the cycles of lost words must
  // find bit 0 set.
  task automatic clears_in_flood();
    logic [31:0] status;
    longint cleared;
    longint answered;
    int judged;
    judged = 0;
    fork
      flood(2, 0);
      begin
        repeat (40) @(posedge clk);
        while (cycle < flood_end) begin
          write_register(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
          cleared = cycle;
          read_register(STATUS_ADDR, status, OKAY);
          answered = cycle;
          if (answered > flood_end)
            break;
          judged++;
          $display("clear answered at flood cycle %0d, STATUS 0x%08h read by flood cycle %0d", cleared - flood_start,
                   status, answered - flood_start);
          if (!status[0])
            fail($sformatf("STATUS read 0x%08h between flood cycles %0d and %0d, %s clear while engine 0 loses words in every cycle",
                           status, cleared - flood_start, answered - flood_start, status_bit_name(0)));
        end
      end
    join
    if (judged < 2)
      fail($sformatf("only %0d STATUS reads fell inside the flood", judged));
  endtask

  task automatic run_status_clear();
    watchdog_cycles = cycle + 40000;
    reset_both(40);
    write_plain_rows();
    monitor_mode = IGNORE;
    idle_cycles(8);

    // primer event, discarded after the reset
    send_word(0, flood_word(0, 0, 0));
    idle_cycles(20);

    // one clear in the flood of each engine
    open_clusters(1);
    for (int engine = 0; engine < 4; engine++)
      clear_in_flood(engine);

    // clears and reads throughout a flood
    write_register(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    open_clusters(2);
    clears_in_flood();
  endtask

  // ---------------------------------------------------------------------
  // parameter cache after a core reset

  task automatic core_reset();
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    #(40 * period_ns);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
  endtask

  function automatic logic [79:0] cache_word(int tag, int cluster, int layer);
    return input_word(tag, cluster, layer, 300, 0, 0);
  endfunction

  // send layers of the first clusters of an event, one layer every 20 cycles
  task automatic send_layers(int tag, int first_cluster, int clusters, int first, int last);
    logic [3:0][79:0] data;
    for (int layer = first; layer <= last; layer++) begin
      data = '0;
      for (int s = 0; s < clusters; s++)
        data[s] = cache_word(tag, first_cluster + s, layer);
      drive_cycle(4'((1 << clusters) - 1), data);
      idle_cycles(19);
    end
  endtask

  // Leave layers 0 to residue of one event in the cache, reset the core, and
  // race the next event of the same parity and tag against one of the other
  // parity, two broadcast requests a cycle. The request for layer residue is
  // the second of the fourth cycle and finds the queue of four full, so every
  // engine must wait for that layer although its cache held it before the
  // reset. The race needs three layers ahead of the lost one. The second
  // request of the race's second cycle belongs to the other event, whose one
  // cluster is on engine 0, so a lost request that took a queued one's place
  // would leave engines 1 to 3 without a wait.
  task automatic stale_cache_scenario(int parity, int residue);
    int tag;
    int second;
    logic [3:0][79:0] data;

    tag = (2 * residue + parity) % 16;
    $display("cache scenario: parity %0d, layers 0 to %0d before the reset, tag %0d", parity, residue, tag);
    core_reset();
    send_word(0, cache_word(tag - 1, 0, 0));
    idle_cycles(4);
    send_layers(tag, 0, 1, 0, residue);
    idle_cycles(30);

    // same parity and tag after the reset
    core_reset();
    send_word(0, cache_word(tag - 1, 0, 0));
    idle_cycles(4);
    send_layers(tag, 0, 4, 0, 0);
    send_layers(tag, 0, 1, 1, residue - 4);

    // race, the other event opening on engine 0
    second = 1 + (residue + parity) % 3;
    for (int step = 0; step < 4; step++) begin
      data = '0;
      data[step < 3 ? 0 : second] = cache_word(tag, 0, residue - 3 + step);
      data[step < 3 ? second : 0] = cache_word(tag + 1, 9, step);
      drive_cycle(4'b0001 | (4'b0001 << second), data);
    end
    idle_cycles(8);

    // the other three clusters reach the lost layer
    for (int layer = 1; layer <= residue; layer++) begin
      data = '0;
      for (int s = 1; s < 4; s++)
        data[s] = cache_word(tag, s, layer);
      drive_cycle(4'b1110, data);
      idle_cycles(19);
    end
    idle_cycles(120);
    check_register(STATUS_ADDR, 32'h0001_4444, $sformatf("STATUS after losing layer %0d of parity %0d", residue, parity));
    write_register(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
  endtask

  task automatic run_stale_cache();
    watchdog_cycles = cycle + 40000;
    reset_both(40);
    monitor_mode = IGNORE;
    for (int parity = 0; parity < 2; parity++)
      for (int residue = 4; residue < 8; residue++)
        stale_cache_scenario(parity, residue);
  endtask

  // ---------------------------------------------------------------------
  // bench-made traffic for the reset run

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_clusters = 12;

  // Events start every 513 cycles, so the words of two overlapping events
  // fall nine cycles apart within every 18-cycle layer window.
  task automatic run_traffic();
    longint start [2];
    int tag [2];
    bit live [2];
    bit closing [2];
    int ids [2][64];
    longint next_start;
    int next_tag;
    int slot;
    int count;
    bit closed;
    logic [3:0] valid;
    logic [3:0][79:0] data;

    traffic_running = 1'b1;
    live = '{1'b0, 1'b0};
    closing = '{1'b0, 1'b0};
    next_start = cycle + 2;
    next_tag = 0;
    slot = 0;
    closed = 1'b0;
    forever begin
      @(posedge clk);
      #(SKEW);

      // open an event, or a closing one of layer 0 words alone
      if (cycle >= next_start && !closed) begin
        if (live[slot])
          fail("traffic events overlap");
        live[slot] = 1'b1;
        start[slot] = cycle;
        tag[slot] = next_tag;
        closing[slot] = !traffic_on;
        closed = !traffic_on;
        for (int k = 0; k < 64; k++)
          ids[slot][k] = k;
        for (int k = 63; k > 0; k--) begin
          int other;
          int swap;
          other = $urandom_range(0, k);
          swap = ids[slot][k];
          ids[slot][k] = ids[slot][other];
          ids[slot][other] = swap;
        end
        for (int k = 0; k < traffic_clusters; k++)
          order_id[next_tag][k] = ids[slot][k];
        order_count[next_tag] = traffic_clusters;
        order_last[next_tag] = cycle + 35 * 18 + (traffic_clusters - 1) / 4;
        next_tag = (next_tag + 1) % 16;
        next_start = cycle + TRAFFIC_PERIOD;
        slot = 1 - slot;
      end

      // words of both events in flight
      valid = '0;
      data = '0;
      for (int s = 0; s < 2; s++) begin
        longint relative;
        int layer;
        int offset;
        if (!live[s])
          continue;
        relative = cycle - start[s];
        layer = int'(relative / 18);
        offset = int'(relative % 18);
        if (layer > (closing[s] ? 0 : 35)) begin
          live[s] = 1'b0;
          continue;
        end
        for (int k = 4 * offset; k < 4 * offset + 4 && k < traffic_clusters; k++) begin
          int energy;
          int id;
          id = ids[s][k];
          energy = 200 + ((id * 29 + layer * 7) % 512);
          if (valid[k % 4])
            fail("traffic words collide");
          valid[k % 4] = 1'b1;
          data[k % 4] = input_word(tag[s], id, layer, energy, energy * (id - 32) * 4, energy * (layer - 18) * 4);
        end
      end
      in_valid = valid;
      in_data = data;
      if (closed && !live[0] && !live[1])
        break;
    end
    @(posedge clk);
    #(SKEW);
    in_valid = '0;
    in_data = '0;
    traffic_running = 1'b0;
  endtask

  // background register traffic
  bit poller_on = 1'b0;
  bit poller_running = 1'b0;

  task automatic run_poller();
    logic [1:0] response;
    logic [31:0] data;
    bit answered;
    poller_running = 1'b1;
    while (poller_on) begin
      if (!axi_rst_n) begin
        @(posedge axi_clk);
        continue;
      end
      axi_access(1'b0, VERSION_ADDR, '0, '0, response, data, answered);
      if (answered && response == OKAY && data != 32'h4B46_0100)
        fail($sformatf("VERSION read 0x%08h during traffic", data));
      if (!axi_rst_n)
        continue;
      axi_access(1'b1, MIN_ENERGY_ADDR, 32'h1, 4'hF, response, data, answered);
      if (!axi_rst_n)
        continue;
      axi_access(1'b0, STATUS_ADDR, '0, '0, response, data, answered);
      if (answered && response == OKAY && data != 0)
        fail($sformatf("STATUS read 0x%08h during traffic", data));
      repeat ($urandom_range(0, 5)) @(posedge axi_clk);
    end
    poller_running = 1'b0;
  endtask

  task automatic stop_poller();
    poller_on = 1'b0;
    wait (!poller_running);
  endtask

  task automatic start_poller();
    poller_on = 1'b1;
    fork
      run_poller();
    join_none
  endtask

  // wait until traffic gives complete events again
  task automatic expect_events(int count, string after);
    int earlier;
    longint limit;
    earlier = groups_done;
    limit = cycle + 7000;
    while (groups_done < earlier + count && cycle < limit)
      @(posedge clk);
    if (groups_done < earlier + count)
      fail($sformatf("%0d of %0d events left after %s", groups_done - earlier, count, after));
    else
      $display("%0d events after %s", count, after);
  endtask

  // assert at a random point of the current core cycle
  task automatic random_offset(real span_ns);
    #(0.05 + span_ns * $urandom_range(0, 900) / 1000.0);
  endtask

  task automatic access_after(string after);
    logic [1:0] response;
    logic [31:0] data;
    bit answered;
    @(posedge axi_clk);
    axi_access(1'b0, VERSION_ADDR, '0, '0, response, data, answered);
    if (!answered || response != OKAY || data != 32'h4B46_0100)
      fail($sformatf("read in the first cycle after %s: answered %0d, response %0d, data 0x%08h", after, answered, response, data));
  endtask

  // Assert the core or the AXI reset in every axi_clk cycle of one access
  task automatic reset_sweep(bit core, bit write, logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] read_data;
    bit answered;
    longint begun;
    int length;

    // length of an undisturbed access
    @(posedge axi_clk);
    begun = axi_cycle;
    axi_access(write, address, data, 4'hF, response, read_data, answered);
    length = int'(axi_cycle - begun);
    if (!answered || response != OKAY)
      fail($sformatf("access at 0x%03h before the sweep answered %0d", address, response));

    for (int k = 0; k <= length + 1; k++) begin
      @(posedge axi_clk);
      fork
        axi_access(write, address, data, 4'hF, response, read_data, answered);
        begin
          repeat (k) @(posedge axi_clk);
          #(0.05 + 1.6 * $urandom_range(0, 1000) / 1000.0);
          if (core)
            rst_n = 1'b0;
          else
            axi_rst_n = 1'b0;
          #(MIN_RESET_CYCLES * period_ns);
          rst_n = 1'b1;
          axi_rst_n = 1'b1;
        end
      join
      if (core && !answered)
        fail($sformatf("%s at 0x%03h with a core reset at cycle %0d got no response", access_name(write), address, k));
      if (!core && k + 2 < length && answered)
        fail($sformatf("%s at 0x%03h answered across an AXI reset at cycle %0d", access_name(write), address, k));
      access_after($sformatf("a %s reset at cycle %0d of a %s", core ? "core" : "AXI", k, access_name(write)));
    end
    $display("%s reset swept over %0d cycles of a %s at 0x%03h", core ? "core" : "AXI", length + 2, access_name(write), address);
  endtask

  task automatic run_resets();
    logic [31:0] value;

    watchdog_cycles = cycle + 150000;
    monitor_mode = GROUPS;
    reset_both(40);

    write_plain_rows();

    traffic_on = 1'b1;
    fork
      run_traffic();
    join_none
    start_poller();
    expect_events(2, "the first reset");

    // core reset alone
    stop_poller();
    write_register(TIMEOUT_ADDR, 32'h0D00, 4'hF, OKAY);
    repeat ($urandom_range(0, TRAFFIC_PERIOD)) @(posedge clk);
    random_offset(period_ns);
    $display("core reset alone at cycle %0d", cycle);
    rst_n = 1'b0;
    #(MIN_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    access_after("the core reset");
    check_register(TIMEOUT_ADDR, 32'h0C00, "TIMEOUT after the core reset");
    start_poller();
    expect_events(2, "the core reset");

    // AXI reset alone keeps the core going
    stop_poller();
    write_register(TIMEOUT_ADDR, 32'h0D00, 4'hF, OKAY);
    repeat ($urandom_range(0, TRAFFIC_PERIOD)) @(posedge clk);
    random_offset(period_ns);
    $display("AXI reset alone at cycle %0d", cycle);
    axi_rst_n = 1'b0;
    #(MIN_RESET_CYCLES * period_ns);
    axi_rst_n = 1'b1;
    access_after("the AXI reset");
    check_register(TIMEOUT_ADDR, 32'h0D00, "TIMEOUT after the AXI reset");
    write_register(TIMEOUT_ADDR, 32'h0C00, 4'hF, OKAY);
    start_poller();
    expect_events(2, "the AXI reset");

    // both together
    repeat ($urandom_range(0, TRAFFIC_PERIOD)) @(posedge clk);
    stop_poller();
    random_offset(period_ns);
    $display("both resets at cycle %0d", cycle);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(MIN_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    access_after("both resets");
    start_poller();
    expect_events(2, "both resets");

    // core released first
    repeat ($urandom_range(0, TRAFFIC_PERIOD)) @(posedge clk);
    stop_poller();
    random_offset(period_ns);
    $display("both resets, core released first, at cycle %0d", cycle);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(MIN_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    repeat ($urandom_range(1, 8)) @(posedge axi_clk);
    random_offset(1.6);
    axi_rst_n = 1'b1;
    access_after("the AXI release");
    start_poller();
    expect_events(2, "the core release");

    // AXI released first, with an access waiting for the core
    repeat ($urandom_range(0, TRAFFIC_PERIOD)) @(posedge clk);
    stop_poller();
    random_offset(period_ns);
    $display("both resets, AXI released first, at cycle %0d", cycle);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(MIN_RESET_CYCLES * period_ns);
    axi_rst_n = 1'b1;
    fork
      access_after("the AXI release with the core in reset");
      begin
        repeat ($urandom_range(1, 8)) @(posedge axi_clk);
        random_offset(1.6);
        rst_n = 1'b1;
      end
    join
    access_after("the core release");
    start_poller();
    expect_events(2, "the AXI release");

    // each reset in every cycle of an access
    stop_poller();
    reset_sweep(1'b1, 1'b1, MIN_ENERGY_ADDR, 32'h1);
    reset_sweep(1'b1, 1'b0, VERSION_ADDR, 32'h0);
    reset_sweep(1'b1, 1'b1, LAYER_ADDR + 12'(32 * 40 + 20), 32'h1234_5678);
    reset_sweep(1'b1, 1'b0, LAYER_ADDR + 12'(32 * 40 + 20), 32'h0);
    reset_sweep(1'b0, 1'b1, MIN_ENERGY_ADDR, 32'h1);
    reset_sweep(1'b0, 1'b0, VERSION_ADDR, 32'h0);
    start_poller();
    expect_events(1, "the sweeps");

    // steady traffic adds no drop, timeout or error
    stop_poller();
    read_register(DROPPED_ADDR, value, OKAY);
    read_register(TIMEOUTS_ADDR, value, OKAY);
    start_poller();
    expect_events(2, "clearing the counters");
    stop_poller();
    traffic_on = 1'b0;
    wait (!traffic_running);
    repeat (1800) @(posedge clk);
    close_group();
    check_register(EVENTS_ADDR, 32'(groups_since_reset), "EVENTS since the last core reset");
    check_register(DROPPED_ADDR, 32'h0, "DROPPED in steady traffic");
    check_register(TIMEOUTS_ADDR, 32'h0, "TIMEOUTS in steady traffic");
    check_register(STATUS_ADDR, 32'h0, "STATUS after the resets");
    $display("%0d complete events, longest wait from last word to last result %0d cycles, %0d AXI responses",
             groups_done, group_worst, check_responses);
  endtask

  // ---------------------------------------------------------------------
  // run selection

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);

    // run each test of a comma-separated list in turn
    begin
      string name;
      int begun;
      begun = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(begun, i - 1);
          begun = i + 1;
          run_test(name);
        end
    end
    finish_run();
  end

  task automatic run_test(string name);
    $display("running %s at cycle %0d", name, cycle);
    if (name inside {"workload", "align", "overload", "large_noise", "drops", "reset_mid", "reset_partial", "timeout_order",
                     "timeout_tags", "result_burst", "sustained", "catch_up", "random_first", "start_streams"})
      run_case(name);
    else if (name == "directed") begin
      run_case("directed");
      run_case("thresholds");
    end
    else if (name == "axi")
      run_axi();
    else if (name == "resets")
      run_resets();
    else if (name == "lost_words")
      run_lost_words();
    else if (name == "reset_state") begin
      run_case("reset_slots_even");
      run_case("reset_slots_odd");
      run_stale_cache();
    end
    else if (name == "status_clear")
      run_status_clear();
    else
      fail($sformatf("unknown test '%s'", name));
  endtask

endmodule
