module reorder_queue (
  input clock,
  input reset_n,
  input [13:0] sort_span,
  input [15:0] sort_timeout,
  input [15:0] merge_holdoff,
  input [15:0] cycle,
  input in_valid,
  input [23:0] in_raw_time,
  input [39:0] in_single,
  input [15:0] in_stamp,
  output in_ready,
  output out_valid,
  output [39:0] out_single,
  input out_ready,
  input upstream_waiting,
  input upstream_blocked,
  output backlog,
  output out_old,
  output idle,
  output floor_valid,
  output [23:0] floor_time,
  output head_valid,
  output [23:0] head_single_time
);

  localparam SLOTS = 8;
  localparam [15:0] NORMAL_DELAY = 16'd16;
  localparam [15:0] OLD_MARGIN = 16'd8;

  reg [23:0] latest_raw;
  reg [23:0] release_limit;

  reg pending;
  reg pending_ordered;
  reg [39:0] pending_single;
  reg [15:0] pending_deadline;
  reg pending_timed;
  reg pending_expired;
  reg pending_late;
  reg [SLOTS-1:0] order;
  reg order_shifted;

  reg [SLOTS-1:0] slot_valid;
  reg [SLOTS*40-1:0] slot_single;
  reg [SLOTS*16-1:0] slot_deadline;
  reg [SLOTS-1:0] slot_timed;
  reg [SLOTS-1:0] slot_expired;
  reg [SLOTS-1:0] slot_late;

  reg backed_up;
  reg head_due;
  reg head_stable;
  reg held_valid;
  reg held_late;
  reg [39:0] held_single;
  reg [15:0] held_deadline;
  reg held_timed;
  reg held_expired;
  reg held_new;
  reg old_check;
  reg idle_check;
  reg floor_held;
  reg [23:0] floor_register;

  wire arrive;
  wire insert;
  wire head_leaves;
  wire output_free;
  wire pending_hit;
  wire [SLOTS-1:0] after_new;
  wire [SLOTS:0] order_padded;
  wire [SLOTS-1:0] order_now;
  wire [SLOTS-1:0] at_or_after;
  wire [SLOTS-1:0] first_after;
  wire [SLOTS-1:0] slot_hit;
  wire [23:0] head_time;
  wire [23:0] head_margin;
  wire [15:0] upstream_delay;
  wire [15:0] late_by;
  wire upstream_late;
  wire [15:0] arrival_deadline;
  wire arrival_expired;
  wire held_hit;
  wire [15:0] since_deadline;
  wire [15:0] old_after;

  // arrival
  assign in_ready = !pending && !slot_valid[SLOTS-1];
  assign arrive = in_valid && in_ready;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      latest_raw <= 24'd0;
      release_limit <= 24'd0;
    end else begin
      if (arrive) begin
        latest_raw <= in_raw_time;
      end
      release_limit <= latest_raw - {10'd0, sort_span};
    end
  end

  // deadline
  // A single that waited upstream longer than a free path takes is given the deadline that its
  // stamp implies, so a backup does not add to its timeout.
  assign upstream_delay = cycle - in_stamp;
  assign upstream_late = upstream_delay > NORMAL_DELAY;
  assign late_by = upstream_delay - NORMAL_DELAY;
  assign arrival_deadline = upstream_late ? in_stamp + NORMAL_DELAY + sort_timeout : cycle + sort_timeout;
  assign arrival_expired = upstream_late && (late_by >= sort_timeout);

  // a new single is compared in its first cycle here and inserted in the second
  assign pending_hit = pending_timed && (cycle == pending_deadline);
  assign insert = pending && pending_ordered;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_ordered <= 1'b0;
      pending_expired <= 1'b0;
    end else if (arrive) begin
      pending <= 1'b1;
      pending_ordered <= 1'b0;
      pending_expired <= arrival_expired && (sort_timeout != 16'd0);
    end else if (pending) begin
      pending <= !pending_ordered;
      pending_ordered <= 1'b1;
      pending_expired <= pending_expired || pending_hit;
    end
  end

  always @(posedge clock) begin
    if (arrive) begin
      pending_single <= in_single;
      pending_deadline <= arrival_deadline;
      pending_timed <= sort_timeout != 16'd0;
      pending_late <= backed_up;
    end
  end

  genvar i;
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_order
      wire [23:0] difference;
      assign difference = pending_single[23:0] - slot_single[40*i+23:40*i];
      assign after_new[i] = !slot_valid[i] || difference[23];
    end
  endgenerate

  always @(posedge clock) begin
    if (pending && !pending_ordered) begin
      order <= after_new;
      order_shifted <= head_leaves;
    end
  end

  // insertion point, corrected for a head that left between compare and insert
  assign order_padded = {1'b1, order};
  assign order_now = order_shifted ? order_padded[SLOTS:1] : order;
  assign at_or_after[0] = order_now[0];
  assign first_after[0] = order_now[0];

  generate
    for (i = 1; i < SLOTS; i = i + 1) begin : g_position
      assign at_or_after[i] = at_or_after[i-1] || order_now[i];
      assign first_after[i] = order_now[i] && !at_or_after[i-1];
    end
  endgenerate

  // backlog
  // A single that waits in the receive fifo behind a full queue or a waiting packet reaches the
  // queue later than its raw time implies, so a held single's timeout no longer shows that the
  // port's raw time has moved on. The timeout release is held off until no single of the port
  // waits upstream.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      backed_up <= 1'b0;
    end else begin
      backed_up <= upstream_waiting && (backed_up || slot_valid[SLOTS-1] || upstream_blocked);
    end
  end

  // head release
  assign head_time = slot_single[23:0];
  assign head_margin = release_limit - head_time;
  assign output_free = !held_valid || out_ready;
  // the head stays during an insert cycle, so the single that leaves is always the smallest held
  assign head_leaves = slot_valid[0] && output_free && !insert && ((head_due && head_stable) || (!backed_up && (|(slot_expired & slot_valid))) || slot_valid[SLOTS-1]);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_due <= 1'b0;
      head_stable <= 1'b0;
    end else begin
      head_due <= slot_valid[0] && !head_margin[23];
      head_stable <= !head_leaves && !(insert && at_or_after[0]);
    end
  end

  // floor
  // No single that the port has still to hand over is earlier than the release limit, since its
  // raw time is at least the newest one and its offset at least -SORT_SPAN, nor earlier than the
  // head. The floor is shown only while the queue holds a single, so that a stale limit of an idle
  // port is never compared across the 24-bit wrap.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      floor_held <= 1'b0;
      floor_register <= 24'd0;
    end else begin
      floor_held <= slot_valid[0];
      floor_register <= (slot_valid[0] && !head_margin[23]) ? head_time : release_limit;
    end
  end

  assign floor_valid = floor_held;
  assign floor_time = floor_register;
  assign head_valid = slot_valid[0];
  assign head_single_time = head_time;

  // sorted slots, head at 0
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
      wire take_new;
      wire take_lower;
      wire take_upper;
      wire lower_valid;
      wire [39:0] lower_single;
      wire [15:0] lower_deadline;
      wire lower_timed;
      wire lower_expired;
      wire lower_late;
      wire upper_valid;
      wire [39:0] upper_single;
      wire [15:0] upper_deadline;
      wire upper_timed;
      wire upper_expired;
      wire upper_late;

      assign slot_hit[i] = slot_valid[i] && slot_timed[i] && (cycle == slot_deadline[16*i+15:16*i]);

      if (i == 0) begin : g_bottom
        assign lower_valid = 1'b0;
        assign lower_single = 40'd0;
        assign lower_deadline = 16'd0;
        assign lower_timed = 1'b0;
        assign lower_expired = 1'b0;
        assign lower_late = 1'b0;
      end else begin : g_lower
        assign lower_valid = slot_valid[i-1];
        assign lower_single = slot_single[40*i-1:40*(i-1)];
        assign lower_deadline = slot_deadline[16*i-1:16*(i-1)];
        assign lower_timed = slot_timed[i-1];
        assign lower_expired = slot_expired[i-1] || slot_hit[i-1];
        assign lower_late = slot_late[i-1];
      end

      if (i == SLOTS - 1) begin : g_top
        assign upper_valid = 1'b0;
        assign upper_single = 40'd0;
        assign upper_deadline = 16'd0;
        assign upper_timed = 1'b0;
        assign upper_expired = 1'b0;
        assign upper_late = 1'b0;
      end else begin : g_upper
        assign upper_valid = slot_valid[i+1];
        assign upper_single = slot_single[40*(i+2)-1:40*(i+1)];
        assign upper_deadline = slot_deadline[16*(i+2)-1:16*(i+1)];
        assign upper_timed = slot_timed[i+1];
        assign upper_expired = slot_expired[i+1] || slot_hit[i+1];
        assign upper_late = slot_late[i+1];
      end

      assign take_new = insert && first_after[i];
      assign take_lower = insert && at_or_after[i] && !first_after[i];
      assign take_upper = head_leaves;

      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          slot_valid[i] <= 1'b0;
          slot_expired[i] <= 1'b0;
        end else if (take_new) begin
          slot_valid[i] <= 1'b1;
          slot_expired[i] <= pending_expired || pending_hit;
        end else if (take_lower) begin
          slot_valid[i] <= lower_valid;
          slot_expired[i] <= lower_expired;
        end else if (take_upper) begin
          slot_valid[i] <= upper_valid;
          slot_expired[i] <= upper_expired;
        end else begin
          slot_expired[i] <= slot_expired[i] || slot_hit[i];
        end
      end

      always @(posedge clock) begin
        if (take_new) begin
          slot_single[40*i+39:40*i] <= pending_single;
          slot_deadline[16*i+15:16*i] <= pending_deadline;
          slot_timed[i] <= pending_timed;
          slot_late[i] <= pending_late;
        end else if (take_lower) begin
          slot_single[40*i+39:40*i] <= lower_single;
          slot_deadline[16*i+15:16*i] <= lower_deadline;
          slot_timed[i] <= lower_timed;
          slot_late[i] <= lower_late;
        end else if (take_upper) begin
          slot_single[40*i+39:40*i] <= upper_single;
          slot_deadline[16*i+15:16*i] <= upper_deadline;
          slot_timed[i] <= upper_timed;
          slot_late[i] <= upper_late;
        end
      end
    end
  endgenerate

  // output register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (head_leaves) begin
      held_valid <= 1'b1;
    end else if (out_ready) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (head_leaves) begin
      held_single <= slot_single[39:0];
      held_late <= slot_late[0];
      held_deadline <= slot_deadline[15:0];
      held_timed <= slot_timed[0];
    end
  end

  // age of the single in the output register
  // The single is old once its deadline lies MERGE_HOLDOFF - SORT_TIMEOUT + OLD_MARGIN cycles
  // back, that is at least MERGE_HOLDOFF + OLD_MARGIN cycles after its stamp. The flag is a cycle
  // late and is not shown for a single that has just entered the register.
  assign held_hit = held_valid && held_timed && (cycle == held_deadline);
  assign since_deadline = cycle - held_deadline;
  assign old_after = merge_holdoff - sort_timeout + OLD_MARGIN;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_expired <= 1'b0;
      held_new <= 1'b0;
      old_check <= 1'b0;
      idle_check <= 1'b0;
    end else begin
      held_expired <= head_leaves ? (slot_expired[0] || slot_hit[0]) : (held_expired || held_hit);
      held_new <= head_leaves;
      old_check <= held_expired && !since_deadline[15] && (since_deadline >= old_after);
      idle_check <= !upstream_waiting && !pending && !slot_valid[0] && !held_valid;
    end
  end

  assign out_old = old_check && !held_new;
  assign idle = idle_check;

  assign out_valid = held_valid;
  assign out_single = held_single;
  // a single that entered during a backup, or the backup itself, keeps the merge's lone wait
  assign backlog = backed_up || (pending && pending_late) || (|(slot_valid & slot_late)) || (held_valid && held_late);

endmodule
