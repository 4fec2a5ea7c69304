module single_receiver #(
  parameter CONFIG_PORT = 0
) (
  input clock,
  input hard_reset_n,
  input reset_n,
  input [15:0] rx_data,
  input rx_valid,
  input discard_singles,
  input quiesce,
  output accepting,
  output fifo_write,
  output [48:0] fifo_data,
  input fifo_full,
  output drop_toggle
);

  reg [15:0] rx_data_sampled;
  reg rx_valid_sampled;
  reg framed;
  reg [1:0] beat;
  reg [47:0] word;
  reg is_config;
  reg write_pending;
  reg accept_single;
  reg discard_single;
  reg drop_state;

  wire boundary;
  wire last_beat;
  wire gap;
  wire energy_zero;
  wire config_word;
  wire wanted;
  wire single_done;
  wire full_drop;
  wire gap_drop;

  // pad registers
  always @(posedge clock) begin
    rx_data_sampled <= rx_data;
  end

  // valid resets high, so that only a real low cycle starts framing
  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      rx_valid_sampled <= 1'b1;
    end else begin
      rx_valid_sampled <= rx_valid;
    end
  end

  // framing
  assign boundary = beat == 2'd0;
  assign last_beat = beat == 2'd2;
  assign gap = framed && !rx_valid_sampled && !boundary;

  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      framed <= 1'b0;
      beat <= 2'd0;
    end else if (!framed) begin
      framed <= !rx_valid_sampled;
      beat <= 2'd0;
    end else if (!rx_valid_sampled || last_beat) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  always @(posedge clock) begin
    if (framed && rx_valid_sampled) begin
      word <= {word[31:0], rx_data_sampled};
    end
  end

  // accept or discard, chosen only between singles
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accept_single <= 1'b0;
      discard_single <= 1'b0;
    end else if (boundary) begin
      accept_single <= !quiesce;
      discard_single <= discard_singles;
    end
  end

  assign accepting = accept_single;

  // word complete
  assign energy_zero = rx_data_sampled[8:0] == 9'd0;
  assign config_word = (CONFIG_PORT != 0) && energy_zero;
  assign wanted = accept_single && (config_word || (!energy_zero && !discard_single));
  assign single_done = framed && rx_valid_sampled && last_beat;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= single_done && wanted && !fifo_full;
    end
  end

  always @(posedge clock) begin
    if (single_done) begin
      is_config <= config_word;
    end
  end

  assign fifo_write = write_pending;
  assign fifo_data = {is_config, word};

  // drops: a gap inside a single, or no room for a finished one
  assign gap_drop = gap && accept_single;
  assign full_drop = single_done && wanted && fifo_full;

  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      drop_state <= 1'b0;
    end else if (gap_drop || full_drop) begin
      drop_state <= !drop_state;
    end
  end

  assign drop_toggle = drop_state;

endmodule
