module time_merge (
  input clock,
  input reset_n,
  input [15:0] merge_holdoff,
  input [15:0] sort_timeout,
  input in0_valid,
  input [39:0] in0_single,
  output in0_ready,
  input in1_valid,
  input [39:0] in1_single,
  output in1_ready,
  input port0_backlog,
  input port1_backlog,
  input port0_old,
  input port1_old,
  input port0_idle,
  input port1_idle,
  input floor0_valid,
  input [23:0] floor0_time,
  input floor1_valid,
  input [23:0] floor1_time,
  input queue0_valid,
  input [23:0] queue0_time,
  input queue1_valid,
  input [23:0] queue1_time,
  output out_valid,
  output [39:0] out_single,
  input out_ready,
  input discard_previous,
  output order_error
);

  reg port0_first;
  reg order_known;
  reg [1:0] gap0;
  reg [1:0] gap1;
  reg [15:0] waited0;
  reg [15:0] waited1;
  reg met0;
  reg met1;
  reg ahead0;
  reg ahead1;
  reg timeout_on;
  reg clear0;
  reg clear1;
  reg merged_valid;
  reg [39:0] merged_single;

  wire [23:0] difference;
  wire [23:0] lead0;
  wire [23:0] lead1;
  wire [23:0] lag0;
  wire [23:0] lag1;
  wire both;
  reg waited0_enough;
  reg waited1_enough;
  wire [15:0] waited0_next;
  wire [15:0] waited1_next;
  wire restart0;
  wire restart1;
  wire alone0;
  wire alone1;
  wire output_free;
  wire take0;
  wire take1;

  // head compare, used in the next cycle if neither head moves
  // equal times let port 0 go first
  assign difference = in1_single[23:0] - in0_single[23:0];
  assign both = in0_valid && in1_valid;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_first <= 1'b0;
      order_known <= 1'b0;
    end else begin
      port0_first <= !difference[23];
      order_known <= both && !take0 && !take1;
    end
  end

  // hold-off for a lone head
  // Each side's wait runs from the first head of its lone burst and is kept while the sorting
  // queue hands over the next head. It is also kept while the port's sorting queue is backed up
  // or still holds singles that waited behind it, so a backlog waits once however slowly the
  // calibration refills the queue. It restarts when the other side shows a head, or after three
  // cycles in which the lone side has neither a head nor a backlog.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gap0 <= 2'd3;
      gap1 <= 2'd3;
    end else begin
      gap0 <= (in0_valid || port0_backlog) ? 2'd0 : (gap0 == 2'd3 ? gap0 : gap0 + 2'd1);
      gap1 <= (in1_valid || port1_backlog) ? 2'd0 : (gap1 == 2'd3 ? gap1 : gap1 + 2'd1);
    end
  end

  assign restart0 = !in0_valid && !port0_backlog && gap0 == 2'd3;
  assign restart1 = !in1_valid && !port1_backlog && gap1 == 2'd3;

  // The compare with MERGE_HOLDOFF is taken on the next count and registered, so that it stays
  // out of the path from the merge's take into the sorting queues' slot shift.
  assign waited0_next = (in1_valid || restart0) ? 16'd0 :
                        (!waited0_enough && (in0_valid || waited0 != 16'd0)) ? waited0 + 16'd1 : waited0;
  assign waited1_next = (in0_valid || restart1) ? 16'd0 :
                        (!waited1_enough && (in1_valid || waited1 != 16'd0)) ? waited1 + 16'd1 : waited1;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waited0 <= 16'd0;
      waited1 <= 16'd0;
      waited0_enough <= 1'b0;
      waited1_enough <= 1'b0;
    end else begin
      waited0 <= waited0_next;
      waited1 <= waited1_next;
      waited0_enough <= waited0_next >= merge_holdoff;
      waited1_enough <= waited1_next >= merge_holdoff;
    end
  end

  // a side whose wait the other side's head restarted
  // Such a side's head may also go alone once it is old and the other port holds no single at
  // all, from its receive fifo to its output register. Any single of the other port that the
  // lone burst bound keeps in order would by then be held there.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      met0 <= 1'b0;
      met1 <= 1'b0;
    end else begin
      met0 <= restart0 ? 1'b0 : (met0 || (in1_valid && (in0_valid || port0_backlog)));
      met1 <= restart1 ? 1'b0 : (met1 || (in0_valid && (in1_valid || port1_backlog)));
    end
  end

  // a head at or before the other port's floor
  // Nothing that the other port can still send is earlier, so the head goes without waiting for
  // that port's head. Port 1 needs a floor strictly later, so that port 0 keeps equal times
  // first. The compare is registered like the head compare. It still holds in the next cycle,
  // because the head stays while it is not taken and the floor bounds every single that the other
  // port has not yet moved to its output register.
  assign lead0 = floor1_time - in0_single[23:0];
  assign lead1 = floor0_time + ~in1_single[23:0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead0 <= 1'b0;
      ahead1 <= 1'b0;
    end else begin
      ahead0 <= in0_valid && !take0 && floor1_valid && !lead0[23];
      ahead1 <= in1_valid && !take1 && floor0_valid && !lead1[23];
    end
  end

  // a head behind a single in the other queue
  // While the other port's sorting queue holds a single earlier than the head, that single reaches
  // the merge within its SORT_TIMEOUT, or sooner by its SORT_SPAN rule, and must go first. The
  // head is then not sent alone however long it has waited, so a single of the other port that
  // enters its queue before the lone rule passes the burst single behind it stays in order. With
  // SORT_TIMEOUT at 0 a queued single may wait for its port's next single, so nothing is held then.
  // The compare is registered like the floor compare and reads the queue a cycle back, as the
  // floor does. It is cleared for a head that has just arrived, so a stale result only holds.
  assign lag0 = queue1_time - in0_single[23:0];
  assign lag1 = queue0_time + ~in1_single[23:0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timeout_on <= 1'b0;
      clear0 <= 1'b0;
      clear1 <= 1'b0;
    end else begin
      timeout_on <= sort_timeout != 16'd0;
      clear0 <= in0_valid && !take0 && queue1_valid && !lag0[23];
      clear1 <= in1_valid && !take1 && queue0_valid && !lag1[23];
    end
  end


  // selection
  // The merge takes a single only into an empty output register, so the window former's
  // ready never reaches back into the sorting queues in the same cycle.
  assign output_free = !merged_valid;
  // a port whose single waits upstream or behind the backup is never passed by the other alone
  // nor ahead of an earlier single in the other queue while SORT_TIMEOUT is nonzero
  assign alone0 = !port1_backlog && !(timeout_on && floor1_valid && !clear0) &&
                  (waited0_enough || (met0 && port0_old && port1_idle));
  assign alone1 = !port0_backlog && !(timeout_on && floor0_valid && !clear1) &&
                  (waited1_enough || (met1 && port1_old && port0_idle));
  assign take0 = output_free && in0_valid && (both ? (order_known && port0_first) : (alone0 || ahead0));
  assign take1 = output_free && in1_valid && (both ? (order_known && !port0_first) : (alone1 || ahead1));
  assign in0_ready = take0;
  assign in1_ready = take1;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else if (take0 || take1) begin
      merged_valid <= 1'b1;
    end else if (out_ready) begin
      merged_valid <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (take0 || take1) begin
      merged_single <= take1 ? in1_single : in0_single;
    end
  end

  assign out_valid = merged_valid;
  assign out_single = merged_single;

  // order check (release 1.2)
  // The time of the single that last left the output register is kept with a valid bit. A
  // single that leaves with a time before it, by the signed 24-bit rule of the single word,
  // gives one order-error pulse; equal times are in order. While discard_previous is set
  // (MBIST_SELECT, or the cycle in which a window closes by IDLE_TIMEOUT) the kept time is
  // dropped, and a single that leaves in such a cycle is not compared but is kept.
  reg previous_valid;
  reg [23:0] previous_time;
  reg order_error_pulse;
  wire leaving;
  wire [23:0] step;

  assign leaving = merged_valid && out_ready;
  assign step = merged_single[23:0] - previous_time;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      previous_time <= 24'd0;
      order_error_pulse <= 1'b0;
    end else begin
      previous_valid <= leaving || (previous_valid && !discard_previous);
      if (leaving) begin
        previous_time <= merged_single[23:0];
      end
      order_error_pulse <= leaving && previous_valid && !discard_previous && step[23];
    end
  end

  assign order_error = order_error_pulse;

endmodule
