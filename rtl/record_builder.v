module record_builder (
  input clock,
  input reset_n,
  input block,
  input response_valid,
  input [47:0] response,
  output response_ready,
  output fifo_write,
  output [47:0] fifo_data,
  input fifo_full,
  output reg pair_pulse,
  output reg drop_pulse,
  input [7:0] cycle_count,
  output reg [7:0] latency_max,
  input latency_clear,
  input [3:0] load_valid,
  input load_small,
  input load_group,
  input [1:0] load_rotate,
  input [2:0] load_tag,
  input [7:0] load_stamp,
  input [59:0] load_crystals,
  input small_valid,
  input [2:0] small_tag,
  input small_sign,
  input [12:0] small_magnitude,
  input record_valid,
  output record_ready,
  input [1:0] record_tag,
  input [2:0] record_first,
  input [2:0] record_second,
  input record_sign,
  input [12:0] record_magnitude,
  input [2:0] record_size
);

  integer element;
  integer store_element;
  integer small_entry;
  integer large_group;

  // crystal numbers by window tag, larger windows in element order
  reg [15*32-1:0] large_crystal;
  reg [15*8-1:0] small_crystal_a;
  reg [15*8-1:0] small_crystal_b;
  reg [8*8-1:0] small_stamp;

  // records waiting for the fifo
  reg response_full;
  reg [47:0] response_record;
  reg [43:0] small_record [0:1];
  reg [7:0] small_record_stamp [0:1];
  reg small_head;
  reg [1:0] small_count;
  reg large_full;
  reg [46:0] large_record;

  reg latency_sample_valid;
  reg [7:0] latency_sample;

  reg [59:0] element_crystals;
  reg [3:0] element_valid;
  reg [1:0] bank;

  wire [1:0] small_bank_b;
  wire [13:0] small_difference;
  wire [13:0] large_difference;
  wire [14:0] large_first;
  wire [14:0] large_second;
  wire can_write;
  wire serve_response;
  wire small_waiting;
  wire serve_small;
  wire serve_large;
  wire small_push;
  wire small_overflow;
  wire small_tail;

  // group element from bank element + rotate
  always @(*) begin
    for (element = 0; element < 4; element = element + 1) begin
      bank = element + load_rotate;
      element_crystals[15*element +: 15] = load_crystals[15*bank +: 15];
      element_valid[element] = load_valid[bank];
    end
  end

  assign small_bank_b = load_rotate + 2'd1;

  // stores are written by constant index: a variable part-select on the left is avoided
  always @(posedge clock) begin
    if (load_small) begin
      for (small_entry = 0; small_entry < 8; small_entry = small_entry + 1) begin
        if (load_tag == small_entry) begin
          if (load_valid[load_rotate]) begin
            small_crystal_a[15*small_entry +: 15] <= load_crystals[15*load_rotate +: 15];
          end
          if (load_valid[small_bank_b]) begin
            small_crystal_b[15*small_entry +: 15] <= load_crystals[15*small_bank_b +: 15];
          end
          if (|load_valid) begin
            small_stamp[8*small_entry +: 8] <= load_stamp;
          end
        end
      end
    end else begin
      for (large_group = 0; large_group < 8; large_group = large_group + 1) begin
        if ({load_tag[1:0], load_group} == large_group) begin
          for (store_element = 0; store_element < 4; store_element = store_element + 1) begin
            if (element_valid[store_element]) begin
              large_crystal[15*(4*large_group + store_element) +: 15] <= element_crystals[15*store_element +: 15];
            end
          end
        end
      end
    end
  end

  // record build
  assign small_difference = small_sign ? (~{1'b0, small_magnitude} + 14'd1) : {1'b0, small_magnitude};
  assign large_difference = record_sign ? (~{1'b0, record_magnitude} + 14'd1) : {1'b0, record_magnitude};
  assign large_first = large_crystal[15*(8*record_tag + record_first) +: 15];
  assign large_second = large_crystal[15*(8*record_tag + record_second) +: 15];

  // fifo write order: response, two-single record, other records
  assign can_write = ~fifo_full & ~block;
  assign small_waiting = small_count != 2'd0;
  assign serve_response = response_full & can_write;
  assign serve_small = small_waiting & ~serve_response;
  assign serve_large = large_full & ~small_waiting & ~serve_response;

  assign fifo_write = serve_response | ((serve_small | serve_large) & can_write);
  // the constant bits of a record are not stored: bit 47 is 0, and a two-single record has size 1
  assign fifo_data = serve_response ? response_record : (serve_small ? {1'b0, small_record[small_head], 3'd1} : {1'b0, large_record});

  assign response_ready = ~response_full;
  assign record_ready = ~large_full | serve_large;

  // the two-entry queue only fills while a response takes the port, so an overflow never meets a served drop
  assign small_push = small_valid & ((small_count != 2'd2) | serve_small);
  assign small_overflow = small_valid & ~small_push;
  assign small_tail = small_head ^ small_count[0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_full <= 1'b0;
      small_head <= 1'b0;
      small_count <= 2'd0;
      large_full <= 1'b0;
      pair_pulse <= 1'b0;
      drop_pulse <= 1'b0;
      latency_sample_valid <= 1'b0;
      latency_max <= 8'd0;
    end else begin
      if (response_valid && !response_full) begin
        response_full <= 1'b1;
      end else if (serve_response) begin
        response_full <= 1'b0;
      end

      if (serve_small) begin
        small_head <= ~small_head;
      end
      small_count <= small_count + small_push - serve_small;

      if (record_valid && record_ready) begin
        large_full <= 1'b1;
      end else if (serve_large) begin
        large_full <= 1'b0;
      end

      pair_pulse <= (serve_small | serve_large) & can_write;
      drop_pulse <= ((serve_small | serve_large) & ~can_write) | small_overflow;

      latency_sample_valid <= serve_small & can_write;
      if (latency_clear) begin
        latency_max <= 8'd0;
      end else if (latency_sample_valid && latency_sample > latency_max) begin
        latency_max <= latency_sample;
      end
    end
  end

  always @(posedge clock) begin
    if (response_valid && !response_full) begin
      response_record <= response;
    end
    if (small_push) begin
      small_record[small_tail] <= {small_crystal_a[15*small_tag +: 15], small_crystal_b[15*small_tag +: 15], small_difference};
      small_record_stamp[small_tail] <= small_stamp[8*small_tag +: 8];
    end
    if (record_valid && record_ready) begin
      large_record <= {large_first, large_second, large_difference, record_size};
    end
    latency_sample <= cycle_count - small_record_stamp[small_head];
  end

endmodule
