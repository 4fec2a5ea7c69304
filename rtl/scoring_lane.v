module scoring_lane (
  input clock,
  input reset_n,
  input test_mode,
  input [12:0] time_limit,
  input in_valid,
  input [31:0] in_operand_a,
  input [31:0] in_operand_b,
  input host_select,
  input host_write,
  input [7:0] host_address,
  input [31:0] host_data,
  input host_half,
  output [63:0] map_read_data,
  input bist_enable,
  input bist_select,
  input bist_write,
  input bist_read,
  input [7:0] bist_address,
  input bist_data,
  input bist_clear,
  output bist_fail,
  output reg out_accept,
  output reg out_sign,
  output reg [12:0] out_magnitude
);

  wire lane_clock;
  reg valid_l0;
  reg valid_l1;
  reg valid_l2;

  reg host_select_q;
  reg host_write_q;
  reg [7:0] host_address_q;
  reg [31:0] host_data_q;
  reg host_half_q;

  reg [31:0] operand_a;
  reg [31:0] operand_b;

  reg [23:0] time_difference;
  reg [5:0] bit_select_l1;
  reg energy_l1;

  reg time_ok;
  reg sign_l2;
  reg [12:0] magnitude_l2;
  reg [5:0] bit_select_l2;
  reg energy_l2;

  wire [23:0] difference;
  wire [13:0] negative_sum;
  wire positive_ok;
  wire negative_ok;
  wire [12:0] magnitude;
  wire map_bit;

  // lane clock runs while a pair is in flight
  clock_gate u_clock_gate (
    .clock(clock),
    .enable(in_valid | valid_l0 | valid_l1 | valid_l2 | ~reset_n),
    .test_enable(test_mode),
    .gated_clock(lane_clock)
  );

  always @(posedge lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_l0 <= 1'b0;
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
    end else begin
      valid_l0 <= in_valid;
      valid_l1 <= valid_l0;
      valid_l2 <= valid_l1;
    end
  end

  // l0 operands
  always @(posedge lane_clock) begin
    if (in_valid) begin
      operand_a <= in_operand_a;
      operand_b <= in_operand_b;
    end
  end

  // host map access
  // A host access is registered here, beside the map copy, and reaches the macro one cycle after
  // it is taken. The array takes it only in a cycle in which no pair enters the lanes, so the
  // macro sees it in a cycle with no pair at l0.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_select_q <= 1'b0;
    end else begin
      host_select_q <= host_select;
    end
  end

  always @(posedge clock) begin
    if (host_select) begin
      host_write_q <= host_write;
      host_address_q <= host_address;
      host_data_q <= host_data;
      host_half_q <= host_half;
    end
  end

  // l1 map address and time difference
  sram_256x64 u_map (
    .clock(clock),
    .enable(host_select_q | valid_l0),
    .write(host_select_q & host_write_q),
    .address(host_select_q ? host_address_q : {operand_a[30:24], operand_b[30]}),
    .write_data({host_data_q, host_data_q}),
    .write_mask({{32{host_half_q}}, {32{~host_half_q}}}),
    .read_data(map_read_data),
    .reset_n(reset_n),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  assign difference = operand_b[23:0] - operand_a[23:0];

  always @(posedge lane_clock) begin
    time_difference <= difference;
    bit_select_l1 <= operand_b[29:24];
    energy_l1 <= operand_a[31] & operand_b[31];
  end

  // l2 time test
  // a negative difference passes when its low 13 bits plus the limit carry out of bit 12
  assign positive_ok = ~|time_difference[23:13] & (time_difference[12:0] <= time_limit);
  assign negative_sum = {1'b0, time_difference[12:0]} + {1'b0, time_limit};
  assign negative_ok = (&time_difference[23:13]) & negative_sum[13];
  assign magnitude = time_difference[23] ? (~time_difference[12:0] + 13'd1) : time_difference[12:0];

  always @(posedge lane_clock) begin
    time_ok <= positive_ok | negative_ok;
    sign_l2 <= time_difference[23];
    magnitude_l2 <= magnitude;
    bit_select_l2 <= bit_select_l1;
    energy_l2 <= energy_l1;
  end

  // l3 accept
  assign map_bit = map_read_data[bit_select_l2];

  always @(posedge lane_clock) begin
    out_accept <= map_bit & energy_l2 & time_ok;
    out_sign <= sign_l2;
    out_magnitude <= magnitude_l2;
  end

endmodule
