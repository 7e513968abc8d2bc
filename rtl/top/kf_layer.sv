// Layer table and broadcast

module kf_layer (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  request_valid,
  input  logic [23:0] request_layer,
  input  logic [3:0]  request_parity,
  input  logic [3:0]  request_tag1,
  output logic        overflow,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [5:0]  table_row,
  input  logic [2:0]  table_word,
  input  logic [31:0] table_data,
  input  logic [3:0]  table_strobe,
  output logic        table_acknowledge,
  output logic [31:0] table_read_data,

  output logic        par_valid,
  output logic        par_parity,
  output logic        par_tag1,
  output logic [5:0]  par_layer,
  output logic [15:0] par_spacing,
  output logic [31:0] par_spacing_sq,
  output logic [15:0] par_threshold,
  output logic [31:0] par_noise_x,
  output logic [31:0] par_noise_y,
  output logic [31:0] par_init_x,
  output logic [31:0] par_init_y
);

  // Request queue of four
  logic [7:0] queue [4];
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;

  logic [2:0] push_offset [4];
  logic [2:0] push_total;

  always_comb begin
    push_total = '0;
    for (int k = 0; k < 4; k++) begin
      push_offset[k] = push_total;
      push_total = push_total + 3'(request_valid[k]);
    end
  end

  logic [2:0] room;

  assign room = 3'd4 - count + 3'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (request_valid[k] && push_offset[k] < room) begin
        queue[2'(read_pointer + 2'(count) + 2'(push_offset[k]))] <=
          {request_tag1[k], request_parity[k], request_layer[6*k +: 6]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'(pop);
      count <= (push_total > room) ? 3'd4 : count - 3'(pop) + push_total;
      overflow <= (push_total > room);
    end
  end

  // Table access, broadcast first
  logic table_busy;
  logic table_read_done;

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         table_read;
  logic         table_merge;

  assign pop = (count != 3'd0);
  assign table_read = !pop && table_busy && !table_read_done;
  assign table_merge = !pop && table_busy && table_read_done && table_write;

  assign ram_enable = pop || table_read || table_merge;
  assign ram_write = table_merge;
  assign ram_address = pop ? queue[read_pointer][5:0] : table_row;

  // Merge the strobed bytes into the row read in the cycle before
  always_comb begin
    ram_write_data = ram_read_data;
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (table_word == 3'(w) && table_strobe[b]) begin
          ram_write_data[32*w + 8*b +: 8] = table_data[8*b +: 8];
        end
      end
    end
  end

  kf_table_ram u_table_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Step the AXI access
  // A write merges in the cycle right after its read, because a broadcast
  // read in between replaces the row at the SRAM output. It reads again then.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
      table_read_done <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      table_read_done <= table_read;
      table_acknowledge <= 1'b0;
      if (table_request) begin
        table_busy <= 1'b1;
      end else if (table_read_done && (table_merge || !table_write)) begin
        table_busy <= 1'b0;
        table_acknowledge <= 1'b1;
      end
    end
  end

  // Select the addressed word of the row
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 8; w++) begin
      if (table_word == 3'(w)) begin
        read_word = ram_read_data[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_done) begin
      table_read_data <= read_word;
    end
  end

  // Capture the row
  logic        broadcast_read;
  logic [7:0]  broadcast_tag;
  logic        row_valid;
  logic [7:0]  row_tag;
  logic [31:0] row_word0;
  logic [31:0] row_noise_x;
  logic [31:0] row_noise_y;
  logic [31:0] row_init_x;
  logic [31:0] row_init_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_read <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      broadcast_read <= pop;
      row_valid <= broadcast_read;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_tag <= queue[read_pointer];
    row_tag <= broadcast_tag;
    row_word0 <= ram_read_data[31:0];
    row_noise_x <= ram_read_data[63:32];
    row_noise_y <= ram_read_data[95:64];
    row_init_x <= ram_read_data[127:96];
    row_init_y <= ram_read_data[159:128];
  end

  // Form D x D from byte partial products
  logic        square_valid;
  logic [7:0]  square_tag;
  logic [31:0] square_word0;
  logic [31:0] square_noise_x;
  logic [31:0] square_noise_y;
  logic [31:0] square_init_x;
  logic [31:0] square_init_y;
  logic [15:0] square_low;
  logic [16:0] square_middle;
  logic [15:0] square_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      par_valid <= 1'b0;
    end else begin
      square_valid <= row_valid;
      par_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_tag <= row_tag;
    square_word0 <= row_word0;
    square_noise_x <= row_noise_x;
    square_noise_y <= row_noise_y;
    square_init_x <= row_init_x;
    square_init_y <= row_init_y;
    square_low <= row_word0[7:0] * row_word0[7:0];
    square_middle <= (17'(row_word0[15:8]) * 17'(row_word0[7:0])) << 1;
    square_high <= row_word0[15:8] * row_word0[15:8];
  end

  // Sum D x D and drive the broadcast
  always_ff @(posedge clk) begin
    par_tag1 <= square_tag[7];
    par_parity <= square_tag[6];
    par_layer <= square_tag[5:0];
    par_spacing <= square_word0[15:0];
    par_threshold <= square_word0[31:16];
    par_spacing_sq <= {square_high, square_low} + (32'(square_middle) << 8);
    par_noise_x <= square_noise_x;
    par_noise_y <= square_noise_y;
    par_init_x <= square_init_x;
    par_init_y <= square_init_y;
  end

endmodule
