module sys_reset_control (
  input clock,
  input hard_reset_n,
  input flush_request,
  input flush_sys,
  input receiver0_accepting,
  input receiver1_accepting,
  input transmitter_idle,
  output quiesce,
  output sys_flush,
  output sys_soft_pulse,
  output flush_ack
);

  localparam IDLE = 3'd0;
  localparam DRAIN = 3'd1;
  localparam CLEAR = 3'd2;
  localparam ACKNOWLEDGE = 3'd3;
  localparam RELEASE = 3'd4;

  reg [2:0] state;
  reg [2:0] count;
  reg quiesce_out;
  reg flush_out;
  reg pulse_out;
  reg ack_out;

  wire ports_quiet;

  assign ports_quiet = !receiver0_accepting && !receiver1_accepting && transmitter_idle;

  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      state <= IDLE;
      count <= 3'd0;
      quiesce_out <= 1'b0;
      flush_out <= 1'b0;
      pulse_out <= 1'b0;
      ack_out <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (flush_request) begin
            state <= DRAIN;
            quiesce_out <= 1'b1;
          end
        end

        // flush_sys is read here, at least a cycle after flush_request, because the two bits
        // may leave their synchronizer one cycle apart
        DRAIN: begin
          if (ports_quiet) begin
            state <= CLEAR;
            count <= 3'd0;
            flush_out <= 1'b1;
            pulse_out <= flush_sys;
          end
        end

        // four cycles of soft reset pulse, then four more for the release of the logic reset
        CLEAR: begin
          count <= count + 3'd1;
          if (count == 3'd3) begin
            pulse_out <= 1'b0;
          end
          if (count == 3'd7) begin
            state <= ACKNOWLEDGE;
            ack_out <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!flush_request) begin
            state <= RELEASE;
            flush_out <= 1'b0;
            quiesce_out <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          ack_out <= 1'b0;
        end
      endcase
    end
  end

  assign quiesce = quiesce_out;
  assign sys_flush = flush_out;
  assign sys_soft_pulse = pulse_out;
  assign flush_ack = ack_out;

endmodule
