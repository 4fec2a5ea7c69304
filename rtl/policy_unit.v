module policy_unit #(
  parameter LANES = 4
) (
  input clock,
  input reset_n,
  input [1:0] policy,
  output reg reject_pulse,
  input result_valid,
  input result_last,
  input [1:0] result_tag,
  input [2:0] result_size,
  input [LANES-1:0] result_accept,
  input [LANES-1:0] result_sign,
  input [13*LANES-1:0] result_magnitude,
  output reg window_done,
  output reg record_valid,
  input record_ready,
  output reg [1:0] record_tag,
  output reg [2:0] record_first,
  output reg [2:0] record_second,
  output reg record_sign,
  output reg [12:0] record_magnitude,
  output reg [2:0] record_size
);

  localparam GROUPS = (28 + LANES - 1) / LANES;
  localparam SLOTS = GROUPS * LANES;
  localparam RANKS = LANES * (LANES - 1) / 2;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_GROUP = 2'd1;
  localparam STATE_SELECT = 2'd2;

  integer accept_index;
  integer accept_buffer;
  integer fill_index;
  integer fill_slot;
  integer lane;
  integer winner;
  genvar slot;
  genvar group;

  // result buffers for two windows
  reg [2*SLOTS-1:0] accept_store;
  reg [2*SLOTS-1:0] sign_store;
  reg [2*13*SLOTS-1:0] magnitude_store;
  reg [2*GROUPS*RANKS-1:0] rank_store;
  reg [3:0] tag_store;
  reg [5:0] size_store;
  reg [3:0] accepted_store;
  reg [1:0] buffer_full;
  reg fill_buffer;
  reg [4:0] fill_group;

  // resolution
  reg resolve_buffer;
  reg [1:0] state;
  reg [7:0] used;
  reg split_mode;
  reg [3:1] free_count;

  reg [GROUPS-1:0] winner_valid;
  reg [13*GROUPS-1:0] winner_magnitude;
  reg [GROUPS-1:0] winner_sign;
  reg [8*GROUPS-1:0] winner_singles;
  reg [6*GROUPS-1:0] winner_pair;

  reg [RANKS-1:0] arrival_rank;
  reg [3:0] arrival_count;
  reg [1:0] accepted_next;
  wire [1:0] fill_accepted;

  wire [SLOTS-1:0] candidate;
  wire [8*SLOTS-1:0] slot_singles;
  wire [6*SLOTS-1:0] slot_pair;
  wire [GROUPS-1:0] group_valid;
  wire [13*GROUPS-1:0] group_magnitude;
  wire [GROUPS-1:0] group_sign;
  wire [8*GROUPS-1:0] group_singles;
  wire [6*GROUPS-1:0] group_pair;
  wire [GROUPS-1:0] global_win;

  reg [12:0] select_magnitude;
  reg select_sign;
  reg [7:0] select_singles;
  reg [5:0] select_pair;
  reg [7:0] used_next;

  wire [2:0] window_size;
  wire [3:0] window_free;
  wire [1:0] window_accepted;
  wire window_ready;
  wire record_free;
  wire finish;
  wire round_more;

  // first and second single of pair p in a window of size + 1 singles
  function [5:0] pair_of;
    input [4:0] p;
    input [2:0] size;
    integer i;
    integer j;
    integer index;
    begin
      pair_of = 6'd0;
      for (i = 0; i < 7; i = i + 1) begin
        for (j = i + 1; j < 8; j = j + 1) begin
          index = i * (size + 1) - (i * (i + 1)) / 2 + (j - i - 1);
          if (j <= size && index == p) begin
            pair_of = {i[2:0], j[2:0]};
          end
        end
      end
    end
  endfunction

  // rank bit set when the lower lane of the pair wins
  function [RANKS-1:0] rank_of;
    input [13*LANES-1:0] magnitude;
    integer a;
    integer b;
    integer r;
    begin
      r = 0;
      rank_of = {RANKS{1'b0}};
      for (a = 0; a < LANES; a = a + 1) begin
        for (b = a + 1; b < LANES; b = b + 1) begin
          rank_of[r] = magnitude[13*a +: 13] <= magnitude[13*b +: 13];
          r = r + 1;
        end
      end
    end
  endfunction

  // collection
  always @(*) begin
    arrival_rank = rank_of(result_magnitude);
    arrival_count = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      arrival_count = arrival_count + result_accept[lane];
    end
    if ({2'b00, fill_accepted} + arrival_count >= 4'd2) begin
      accepted_next = 2'd2;
    end else begin
      accepted_next = fill_accepted + arrival_count[1:0];
    end
  end

  // stores are written by constant index: a variable part-select on the left is avoided
  always @(posedge clock) begin
    if (result_valid) begin
      for (fill_slot = 0; fill_slot < 2; fill_slot = fill_slot + 1) begin
        if (fill_buffer == fill_slot) begin
          for (fill_index = 0; fill_index < GROUPS; fill_index = fill_index + 1) begin
            if (fill_group == fill_index) begin
              sign_store[fill_slot*SLOTS + LANES*fill_index +: LANES] <= result_sign;
              magnitude_store[fill_slot*13*SLOTS + 13*LANES*fill_index +: 13*LANES] <= result_magnitude;
              rank_store[fill_slot*GROUPS*RANKS + RANKS*fill_index +: RANKS] <= arrival_rank;
            end
          end
          tag_store[2*fill_slot +: 2] <= result_tag;
          size_store[3*fill_slot +: 3] <= result_size;
        end
      end
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accept_store <= {2*SLOTS{1'b0}};
      accepted_store <= 4'd0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
      fill_group <= 5'd0;
    end else begin
      for (accept_buffer = 0; accept_buffer < 2; accept_buffer = accept_buffer + 1) begin
        if (result_valid && fill_buffer == accept_buffer) begin
          for (accept_index = 0; accept_index < GROUPS; accept_index = accept_index + 1) begin
            if (fill_group == accept_index) begin
              accept_store[accept_buffer*SLOTS + LANES*accept_index +: LANES] <= result_accept;
            end
          end
          accepted_store[2*accept_buffer +: 2] <= accepted_next;
          if (result_last) begin
            buffer_full[accept_buffer] <= 1'b1;
          end
        end
        if (finish && resolve_buffer == accept_buffer) begin
          buffer_full[accept_buffer] <= 1'b0;
          accept_store[accept_buffer*SLOTS +: SLOTS] <= {SLOTS{1'b0}};
          accepted_store[2*accept_buffer +: 2] <= 2'd0;
        end
      end
      if (result_valid) begin
        if (result_last) begin
          fill_buffer <= ~fill_buffer;
          fill_group <= 5'd0;
        end else begin
          fill_group <= fill_group + 5'd1;
        end
      end
    end
  end

  // candidates: accepted pairs whose singles are still free
  assign fill_accepted = accepted_store[2*fill_buffer +: 2];
  assign window_size = size_store[3*resolve_buffer +: 3];
  assign window_accepted = accepted_store[2*resolve_buffer +: 2];
  assign window_ready = buffer_full[resolve_buffer];

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      assign slot_pair[6*slot +: 6] = pair_of(slot, window_size);
      assign slot_singles[8*slot +: 8] = (8'd1 << slot_pair[6*slot + 3 +: 3]) | (8'd1 << slot_pair[6*slot +: 3]);
      assign candidate[slot] = accept_store[resolve_buffer*SLOTS + slot] & ~|(slot_singles[8*slot +: 8] & used);
    end
  endgenerate

  // best candidate of each arrival group from the stored rank bits
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      reg [LANES-1:0] lane_win;
      reg [12:0] magnitude;
      reg sign;
      reg [7:0] singles;
      reg [5:0] pair;
      integer a;
      integer b;
      integer r;

      always @(*) begin
        for (a = 0; a < LANES; a = a + 1) begin
          lane_win[a] = candidate[LANES*group + a];
        end
        r = 0;
        for (a = 0; a < LANES; a = a + 1) begin
          for (b = a + 1; b < LANES; b = b + 1) begin
            if (rank_store[resolve_buffer*GROUPS*RANKS + RANKS*group + r]) begin
              lane_win[b] = lane_win[b] & ~candidate[LANES*group + a];
            end else begin
              lane_win[a] = lane_win[a] & ~candidate[LANES*group + b];
            end
            r = r + 1;
          end
        end
        magnitude = 13'd0;
        sign = 1'b0;
        singles = 8'd0;
        pair = 6'd0;
        for (a = 0; a < LANES; a = a + 1) begin
          magnitude = magnitude | ({13{lane_win[a]}} & magnitude_store[resolve_buffer*13*SLOTS + 13*(LANES*group + a) +: 13]);
          sign = sign | (lane_win[a] & sign_store[resolve_buffer*SLOTS + LANES*group + a]);
          singles = singles | ({8{lane_win[a]}} & slot_singles[8*(LANES*group + a) +: 8]);
          pair = pair | ({6{lane_win[a]}} & slot_pair[6*(LANES*group + a) +: 6]);
        end
      end

      assign group_valid[group] = |lane_win;
      assign group_magnitude[13*group +: 13] = magnitude;
      assign group_sign[group] = sign;
      assign group_singles[8*group +: 8] = singles;
      assign group_pair[6*group +: 6] = pair;
    end
  endgenerate

  // best of the group winners; equal magnitudes go to the lower group
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_global
      reg win;
      integer h;

      always @(*) begin
        win = winner_valid[group];
        for (h = 0; h < GROUPS; h = h + 1) begin
          if (h < group) begin
            if (winner_valid[h] && winner_magnitude[13*h +: 13] <= winner_magnitude[13*group +: 13]) begin
              win = 1'b0;
            end
          end else if (h > group) begin
            if (winner_valid[h] && winner_magnitude[13*h +: 13] < winner_magnitude[13*group +: 13]) begin
              win = 1'b0;
            end
          end
        end
      end

      assign global_win[group] = win;
    end
  endgenerate

  always @(*) begin
    select_magnitude = 13'd0;
    select_sign = 1'b0;
    select_singles = 8'd0;
    select_pair = 6'd0;
    for (winner = 0; winner < GROUPS; winner = winner + 1) begin
      select_magnitude = select_magnitude | ({13{global_win[winner]}} & winner_magnitude[13*winner +: 13]);
      select_sign = select_sign | (global_win[winner] & winner_sign[winner]);
      select_singles = select_singles | ({8{global_win[winner]}} & winner_singles[8*winner +: 8]);
      select_pair = select_pair | ({6{global_win[winner]}} & winner_pair[6*winner +: 6]);
    end
    used_next = used | select_singles;
  end

  // round control
  // a round takes two cycles, one for the group winners and one for the best of them
  // every round uses two free singles, so the count needs no look at the new mask and bit 0 of
  // the free count is never read and not kept
  assign window_free = {1'b0, window_size} + 4'd1;
  assign record_free = ~record_valid | record_ready;
  assign round_more = split_mode & (free_count[3:2] != 2'd0);
  assign finish = ((state == STATE_SELECT) & ~|winner_valid)
                | ((state == STATE_SELECT) & record_free & ~round_more)
                | ((state == STATE_IDLE) & window_ready & (window_accepted == 2'd0 || (window_accepted == 2'd2 && policy[1])));

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      resolve_buffer <= 1'b0;
      used <= 8'd0;
      split_mode <= 1'b0;
      reject_pulse <= 1'b0;
      window_done <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      reject_pulse <= 1'b0;
      window_done <= finish;
      if (record_valid && record_ready) begin
        record_valid <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          used <= 8'd0;
          free_count <= window_free[3:1];
          if (window_ready) begin
            if (window_accepted == 2'd2 && policy[1]) begin
              reject_pulse <= 1'b1;
            end else if (window_accepted != 2'd0) begin
              state <= STATE_GROUP;
              split_mode <= (policy == 2'd1) & (window_accepted == 2'd2);
            end
          end
        end
        STATE_GROUP: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          if (!(|winner_valid)) begin
            state <= STATE_IDLE;
          end else if (record_free) begin
            record_valid <= 1'b1;
            used <= used_next;
            free_count <= free_count - 3'd1;
            state <= round_more ? STATE_GROUP : STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
      if (finish) begin
        resolve_buffer <= ~resolve_buffer;
      end
    end
  end

  always @(posedge clock) begin
    if (state == STATE_GROUP) begin
      winner_valid <= group_valid;
      winner_magnitude <= group_magnitude;
      winner_sign <= group_sign;
      winner_singles <= group_singles;
      winner_pair <= group_pair;
    end
    if (state == STATE_SELECT && record_free && |winner_valid) begin
      record_tag <= tag_store[2*resolve_buffer +: 2];
      record_first <= select_pair[5:3];
      record_second <= select_pair[2:0];
      record_sign <= select_sign;
      record_magnitude <= select_magnitude;
      record_size <= window_size;
    end
  end

endmodule
