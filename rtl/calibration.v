module calibration (
  input clock,
  input reset_n,
  input hold,
  input [48:0] fifo0_data,
  input fifo0_empty,
  input [3:0] fifo0_visible,
  input [3:0] fifo0_pointer,
  input [7:0] fifo0_flags,
  output fifo0_read,
  input [47:0] fifo1_data,
  input fifo1_empty,
  input [3:0] fifo1_visible,
  input [3:0] fifo1_pointer,
  output fifo1_read,
  output config_valid,
  output [38:0] config_packet,
  input config_ready,
  input table_valid,
  input table_write,
  input [7:0] table_address,
  input [31:0] table_write_data,
  output table_ready,
  output table_read_valid,
  output [31:0] table_read_data,
  input bist_enable,
  input bist_select,
  input bist_write,
  input bist_read,
  input [7:0] bist_address,
  input bist_data,
  output bist_fail,
  input bist_clear,
  output [1:0] single_valid,
  output [23:0] single_raw_time,
  output [39:0] single_data,
  input [1:0] single_ready,
  output [15:0] single_stamp,
  output [1:0] single_taken,
  output [15:0] cycle,
  output [1:0] port_waiting,
  output port0_blocked
);

  reg last_port;
  reg [1:0] in_flight;

  reg [15:0] cycle_count;
  reg [3:0] seen0;
  reg [3:0] seen1;
  reg [15:0] stamps0 [0:7];
  reg [15:0] stamps1 [0:7];
  reg [15:0] lookup_stamp;
  reg [15:0] macro_stamp;
  reg [15:0] table_stamp;
  reg [15:0] out_stamp;

  reg request_enable;
  reg request_write;
  reg [7:0] request_address;
  reg [31:0] request_data;
  reg host_read_issued;
  reg host_read_in_macro;
  reg host_read_done;

  reg lookup_valid;
  reg lookup_port;
  reg [47:0] lookup_word;
  reg macro_valid;
  reg macro_port;
  reg [47:0] macro_word;
  reg table_valid_stage;
  reg table_port;
  reg [47:0] table_word;

  reg [1:0] out_valid;
  reg [23:0] out_raw_time;
  reg [39:0] out_single;
  reg [1:0] taken;

  reg packet_valid;
  reg [38:0] packet;

  wire table_bist_enable;
  wire table_bist_select;
  wire table_bist_write;
  wire table_bist_read;
  wire [7:0] table_bist_address;
  wire table_bist_data;
  wire table_bist_clear;

  wire [31:0] entry;
  wire [23:0] offset;
  wire [8:0] energy;
  wire [8:0] energy_low;
  wire [8:0] energy_high;
  wire [23:0] corrected_time;
  wire energy_ok;

  wire is_packet;
  wire ready0;
  wire ready1;
  wire pick0;
  wire pick1;
  wire lookup;
  wire [47:0] head;
  wire [3:0] fifo0_count;
  wire [7:0] fifo0_held;
  wire fifo0_single;

  // head selection
  // a single is popped only when its sorting queue has room and no other single of that port is
  // between here and the queue, because the table read cannot be stalled once issued.
  assign is_packet = fifo0_data[48];
  assign ready0 = !fifo0_empty && (is_packet ? !packet_valid : (!in_flight[0] && single_ready[0]));
  assign ready1 = !fifo1_empty && !in_flight[1] && single_ready[1];
  assign pick0 = !table_valid && !hold && ready0 && (!ready1 || last_port);
  assign pick1 = !table_valid && !hold && ready1 && (!ready0 || !last_port);
  assign lookup = (pick0 && !is_packet) || pick1;
  assign head = pick0 ? fifo0_data[47:0] : fifo1_data;

  assign fifo0_read = pick0;
  assign fifo1_read = pick1;
  assign table_ready = 1'b1;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_port <= 1'b0;
    end else if (pick0 || pick1) begin
      last_port <= pick1;
    end
  end

  // arrival stamps
  // Each receive fifo word is stamped with the core cycle in which the synchronized write pointer
  // passes it. A sorting queue uses the stamp to tell how long a single waited upstream.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= 16'd0;
      seen0 <= 4'd0;
      seen1 <= 4'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      seen0 <= fifo0_visible;
      seen1 <= fifo1_visible;
    end
  end

  always @(posedge clock) begin
    if (fifo0_visible != seen0) begin
      stamps0[seen0[2:0]] <= cycle_count;
    end
    if (fifo1_visible != seen1) begin
      stamps1[seen1[2:0]] <= cycle_count;
    end
  end

  assign cycle = cycle_count;

  // port 0 singles anywhere in the fifo, packets excluded
  assign fifo0_count = fifo0_visible - fifo0_pointer;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_held
      localparam [2:0] INDEX = k;
      wire [2:0] place;
      assign place = INDEX - fifo0_pointer[2:0];
      assign fifo0_held[k] = ({1'b0, place} < fifo0_count) && !fifo0_flags[k];
    end
  endgenerate

  assign fifo0_single = !fifo0_empty && (|fifo0_held);

  // singles between the fifo and the sorting queues, one per port at most
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_flight <= 2'b00;
      taken <= 2'b00;
    end else begin
      in_flight[0] <= (in_flight[0] && !out_valid[0]) || (pick0 && !is_packet);
      in_flight[1] <= (in_flight[1] && !out_valid[1]) || pick1;
      taken <= {pick1, pick0 && !is_packet};
    end
  end

  assign single_taken = taken;

  // singles of each port still ahead of its sorting queue
  assign port_waiting = {!fifo1_empty || in_flight[1], fifo0_single || in_flight[0]};

  // a port 0 single held behind a packet that waits for the register file
  assign port0_blocked = fifo0_single && is_packet && packet_valid;

  // configuration packets
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_valid <= 1'b0;
    end else if (pick0 && is_packet) begin
      packet_valid <= 1'b1;
    end else if (config_ready) begin
      packet_valid <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (pick0 && is_packet) begin
      packet <= fifo0_data[47:9];
    end
  end

  assign config_valid = packet_valid;
  assign config_packet = packet;

  // table request register, host first
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= table_valid || lookup;
      request_write <= table_valid && table_write;
    end
  end

  always @(posedge clock) begin
    if (table_valid) begin
      request_address <= table_address;
      request_data <= table_write_data;
    end else if (lookup) begin
      request_address <= head[23:16];
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_read_issued <= 1'b0;
      host_read_in_macro <= 1'b0;
      host_read_done <= 1'b0;
    end else begin
      host_read_issued <= table_valid && !table_write;
      host_read_in_macro <= host_read_issued;
      host_read_done <= host_read_in_macro;
    end
  end

  // bist bus register stage beside the table
  mbist_stage #(
    .MACROS(1)
  ) u_mbist_stage (
    .clock(clock),
    .reset_n(reset_n),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .row_enable(table_bist_enable),
    .row_select(table_bist_select),
    .row_write(table_bist_write),
    .row_read(table_bist_read),
    .row_address(table_bist_address),
    .row_data(table_bist_data),
    .row_clear(table_bist_clear)
  );

  sram_256x32 u_table (
    .clock(clock),
    .enable(request_enable),
    .write(request_write),
    .address(request_address),
    .write_data(request_data),
    .write_mask({32{1'b1}}),
    .read_data(entry),
    .reset_n(reset_n),
    .bist_enable(table_bist_enable),
    .bist_select(table_bist_select),
    .bist_write(table_bist_write),
    .bist_read(table_bist_read),
    .bist_address(table_bist_address),
    .bist_data(table_bist_data),
    .bist_clear(table_bist_clear),
    .bist_fail(bist_fail)
  );

  assign table_read_valid = host_read_done;
  assign table_read_data = entry;

  // lookup pipeline, aligned with the table read
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      macro_valid <= 1'b0;
      table_valid_stage <= 1'b0;
    end else begin
      lookup_valid <= lookup;
      macro_valid <= lookup_valid;
      table_valid_stage <= macro_valid;
    end
  end

  always @(posedge clock) begin
    if (lookup) begin
      lookup_port <= pick1;
      lookup_word <= head;
      lookup_stamp <= pick1 ? stamps1[fifo1_pointer[2:0]] : stamps0[fifo0_pointer[2:0]];
    end
    if (lookup_valid) begin
      macro_port <= lookup_port;
      macro_word <= lookup_word;
      macro_stamp <= lookup_stamp;
    end
    if (macro_valid) begin
      table_port <= macro_port;
      table_word <= macro_word;
      table_stamp <= macro_stamp;
    end
  end

  // correction
  assign offset = {{10{entry[13]}}, entry[13:0]};
  assign energy_low = entry[22:14];
  assign energy_high = entry[31:23];
  assign energy = table_word[8:0];
  assign corrected_time = table_word[47:24] + offset;
  assign energy_ok = (energy >= energy_low) && (energy <= energy_high);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 2'b00;
    end else begin
      out_valid <= {table_valid_stage && table_port, table_valid_stage && !table_port};
    end
  end

  always @(posedge clock) begin
    if (table_valid_stage) begin
      out_raw_time <= table_word[47:24];
      out_single <= {energy_ok, table_word[23:9], corrected_time};
      out_stamp <= table_stamp;
    end
  end

  assign single_valid = out_valid;
  assign single_raw_time = out_raw_time;
  assign single_data = out_single;
  assign single_stamp = out_stamp;

endmodule
