module window_loader (
  input clock,
  input reset_n,
  input desc_valid,
  input [9:0] desc_start,
  input [3:0] desc_count,
  output desc_ready,
  input pair_valid,
  input [9:0] pair_start,
  input [7:0] pair_stamp,
  output pair_ready,
  input ring_write,
  input [9:0] ring_write_index,
  input [39:0] ring_write_data,
  output ring_hold_valid,
  output [9:0] ring_hold_index,
  output [3:0] bank_enable,
  output [3:0] bank_write,
  output [31:0] bank_address,
  output [63:0] bank_write_data,
  input [255:0] bank_read_data,
  input set_release,
  input small_release,
  output [3:0] load_valid,
  output load_small,
  output load_set,
  output load_group,
  output load_last,
  output [2:0] load_size,
  output [1:0] load_rotate,
  output [2:0] load_tag,
  output [7:0] load_stamp,
  output [127:0] load_operands,
  output [59:0] load_crystals
);

  localparam SMALL_CREDITS = 3;

  integer k;

  // large window being read
  reg large_busy;
  reg large_started;
  reg [9:0] large_start;
  reg [2:0] large_size;
  reg large_group;
  reg [3:0] large_pending;
  reg large_set;
  reg [1:0] large_tag;
  reg [1:0] set_credit;

  // two-single window waiting for a blocked bank
  reg retry_busy;
  reg [9:0] retry_start;
  reg [3:0] retry_pending;
  reg [7:0] retry_stamp;
  reg [1:0] small_credit;
  reg [2:0] small_tag;

  // read information, registered with the macro address and again with the data
  reg [3:0] read_valid [0:1];
  reg [1:0] read_small;
  reg [1:0] read_set;
  reg [1:0] read_group;
  reg [1:0] read_last;
  reg [2:0] read_size [0:1];
  reg [1:0] read_rotate [0:1];
  reg [2:0] read_tag [0:1];
  reg [7:0] read_stamp [0:1];

  wire [3:0] write_bank;
  wire pair_accept;
  wire [9:0] small_start;
  wire [3:0] small_pending;
  wire small_active;
  wire [3:0] small_read;
  wire [3:0] small_left;
  wire small_done;
  wire [1:0] large_rotate;
  wire [3:0] first_group_mask;
  wire [3:0] second_group_mask;
  wire large_active;
  wire [3:0] large_read;
  wire [3:0] large_left;
  wire large_group_done;
  wire large_done;
  wire [3:0] read_banks;

  reg [31:0] read_address;

  function [3:0] rotate_left;
    input [3:0] mask;
    input [1:0] amount;
    begin
      rotate_left = ({mask, mask} << amount) >> 4;
    end
  endfunction

  function [3:0] count_mask;
    input [3:0] count;
    begin
      count_mask = (count >= 4'd4) ? 4'b1111 : ((4'd1 << count) - 4'd1);
    end
  endfunction

  assign write_bank = ring_write ? (4'd1 << ring_write_index[1:0]) : 4'd0;

  // two-single windows go first
  assign pair_ready = ~retry_busy & (small_credit != 2'd0);
  assign pair_accept = pair_valid & pair_ready;
  assign small_active = pair_accept | retry_busy;
  assign small_start = retry_busy ? retry_start : pair_start;
  assign small_pending = retry_busy ? retry_pending : rotate_left(4'b0011, pair_start[1:0]);
  assign small_read = small_active ? (small_pending & ~write_bank) : 4'd0;
  assign small_left = small_pending & write_bank;
  assign small_done = small_active & (small_left == 4'd0);

  // larger windows, four consecutive indices a cycle
  assign large_rotate = large_start[1:0];
  assign first_group_mask = rotate_left(count_mask(desc_count), desc_start[1:0]);
  assign second_group_mask = rotate_left(count_mask({1'b0, large_size} - 4'd3), large_rotate);
  assign large_active = large_busy & (large_started | (set_credit != 2'd0)) & ~small_active;
  assign large_read = large_active ? (large_pending & ~write_bank) : 4'd0;
  assign large_left = large_pending & write_bank;
  assign large_group_done = large_active & (large_left == 4'd0);
  assign large_done = large_group_done & (large_group | (large_size < 3'd4));

  assign desc_ready = ~large_busy & ~pair_valid & ~retry_busy;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      large_busy <= 1'b0;
      large_started <= 1'b0;
      large_group <= 1'b0;
      large_pending <= 4'd0;
      large_set <= 1'b0;
      large_tag <= 2'd0;
      set_credit <= 2'd2;
    end else begin
      if (desc_valid && desc_ready) begin
        large_busy <= 1'b1;
        large_started <= 1'b0;
        large_group <= 1'b0;
        large_pending <= first_group_mask;
      end else if (large_active) begin
        large_started <= 1'b1;
        if (large_done) begin
          large_busy <= 1'b0;
          large_set <= ~large_set;
          large_tag <= large_tag + 2'd1;
        end else if (large_group_done) begin
          large_group <= 1'b1;
          large_pending <= second_group_mask;
        end else begin
          large_pending <= large_left;
        end
      end
      set_credit <= set_credit - (large_active & ~large_started) + set_release;
    end
  end

  always @(posedge clock) begin
    if (desc_valid && desc_ready) begin
      large_start <= desc_start;
      large_size <= desc_count[2:0] - 3'd1;
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      retry_busy <= 1'b0;
      retry_pending <= 4'd0;
      small_credit <= SMALL_CREDITS;
      small_tag <= 3'd0;
    end else begin
      if (small_active) begin
        retry_busy <= ~small_done;
        retry_pending <= small_left;
      end
      if (small_done) begin
        small_tag <= small_tag + 3'd1;
      end
      small_credit <= small_credit - pair_accept + small_release;
    end
  end

  always @(posedge clock) begin
    if (pair_accept) begin
      retry_start <= pair_start;
      retry_stamp <= pair_stamp;
    end
  end

  // a waiting larger window is always older than a two-single retry, because it is only taken while no two-single window is offered
  assign ring_hold_valid = large_busy | retry_busy;
  assign ring_hold_index = large_busy ? large_start : retry_start;

  // bank ports, the ring write wins its bank
  assign read_banks = small_read | large_read;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (write_bank[k]) begin
        read_address[8*k +: 8] = ring_write_index[9:2];
      end else if (small_active) begin
        read_address[8*k +: 8] = small_start[9:2] + (k < small_start[1:0]);
      end else begin
        read_address[8*k +: 8] = large_start[9:2] + large_group + (k < large_rotate);
      end
    end
  end

  assign bank_enable = write_bank | read_banks;
  assign bank_write = write_bank;
  assign bank_address = read_address;
  assign bank_write_data = {24'd0, ring_write_data};

  // read information follows the data
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid[0] <= 4'd0;
      read_valid[1] <= 4'd0;
      read_last <= 2'd0;
    end else begin
      read_valid[0] <= read_banks;
      read_valid[1] <= read_valid[0];
      read_last <= {read_last[0], small_done | (large_done & ~small_active)};
    end
  end

  always @(posedge clock) begin
    read_small <= {read_small[0], small_active};
    read_set <= {read_set[0], large_set};
    read_group <= {read_group[0], large_group & ~small_active};
    read_size[0] <= small_active ? 3'd1 : large_size;
    read_size[1] <= read_size[0];
    read_rotate[0] <= small_active ? small_start[1:0] : large_rotate;
    read_rotate[1] <= read_rotate[0];
    read_tag[0] <= small_active ? small_tag : {1'b0, large_tag};
    read_tag[1] <= read_tag[0];
    read_stamp[0] <= retry_busy ? retry_stamp : pair_stamp;
    read_stamp[1] <= read_stamp[0];
  end

  // operands and crystal numbers from the registered bank data
  assign load_valid = read_valid[1];
  assign load_small = read_small[1];
  assign load_set = read_set[1];
  assign load_group = read_group[1];
  assign load_last = read_last[1];
  assign load_size = read_size[1];
  assign load_rotate = read_rotate[1];
  assign load_tag = read_tag[1];
  assign load_stamp = read_stamp[1];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      assign load_operands[32*bank +: 32] = {bank_read_data[64*bank + 39], bank_read_data[64*bank + 32 +: 7], bank_read_data[64*bank +: 24]};
      assign load_crystals[15*bank +: 15] = bank_read_data[64*bank + 24 +: 15];
    end
  endgenerate

endmodule
