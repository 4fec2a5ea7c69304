module pair_transmitter (
  input clock,
  input reset_n,
  input [47:0] fifo_data,
  input fifo_empty,
  output fifo_read,
  input quiesce,
  output idle,
  input pair_stall,
  output [15:0] pair_data,
  output pair_valid
);

  reg stall_sampled;
  reg [31:0] record;
  reg [1:0] beat;
  reg sending;
  reg [15:0] data_out;

  wire last_beat;
  wire start;

  // stall input register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stall_sampled <= 1'b1;
    end else begin
      stall_sampled <= pair_stall;
    end
  end

  // a new record starts only in the cycle after the last beat or when nothing is sent
  assign last_beat = beat == 2'd2;
  assign start = (!sending || last_beat) && !fifo_empty && !stall_sampled && !quiesce;
  assign fifo_read = start;

  // the rest of the record is taken with the first beat, so a later flush of the fifo cannot cut it
  always @(posedge clock) begin
    if (start) begin
      record <= fifo_data[31:0];
    end
  end

  // beats
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sending <= 1'b0;
      beat <= 2'd0;
      data_out <= 16'd0;
    end else if (start) begin
      sending <= 1'b1;
      beat <= 2'd0;
      data_out <= fifo_data[47:32];
    end else if (sending && !last_beat) begin
      beat <= beat + 2'd1;
      data_out <= (beat == 2'd0) ? record[31:16] : record[15:0];
    end else begin
      sending <= 1'b0;
      beat <= 2'd0;
      data_out <= 16'd0;
    end
  end

  assign pair_data = data_out;
  assign pair_valid = sending;
  assign idle = !sending;

endmodule
