module mbist_engine #(
  parameter MACROS = 9
) (
  input clock,
  input reset_n,
  input test_mode,
  input mbist_select,
  input start,
  output busy,
  output done,
  output bist_enable,
  output [MACROS-1:0] bist_select,
  output bist_write,
  output bist_read,
  output [7:0] bist_address,
  output bist_data,
  output bist_clear
);

  // march c-: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  localparam LAST_ELEMENT = 3'd5;
  // The last read takes five edges from the sequence to its fail flag: bus register, row stage,
  // macro, read register, flag. Done follows one cycle later, so a status read that shows done
  // also shows every fail flag.
  localparam DRAIN_CYCLES = 3'd5;

  reg running;
  reg draining;
  reg finished;
  reg [2:0] drain_count;
  reg [3:0] macro;
  reg [2:0] element;
  reg second_operation;
  reg [7:0] address;
  reg [MACROS-1:0] select_out;
  reg write_out;
  reg read_out;
  reg [7:0] address_out;
  reg data_out;
  reg clear_out;

  wire engine_clock;
  wire element_single;
  wire element_down;
  wire operation_write;
  wire operation_data;
  wire word_done;
  wire element_done;
  wire macro_done;
  wire [MACROS-1:0] macro_select;

  clock_gate u_clock_gate (
    .clock(clock),
    .enable(start | running | draining | ~reset_n),
    .test_enable(test_mode),
    .gated_clock(engine_clock)
  );

  // decode of the current operation
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign operation_write = (element == 3'd0) || second_operation;
  assign operation_data = (element == 3'd0) ? 1'b0 : (element[0] ^ ~second_operation);
  assign word_done = element_single || second_operation;
  assign element_done = word_done && (element_down ? (address == 8'd0) : (address == 8'd255));
  assign macro_done = element_done && (element == LAST_ELEMENT);
  assign macro_select = {{(MACROS - 1){1'b0}}, 1'b1} << macro;

  // sequence
  always @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      finished <= 1'b0;
      drain_count <= 3'd0;
      macro <= 4'd0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
    end else if (start && !running && !draining) begin
      running <= 1'b1;
      finished <= 1'b0;
      macro <= 4'd0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (!word_done) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!element_done) begin
          address <= element_down ? address - 8'd1 : address + 8'd1;
        end else if (!macro_done) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (macro != MACROS - 1) begin
          macro <= macro + 4'd1;
          element <= 3'd0;
          address <= 8'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= 3'd0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == DRAIN_CYCLES - 3'd1) begin
        draining <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // registered bist bus
  always @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      select_out <= {MACROS{1'b0}};
      write_out <= 1'b0;
      read_out <= 1'b0;
      address_out <= 8'd0;
      data_out <= 1'b0;
      clear_out <= 1'b0;
    end else begin
      clear_out <= start && !running && !draining;
      select_out <= running ? macro_select : {MACROS{1'b0}};
      write_out <= running && operation_write;
      read_out <= running && !operation_write;
      address_out <= address;
      data_out <= operation_data;
    end
  end

  assign busy = running | draining;
  assign done = finished;
  assign bist_enable = mbist_select;
  assign bist_select = select_out;
  assign bist_write = write_out;
  assign bist_read = read_out;
  assign bist_address = address_out;
  assign bist_data = data_out;
  assign bist_clear = clear_out;

endmodule
