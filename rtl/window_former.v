module window_former (
  input clock,
  input reset_n,
  input [12:0] window_width,
  input [15:0] idle_timeout,
  input in_valid,
  input [39:0] in_single,
  output in_ready,
  output ring_write,
  output [9:0] ring_write_index,
  output [39:0] ring_write_data,
  input ring_hold_valid,
  input [9:0] ring_hold_index,
  output desc_valid,
  output [9:0] desc_start,
  output [3:0] desc_count,
  input desc_ready,
  output pair_valid,
  output [9:0] pair_start,
  output [7:0] pair_stamp,
  input pair_ready,
  output window_pulse,
  output oversize_pulse,
  output [7:0] cycle_count,
  output idle_close_now
);

  reg [7:0] cycle;
  reg [13:0] width_plus_one;
  reg [9:0] next_index;

  reg written;
  reg arrived_valid;
  reg [39:0] arrived_single;
  reg [9:0] arrived_index;

  reg compare_valid;
  reg [23:0] compare_time;
  reg [23:0] compare_limit;
  reg [9:0] compare_index;

  reg decide_valid;
  reg [23:0] decide_time;
  reg [23:0] decide_limit;
  reg [9:0] decide_index;
  reg before_open;
  reg before_open_limit;

  reg window_open;
  reg [23:0] open_time;
  reg [23:0] open_limit;
  reg [9:0] open_start;
  reg [3:0] open_count;
  reg [15:0] idle_count;
  reg closed_window;
  reg closed_oversize;

  reg [17:0] pair_entry [0:3];
  reg [2:0] pair_write_pointer;
  reg [2:0] pair_read_pointer;
  reg [13:0] desc_entry [0:3];
  reg [2:0] desc_write_pointer;
  reg [2:0] desc_read_pointer;

  wire [23:0] arrived_limit;
  wire [23:0] open_difference;
  wire [23:0] open_limit_difference;
  wire room;
  wire decide;
  wire advance;
  wire accept;
  wire ring_blocked;
  wire joins;
  wire idle_expired;
  wire idle_close;
  wire close;
  wire count_one;
  wire count_two;
  wire count_over;
  wire push_pair;
  wire push_desc;
  wire pair_empty;
  wire pair_full;
  wire desc_empty;
  wire desc_full;
  wire [17:0] pair_head;
  wire [13:0] desc_head;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= 8'd0;
      width_plus_one <= 14'd1;
    end else begin
      cycle <= cycle + 8'd1;
      width_plus_one <= {1'b0, window_width} + 14'd1;
    end
  end

  assign cycle_count = cycle;

  // the pipeline stops only when a window could close with no room in its queue
  assign room = !pair_full && !desc_full;
  assign decide = decide_valid && room;
  assign advance = !decide_valid || room;

  // ring space
  // an entry is still needed while it starts a queued window, is the oldest the loader holds, or
  // starts the open window. a group already past eight singles will be rejected, so it holds nothing.
  // only the entry at next_index can be overwritten, so equality with each start is enough.
  assign ring_blocked = (!pair_empty && (pair_head[17:8] == next_index)) ||
                        (!desc_empty && (desc_head[13:4] == next_index)) ||
                        (ring_hold_valid && (ring_hold_index == next_index)) ||
                        (window_open && !count_over && (open_start == next_index));

  // a single is taken only into an empty arrival stage, so that a stop never leaves two singles
  // in adjacent stages: the decision of one must reach the window before the next is compared
  assign in_ready = advance && !ring_blocked && !arrived_valid;
  assign accept = in_valid && in_ready;

  // index and ring write
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_index <= 10'd0;
      written <= 1'b0;
    end else begin
      written <= accept;
      if (accept) begin
        next_index <= next_index + 10'd1;
      end
    end
  end

  assign ring_write = written;
  assign ring_write_index = arrived_index;
  assign ring_write_data = arrived_single;

  // pipeline valid bits
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrived_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else if (advance) begin
      arrived_valid <= accept;
      compare_valid <= arrived_valid;
      decide_valid <= compare_valid;
    end
  end

  // stage 1: end of the window this single would open
  assign arrived_limit = arrived_single[23:0] + {10'd0, width_plus_one};

  always @(posedge clock) begin
    if (accept) begin
      arrived_single <= in_single;
      arrived_index <= next_index;
    end
    if (advance) begin
      compare_time <= arrived_single[23:0];
      compare_limit <= arrived_limit;
      compare_index <= arrived_index;
    end
  end

  // stage 2: compare against the open window
  // the merge leaves a free cycle after every single, so a window that the single ahead opens is
  // already registered when this single is compared.
  // a single joins when its time is before the opening time (negative difference) or before the
  // opening time plus width plus one, which gives the signed test without a second adder.
  assign open_difference = compare_time - open_time;
  assign open_limit_difference = compare_time - open_limit;

  always @(posedge clock) begin
    if (advance) begin
      decide_time <= compare_time;
      decide_limit <= compare_limit;
      decide_index <= compare_index;
      before_open <= open_difference[23];
      before_open_limit <= open_limit_difference[23];
    end
  end

  // window-close loop: one register stage, from the registered state through the choice back to it
  assign joins = window_open && (before_open || before_open_limit);

  assign idle_expired = (idle_timeout != 16'd0) && (idle_count >= idle_timeout);
  assign idle_close = window_open && idle_expired && !arrived_valid && !compare_valid && !decide_valid && room;
  assign close = (decide && window_open && !joins) || idle_close;
  assign idle_close_now = idle_close;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      open_count <= 4'd0;
    end else if (decide) begin
      window_open <= 1'b1;
      if (!joins) begin
        open_count <= 4'd1;
      end else if (!count_over) begin
        open_count <= open_count + 4'd1;
      end
    end else if (idle_close) begin
      window_open <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (decide && !joins) begin
      open_time <= decide_time;
      open_limit <= decide_limit;
      open_start <= decide_index;
    end
  end

  // idle timer, counting from 1 so that the close is registered idle_timeout edges after the last single
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= 16'd1;
    end else if (!window_open || arrived_valid || compare_valid || decide_valid) begin
      idle_count <= 16'd1;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // closed window
  assign count_one = open_count == 4'd1;
  assign count_two = open_count == 4'd2;
  assign count_over = open_count > 4'd8;
  assign push_pair = close && count_two;
  assign push_desc = close && !count_one && !count_two && !count_over;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closed_window <= 1'b0;
      closed_oversize <= 1'b0;
    end else begin
      closed_window <= push_pair || push_desc;
      closed_oversize <= close && count_over;
    end
  end

  assign window_pulse = closed_window;
  assign oversize_pulse = closed_oversize;

  // two-single windows
  assign pair_empty = pair_write_pointer == pair_read_pointer;
  assign pair_full = pair_write_pointer == {~pair_read_pointer[2], pair_read_pointer[1:0]};
  assign pair_head = pair_entry[pair_read_pointer[1:0]];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_write_pointer <= 3'd0;
      pair_read_pointer <= 3'd0;
    end else begin
      if (push_pair) begin
        pair_write_pointer <= pair_write_pointer + 3'd1;
      end
      if (!pair_empty && pair_ready) begin
        pair_read_pointer <= pair_read_pointer + 3'd1;
      end
    end
  end

  always @(posedge clock) begin
    if (push_pair) begin
      pair_entry[pair_write_pointer[1:0]] <= {open_start, cycle};
    end
  end

  assign pair_valid = !pair_empty;
  assign pair_start = pair_head[17:8];
  assign pair_stamp = pair_head[7:0];

  // windows of three to eight singles
  assign desc_empty = desc_write_pointer == desc_read_pointer;
  assign desc_full = desc_write_pointer == {~desc_read_pointer[2], desc_read_pointer[1:0]};
  assign desc_head = desc_entry[desc_read_pointer[1:0]];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      desc_write_pointer <= 3'd0;
      desc_read_pointer <= 3'd0;
    end else begin
      if (push_desc) begin
        desc_write_pointer <= desc_write_pointer + 3'd1;
      end
      if (!desc_empty && desc_ready) begin
        desc_read_pointer <= desc_read_pointer + 3'd1;
      end
    end
  end

  always @(posedge clock) begin
    if (push_desc) begin
      desc_entry[desc_write_pointer[1:0]] <= {open_start, open_count};
    end
  end

  assign desc_valid = !desc_empty;
  assign desc_start = desc_head[13:4];
  assign desc_count = desc_head[3:0];

endmodule
