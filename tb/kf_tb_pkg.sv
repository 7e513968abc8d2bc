// Testbench helpers

package kf_tb_pkg;

  // register map
  localparam logic [11:0] VERSION_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] MIN_ENERGY_ADDR = 12'h008;
  localparam logic [11:0] TIMEOUT_ADDR = 12'h00C;
  localparam logic [11:0] STATUS_ADDR = 12'h010;
  localparam logic [11:0] DROPPED_ADDR = 12'h014;
  localparam logic [11:0] TIMEOUTS_ADDR = 12'h018;
  localparam logic [11:0] EVENTS_ADDR = 12'h01C;
  localparam logic [11:0] VARIANCE_ADDR = 12'h100;
  localparam logic [11:0] LAYER_ADDR = 12'h800;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int LATENCY_BOUND = 1200;

  // result word fields, lowest bit first
  localparam int FIELDS = 13;
  localparam string FIELD_NAME [FIELDS] = '{"x_position", "x_slope", "y_position", "y_slope", "start_layer",
                                            "start_flag", "no_measurement", "missing", "saturated",
                                            "measured_count", "cluster_id", "event_tag", "engine"};
  localparam int FIELD_LSB [FIELDS] = '{0, 25, 50, 75, 100, 106, 107, 108, 109, 110, 116, 122, 126};
  localparam int FIELD_WIDTH [FIELDS] = '{25, 25, 25, 25, 6, 1, 1, 1, 1, 6, 6, 4, 2};

  function automatic bit address_valid(logic [11:0] address);
    return address < 12'h020 || (address >= 12'h100 && address < 12'h200) || address >= 12'h800;
  endfunction

  function automatic longint field(logic [127:0] word, int index);
    logic [127:0] shifted;
    longint value;
    shifted = word >> FIELD_LSB[index];
    value = longint'(shifted[31:0] & ((32'd1 << FIELD_WIDTH[index]) - 1));

    // sign-extend the four s25 fields
    if (index < 4 && value[24])
      value = value - (longint'(1) << 25);
    return value;
  endfunction

  function automatic string result_text(logic [127:0] word);
    string text;
    text = "";
    for (int i = FIELDS - 1; i >= 0; i--)
      text = {text, $sformatf(" %s=%0d", FIELD_NAME[i], field(word, i))};
    return text;
  endfunction

  function automatic string result_difference(logic [127:0] expected, logic [127:0] actual);
    string text;
    text = "";
    for (int i = FIELDS - 1; i >= 0; i--)
      if (field(expected, i) != field(actual, i))
        text = {text, $sformatf(" %s %0d/%0d", FIELD_NAME[i], field(expected, i), field(actual, i))};
    return text;
  endfunction

  // build one input word
  function automatic logic [79:0] input_word(int tag, int cluster, int layer, int energy, int x_sum, int y_sum);
    logic [79:0] word;
    word[79:76] = 4'(tag);
    word[75:70] = 6'(cluster);
    word[69:64] = 6'(layer);
    word[63:48] = 16'(energy);
    word[47:24] = 24'(x_sum);
    word[23:0] = 24'(y_sum);
    return word;
  endfunction

endpackage
