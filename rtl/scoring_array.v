module scoring_array #(
  parameter LANES = 4
) (
  input clock,
  input reset_n,
  input test_mode,
  input [12:0] time_limit,
  input map_valid,
  input map_write,
  input [7:0] map_address,
  input map_half,
  input [31:0] map_write_data,
  output map_ready,
  output reg map_read_valid,
  output [31:0] map_read_data,
  input bist_enable,
  input [LANES-1:0] bist_select,
  input bist_write,
  input bist_read,
  input [7:0] bist_address,
  input bist_data,
  output [LANES-1:0] bist_fail,
  input bist_clear,
  input [3:0] load_valid,
  input load_small,
  input load_set,
  input load_group,
  input load_last,
  input [2:0] load_size,
  input [1:0] load_rotate,
  input [2:0] load_tag,
  input [127:0] load_operands,
  output reg set_release,
  output reg small_release,
  output result_valid,
  output result_last,
  output [1:0] result_tag,
  output [2:0] result_size,
  output [LANES-1:0] result_accept,
  output [LANES-1:0] result_sign,
  output [13*LANES-1:0] result_magnitude,
  input window_done,
  output small_valid,
  output [2:0] small_tag,
  output small_sign,
  output [12:0] small_magnitude
);

  localparam SMALL_DEPTH = 3;
  localparam ROWS = (LANES + 1) / 2;

  integer bank0;
  integer bank1;
  integer position;
  integer reset_stage;
  integer set_index;
  integer stage;
  integer step;
  genvar lane;
  genvar row;

  // large operand sets
  reg [31:0] set0_operand [0:7];
  reg [31:0] set1_operand [0:7];
  reg [1:0] set_ready;
  reg [2:0] set_size [0:1];
  reg [1:0] set_rotate [0:1];
  reg [1:0] set_tag [0:1];

  // small operand set
  reg [31:0] small_operand_a [0:SMALL_DEPTH-1];
  reg [31:0] small_operand_b [0:SMALL_DEPTH-1];
  reg [2:0] small_entry_tag [0:SMALL_DEPTH-1];
  reg [1:0] small_head;
  reg [1:0] small_tail;
  reg [1:0] small_count;

  // sequencer
  reg sequence_set;
  reg sequence_busy;
  reg [2:0] sequence_first;
  reg [2:0] sequence_second;
  reg [1:0] policy_credit;
  reg [4:0] pairs_left;

  // issue stage
  reg issue_valid;
  reg [LANES-1:0] issue_lanes;
  reg [3*LANES-1:0] issue_slot_a;
  reg [3*LANES-1:0] issue_slot_b;
  reg issue_set;
  reg [1:0] issue_tag;
  reg [2:0] issue_size;
  reg issue_last;

  // lane stage tracking, index 0 to 3 for l0 to l3
  reg [3:0] stage_valid;
  reg [3:0] stage_small;
  reg [LANES-1:0] stage_lanes [0:3];
  reg [2:0] stage_tag [0:3];
  reg [2:0] stage_size [0:3];
  reg [3:0] stage_last;

  reg host_read_l1;
  reg host_read_l2;
  reg host_half_l1;
  reg host_half_l2;
  reg host_half_l3;

  wire [1:0] set_clock;
  wire small_clock;
  wire issue_allowed;
  wire small_issue;
  wire issue_go;
  wire lane_issue;
  wire issue_free;
  wire sequence_start;
  wire issue_load;
  wire [2:0] current_size;
  wire [1:0] current_rotate;
  wire [1:0] small_rotate_next;

  reg [4*(LANES+1)-1:0] chain_first;
  reg [4*(LANES+1)-1:0] chain_second;
  reg [LANES-1:0] generate_lanes;
  reg [3*LANES-1:0] generate_slot_a;
  reg [3*LANES-1:0] generate_slot_b;
  reg generate_last;
  reg [4:0] window_pairs;
  reg [4:0] remaining_pairs;
  reg [3:0] element_first;
  reg [3:0] element_second;

  reg [31:0] small_bank_a;
  reg [31:0] small_bank_b;

  wire [LANES-1:0] lane_valid;
  wire [32*LANES-1:0] lane_operand_a;
  wire [32*LANES-1:0] lane_operand_b;
  wire [LANES-1:0] lane_accept;
  wire [LANES-1:0] lane_sign;
  wire [13*LANES-1:0] lane_magnitude;
  wire [64*LANES-1:0] lane_map_data;

  // bist bus of each map row, two copies a row
  wire [ROWS-1:0] row_bist_enable;
  wire [LANES-1:0] lane_bist_select;
  wire [ROWS-1:0] row_bist_write;
  wire [ROWS-1:0] row_bist_read;
  wire [8*ROWS-1:0] row_bist_address;
  wire [ROWS-1:0] row_bist_data;
  wire [ROWS-1:0] row_bist_clear;

  // operand set loading
  clock_gate u_set0_clock_gate (
    .clock(clock),
    .enable(((|load_valid) & ~load_small & ~load_set) | ~reset_n),
    .test_enable(test_mode),
    .gated_clock(set_clock[0])
  );

  clock_gate u_set1_clock_gate (
    .clock(clock),
    .enable(((|load_valid) & ~load_small & load_set) | ~reset_n),
    .test_enable(test_mode),
    .gated_clock(set_clock[1])
  );

  always @(posedge set_clock[0]) begin
    for (bank0 = 0; bank0 < 4; bank0 = bank0 + 1) begin
      if (load_valid[bank0] && !load_small && !load_set) begin
        set0_operand[4*load_group + bank0] <= load_operands[32*bank0 +: 32];
      end
    end
  end

  always @(posedge set_clock[1]) begin
    for (bank1 = 0; bank1 < 4; bank1 = bank1 + 1) begin
      if (load_valid[bank1] && !load_small && load_set) begin
        set1_operand[4*load_group + bank1] <= load_operands[32*bank1 +: 32];
      end
    end
  end

  always @(posedge clock) begin
    if ((|load_valid) && !load_small) begin
      set_size[load_set] <= load_size;
      set_rotate[load_set] <= load_rotate;
      set_tag[load_set] <= load_tag[1:0];
    end
  end

  // small set: element 0 sits in bank rotate, element 1 in the next bank
  assign small_rotate_next = load_rotate + 2'd1;

  always @(*) begin
    small_bank_a = load_operands[32*load_rotate +: 32];
    small_bank_b = load_operands[32*small_rotate_next +: 32];
  end

  clock_gate u_small_clock_gate (
    .clock(clock),
    .enable(((|load_valid) & load_small) | ~reset_n),
    .test_enable(test_mode),
    .gated_clock(small_clock)
  );

  always @(posedge small_clock) begin
    if (load_small) begin
      if (load_valid[load_rotate]) begin
        small_operand_a[small_tail] <= small_bank_a;
      end
      if (load_valid[small_rotate_next]) begin
        small_operand_b[small_tail] <= small_bank_b;
      end
      small_entry_tag[small_tail] <= load_tag;
    end
  end

  // issue control
  // A pending host map access holds back issue while a pair is at l0 and is taken in a cycle in
  // which no pair enters the lanes, because the lanes register it and their maps see it one
  // cycle later. Host accesses and pairs then alternate, and each waits at most one cycle.
  assign issue_allowed = ~map_valid | ~stage_valid[0];
  assign small_issue = (small_count != 2'd0) & issue_allowed;
  assign issue_go = issue_valid & issue_allowed & ~small_issue;
  assign lane_issue = issue_go | small_issue;
  assign map_ready = map_valid & ~lane_issue;
  assign issue_free = ~issue_valid | issue_go;
  assign current_size = set_size[sequence_set];
  assign current_rotate = set_rotate[sequence_set];
  assign sequence_start = ~sequence_busy & set_ready[sequence_set] & (policy_credit != 2'd0);
  assign issue_load = issue_free & (sequence_busy | sequence_start);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      small_head <= 2'd0;
      small_tail <= 2'd0;
      small_count <= 2'd0;
    end else begin
      if (load_small && load_last) begin
        small_tail <= (small_tail == SMALL_DEPTH - 1) ? 2'd0 : small_tail + 2'd1;
      end
      if (small_issue) begin
        small_head <= (small_head == SMALL_DEPTH - 1) ? 2'd0 : small_head + 2'd1;
      end
      small_count <= small_count + (load_small & load_last) - small_issue;
    end
  end

  // pair generation, lanes take consecutive pairs of the window
  always @(*) begin
    chain_first[3:0] = {1'b0, sequence_first};
    chain_second[3:0] = {1'b0, sequence_second};
    for (step = 0; step < LANES; step = step + 1) begin
      if (chain_second[4*step +: 4] == {1'b0, current_size}) begin
        chain_first[4*(step+1) +: 4] = chain_first[4*step +: 4] + 4'd1;
        chain_second[4*(step+1) +: 4] = chain_first[4*step +: 4] + 4'd2;
      end else begin
        chain_first[4*(step+1) +: 4] = chain_first[4*step +: 4];
        chain_second[4*(step+1) +: 4] = chain_second[4*step +: 4] + 4'd1;
      end
    end
    for (position = 0; position < LANES; position = position + 1) begin
      element_first = chain_first[4*position +: 4];
      element_second = chain_second[4*position +: 4];
      generate_slot_a[3*position +: 3] = {element_first[2], element_first[1:0] + current_rotate};
      generate_slot_b[3*position +: 3] = {element_second[2], element_second[1:0] + current_rotate};
    end
  end

  // lane valid and window end from a pair count, kept off the element chain
  always @(*) begin
    window_pairs = ({2'b00, current_size} + 5'd1) * {2'b00, current_size} / 2;
    remaining_pairs = sequence_busy ? pairs_left : window_pairs;
    for (position = 0; position < LANES; position = position + 1) begin
      generate_lanes[position] = remaining_pairs > position;
    end
    generate_last = remaining_pairs <= LANES;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_set <= 1'b0;
      sequence_busy <= 1'b0;
      sequence_first <= 3'd0;
      sequence_second <= 3'd1;
      policy_credit <= 2'd2;
      pairs_left <= 5'd0;
      set_ready <= 2'b00;
      issue_valid <= 1'b0;
      issue_lanes <= {LANES{1'b0}};
      issue_last <= 1'b0;
      set_release <= 1'b0;
      small_release <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
        issue_lanes <= generate_lanes;
        issue_last <= generate_last;
        if (generate_last) begin
          sequence_busy <= 1'b0;
          sequence_first <= 3'd0;
          sequence_second <= 3'd1;
          sequence_set <= ~sequence_set;
        end else begin
          sequence_busy <= 1'b1;
          pairs_left <= remaining_pairs - LANES;
          sequence_first <= chain_first[4*LANES +: 3];
          sequence_second <= chain_second[4*LANES +: 3];
        end
      end else if (issue_free) begin
        issue_valid <= 1'b0;
      end

      for (set_index = 0; set_index < 2; set_index = set_index + 1) begin
        if (load_last && !load_small && load_set == set_index) begin
          set_ready[set_index] <= 1'b1;
        end else if (issue_load && generate_last && sequence_set == set_index) begin
          set_ready[set_index] <= 1'b0;
        end
      end

      policy_credit <= policy_credit - (issue_load & sequence_start) + window_done;
      set_release <= issue_go & issue_last;
      small_release <= small_issue;
    end
  end

  always @(posedge clock) begin
    if (issue_load) begin
      issue_slot_a <= generate_slot_a;
      issue_slot_b <= generate_slot_b;
      issue_set <= sequence_set;
      issue_tag <= set_tag[sequence_set];
      issue_size <= current_size;
    end
  end

  // stage tracking beside the lanes
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 4'd0;
      stage_small <= 4'd0;
      stage_last <= 4'd0;
      for (reset_stage = 0; reset_stage < 4; reset_stage = reset_stage + 1) begin
        stage_lanes[reset_stage] <= {LANES{1'b0}};
        stage_tag[reset_stage] <= 3'd0;
        stage_size[reset_stage] <= 3'd0;
      end
    end else begin
      stage_valid <= {stage_valid[2:0], lane_issue};
      stage_small <= {stage_small[2:0], small_issue};
      stage_last <= {stage_last[2:0], small_issue | issue_last};
      stage_lanes[0] <= lane_valid;
      stage_tag[0] <= small_issue ? small_entry_tag[small_head] : {1'b0, issue_tag};
      stage_size[0] <= small_issue ? 3'd1 : issue_size;
      for (stage = 1; stage < 4; stage = stage + 1) begin
        stage_lanes[stage] <= stage_lanes[stage-1];
        stage_tag[stage] <= stage_tag[stage-1];
        stage_size[stage] <= stage_size[stage-1];
      end
    end
  end

  // host map read: lane register, macro, read data register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_read_l1 <= 1'b0;
      host_read_l2 <= 1'b0;
      map_read_valid <= 1'b0;
    end else begin
      host_read_l1 <= map_ready & ~map_write;
      host_read_l2 <= host_read_l1;
      map_read_valid <= host_read_l2;
    end
  end

  always @(posedge clock) begin
    host_half_l1 <= map_half;
    host_half_l2 <= host_half_l1;
    host_half_l3 <= host_half_l2;
  end

  assign map_read_data = host_half_l3 ? lane_map_data[63:32] : lane_map_data[31:0];

  // bist bus register stage, one a map row
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_map_row
      localparam ROW_LANES = (LANES - 2 * row > 1) ? 2 : 1;

      mbist_stage #(
        .MACROS(ROW_LANES)
      ) u_mbist_stage (
        .clock(clock),
        .reset_n(reset_n),
        .bist_enable(bist_enable),
        .bist_select(bist_select[2*row +: ROW_LANES]),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .row_enable(row_bist_enable[row]),
        .row_select(lane_bist_select[2*row +: ROW_LANES]),
        .row_write(row_bist_write[row]),
        .row_read(row_bist_read[row]),
        .row_address(row_bist_address[8*row +: 8]),
        .row_data(row_bist_data[row]),
        .row_clear(row_bist_clear[row])
      );
    end
  endgenerate

  // operand crossbar and lanes
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [31:0] crossbar_a;
      wire [31:0] crossbar_b;

      assign crossbar_a = issue_set ? set1_operand[issue_slot_a[3*lane +: 3]] : set0_operand[issue_slot_a[3*lane +: 3]];
      assign crossbar_b = issue_set ? set1_operand[issue_slot_b[3*lane +: 3]] : set0_operand[issue_slot_b[3*lane +: 3]];

      if (lane == 0) begin : g_small
        assign lane_valid[lane] = (issue_go & issue_lanes[lane]) | small_issue;
        assign lane_operand_a[32*lane +: 32] = small_issue ? small_operand_a[small_head] : crossbar_a;
        assign lane_operand_b[32*lane +: 32] = small_issue ? small_operand_b[small_head] : crossbar_b;
      end else begin : g_large
        assign lane_valid[lane] = issue_go & issue_lanes[lane];
        assign lane_operand_a[32*lane +: 32] = crossbar_a;
        assign lane_operand_b[32*lane +: 32] = crossbar_b;
      end

      scoring_lane u_lane (
        .clock(clock),
        .reset_n(reset_n),
        .test_mode(test_mode),
        .time_limit(time_limit),
        .in_valid(lane_valid[lane]),
        .in_operand_a(lane_operand_a[32*lane +: 32]),
        .in_operand_b(lane_operand_b[32*lane +: 32]),
        .host_select(map_ready),
        .host_write(map_write),
        .host_address(map_address),
        .host_data(map_write_data),
        .host_half(map_half),
        .map_read_data(lane_map_data[64*lane +: 64]),
        .bist_enable(row_bist_enable[lane/2]),
        .bist_select(lane_bist_select[lane]),
        .bist_write(row_bist_write[lane/2]),
        .bist_read(row_bist_read[lane/2]),
        .bist_address(row_bist_address[8*(lane/2) +: 8]),
        .bist_data(row_bist_data[lane/2]),
        .bist_clear(row_bist_clear[lane/2]),
        .bist_fail(bist_fail[lane]),
        .out_accept(lane_accept[lane]),
        .out_sign(lane_sign[lane]),
        .out_magnitude(lane_magnitude[13*lane +: 13])
      );
    end
  endgenerate

  // results for the policy unit and the two-single bypass
  assign result_valid = stage_valid[3] & ~stage_small[3];
  assign result_last = stage_last[3];
  assign result_tag = stage_tag[3][1:0];
  assign result_size = stage_size[3];
  assign result_accept = lane_accept & stage_lanes[3];
  assign result_sign = lane_sign;
  assign result_magnitude = lane_magnitude;

  assign small_valid = stage_valid[3] & stage_small[3] & lane_accept[0];
  assign small_tag = stage_tag[3];
  assign small_sign = lane_sign[0];
  assign small_magnitude = lane_magnitude[12:0];

endmodule
