module async_fifo #(
  parameter WIDTH = 49,
  parameter DEPTH_LOG2 = 3
) (
  input write_clock,
  input write_reset_n,
  input write_flush,
  input write_enable,
  input [WIDTH-1:0] write_data,
  output write_full,
  input read_clock,
  input read_reset_n,
  input read_flush,
  input read_enable,
  output [WIDTH-1:0] read_data,
  output read_empty,
  output [DEPTH_LOG2:0] read_visible,
  output [DEPTH_LOG2:0] read_pointer,
  output [(1<<DEPTH_LOG2)-1:0] read_flags
);

  localparam DEPTH = 1 << DEPTH_LOG2;
  localparam POINTER = DEPTH_LOG2 + 1;

  reg [WIDTH-1:0] storage [0:DEPTH-1];

  reg [POINTER-1:0] write_binary;
  reg [POINTER-1:0] write_gray;
  reg write_full_flag;
  reg write_side_up;
  wire [POINTER-1:0] read_gray_synced;
  wire read_side_up_synced;
  wire write_accept;
  wire [POINTER-1:0] write_binary_next;
  wire [POINTER-1:0] write_gray_next;

  reg [POINTER-1:0] read_binary;
  reg [POINTER-1:0] read_gray;
  reg read_empty_flag;
  reg read_side_up;
  wire [POINTER-1:0] write_gray_synced;
  wire write_side_up_synced;
  wire read_accept;
  wire [POINTER-1:0] read_binary_next;
  wire [POINTER-1:0] read_gray_next;
  wire [POINTER-1:0] write_binary_synced;

  // pointer crossings
  synchronizer #(
    .WIDTH(POINTER + 1)
  ) u_read_to_write (
    .clock(write_clock),
    .reset_n(write_reset_n),
    .data_in({read_side_up, read_gray}),
    .data_out({read_side_up_synced, read_gray_synced})
  );

  synchronizer #(
    .WIDTH(POINTER + 1)
  ) u_write_to_read (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in({write_side_up, write_gray}),
    .data_out({write_side_up_synced, write_gray_synced})
  );

  // write side
  // a side that sees the other side in reset clears its own pointers and reads as full or empty,
  // so the two pointers always restart together. the write side reports itself up only once it
  // sees the read side up, which orders the restart after a reset of either side alone.
  assign write_full = write_full_flag || !write_side_up || !read_side_up_synced || write_flush;
  assign write_accept = write_enable && !write_full;
  assign write_binary_next = write_binary + {{(POINTER-1){1'b0}}, write_accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always @(posedge write_clock) begin
    if (write_accept) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  always @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= {POINTER{1'b0}};
      write_gray <= {POINTER{1'b0}};
      write_full_flag <= 1'b0;
      write_side_up <= 1'b0;
    end else if (write_flush || !read_side_up_synced) begin
      write_binary <= {POINTER{1'b0}};
      write_gray <= {POINTER{1'b0}};
      write_full_flag <= 1'b0;
      write_side_up <= read_side_up_synced;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full_flag <= write_gray_next == {~read_gray_synced[POINTER-1:POINTER-2], read_gray_synced[POINTER-3:0]};
      write_side_up <= 1'b1;
    end
  end

  // read side
  assign read_empty = read_empty_flag || !write_side_up_synced || read_flush;
  assign read_accept = read_enable && !read_empty;
  assign read_binary_next = read_binary + {{(POINTER-1){1'b0}}, read_accept};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // read-side view of the queue, for a reader that looks past the head
  // The flags are the top bit of every word. Only words between read_pointer and read_visible
  // have passed the synchronizer, and the reader must mask the rest.
  genvar k;
  generate
    for (k = 0; k < POINTER; k = k + 1) begin : g_write_binary
      assign write_binary_synced[k] = ^write_gray_synced[POINTER-1:k];
    end
    for (k = 0; k < DEPTH; k = k + 1) begin : g_flags
      assign read_flags[k] = storage[k][WIDTH-1];
    end
  endgenerate

  assign read_visible = write_binary_synced;
  assign read_pointer = read_binary;

  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= {POINTER{1'b0}};
      read_gray <= {POINTER{1'b0}};
      read_empty_flag <= 1'b1;
      read_side_up <= 1'b0;
    end else if (read_flush || !write_side_up_synced) begin
      read_binary <= {POINTER{1'b0}};
      read_gray <= {POINTER{1'b0}};
      read_empty_flag <= 1'b1;
      read_side_up <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty_flag <= read_gray_next == write_gray_synced;
      read_side_up <= 1'b1;
    end
  end

endmodule
