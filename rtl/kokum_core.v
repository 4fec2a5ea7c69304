module kokum_core (
  input clk_core,
  input clk_sys,
  input rst_n,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input [15:0] rx0_data,
  input rx0_valid,
  input [15:0] rx1_data,
  input rx1_valid,
  input pair_stall,
  output [15:0] pair_data,
  output pair_valid
);

  localparam LANES = 3;
  localparam MACROS = 5 + LANES;

  // resets
  wire rst_core_n;
  wire rst_sys_n;
  wire core_logic_reset_n;
  wire sys_logic_reset_n;
  wire core_soft_pulse;
  wire sys_soft_pulse;

  // soft reset handshake
  wire flush_request;
  wire flush_sys;
  wire flush_ack;
  wire flush_request_sys;
  wire flush_sys_sys;
  wire flush_ack_sys;
  wire core_flush;
  wire sys_flush;
  wire quiesce;
  wire hold;
  wire block;

  // settings
  wire [1:0] policy;
  wire mbist_select;
  wire mbist_select_sys;
  wire [12:0] window_width;
  wire [12:0] time_limit;
  wire [15:0] idle_timeout;
  wire [15:0] merge_holdoff;
  wire [13:0] sort_span;
  wire [15:0] sort_timeout;

  // receivers and rx fifos
  wire receiver0_accepting;
  wire receiver1_accepting;
  wire receiver0_write;
  wire receiver1_write;
  wire [48:0] receiver0_data;
  wire [48:0] receiver1_data;
  wire rx_fifo0_full;
  wire rx_fifo1_full;
  wire drop_toggle0;
  wire drop_toggle1;
  wire [48:0] fifo0_data;
  wire [47:0] fifo1_data;
  wire fifo0_empty;
  wire fifo1_empty;
  wire [3:0] fifo0_visible;
  wire [3:0] fifo0_pointer;
  wire [7:0] fifo0_flags;
  wire [3:0] fifo1_visible;
  wire [3:0] fifo1_pointer;
  wire fifo0_read;
  wire fifo1_read;

  // calibration
  wire config_valid;
  wire [38:0] config_packet;
  wire config_ready;
  wire table_valid;
  wire table_write;
  wire [7:0] table_address;
  wire [31:0] table_write_data;
  wire table_ready;
  wire table_read_valid;
  wire [31:0] table_read_data;
  wire [1:0] single_valid;
  wire [23:0] single_raw_time;
  wire [39:0] single_data;
  wire [1:0] single_ready;
  wire [1:0] port_waiting;
  wire port0_blocked;
  wire [15:0] single_stamp;
  wire [15:0] core_cycle;
  wire sorted0_backlog;
  wire sorted1_backlog;
  wire sorted0_old;
  wire sorted1_old;
  wire sorted0_idle;
  wire sorted1_idle;
  wire sorted0_floor_valid;
  wire sorted1_floor_valid;
  wire [23:0] sorted0_floor_time;
  wire [23:0] sorted1_floor_time;
  wire sorted0_head_valid;
  wire sorted1_head_valid;
  wire [23:0] sorted0_head_time;
  wire [23:0] sorted1_head_time;
  wire [1:0] single_taken;

  // sorting and merge
  wire sorted0_valid;
  wire [39:0] sorted0_single;
  wire sorted0_ready;
  wire sorted1_valid;
  wire [39:0] sorted1_single;
  wire sorted1_ready;
  wire merged_valid;
  wire [39:0] merged_single;
  wire merged_ready;

  // window former and ring
  wire ring_write;
  wire [9:0] ring_write_index;
  wire [39:0] ring_write_data;
  wire ring_hold_valid;
  wire [9:0] ring_hold_index;
  wire desc_valid;
  wire [9:0] desc_start;
  wire [3:0] desc_count;
  wire desc_ready;
  wire window_pair_valid;
  wire [9:0] window_pair_start;
  wire [7:0] window_pair_stamp;
  wire window_pair_ready;
  wire window_pulse;
  wire oversize_pulse;
  wire window_idle_close;
  wire order_error_pulse;
  wire [7:0] cycle_count;
  wire [3:0] bank_enable;
  wire [3:0] bank_write;
  wire [31:0] bank_address;
  wire [63:0] bank_write_data;
  wire [255:0] bank_read_data;

  // loader to scoring channel
  wire set_release;
  wire small_release;
  wire [3:0] load_valid;
  wire load_small;
  wire load_set;
  wire load_group;
  wire load_last;
  wire [2:0] load_size;
  wire [1:0] load_rotate;
  wire [2:0] load_tag;
  wire [7:0] load_stamp;
  wire [127:0] load_operands;
  wire [59:0] load_crystals;

  // map access
  wire map_valid;
  wire map_write;
  wire [7:0] map_address;
  wire map_half;
  wire [31:0] map_write_data;
  wire map_ready;
  wire map_read_valid;
  wire [31:0] map_read_data;

  // scoring results
  wire result_valid;
  wire result_last;
  wire [1:0] result_tag;
  wire [2:0] result_size;
  wire [LANES-1:0] result_accept;
  wire [LANES-1:0] result_sign;
  wire [13*LANES-1:0] result_magnitude;
  wire window_done;
  wire small_valid;
  wire [2:0] small_tag;
  wire small_sign;
  wire [12:0] small_magnitude;

  // records
  wire record_valid;
  wire record_ready;
  wire [1:0] record_tag;
  wire [2:0] record_first;
  wire [2:0] record_second;
  wire record_sign;
  wire [12:0] record_magnitude;
  wire [2:0] record_size;
  wire response_valid;
  wire [47:0] response;
  wire response_ready;
  wire pair_fifo_write;
  wire [47:0] pair_fifo_write_data;
  wire pair_fifo_full;
  wire [47:0] pair_fifo_read_data;
  wire pair_fifo_empty;
  wire pair_fifo_read;
  wire transmitter_idle;
  wire reject_pulse;
  wire pair_pulse;
  wire record_drop_pulse;
  wire [7:0] latency_max;
  wire latency_clear;

  // mbist
  wire mbist_start;
  wire mbist_busy;
  wire mbist_done;
  wire [MACROS-1:0] mbist_fail;
  wire bist_enable;
  wire [MACROS-1:0] bist_select;
  wire bist_write;
  wire bist_read;
  wire [7:0] bist_address;
  wire bist_data;
  wire bist_clear;
  wire r3_bist_enable;
  wire [1:0] r3_bist_select;
  wire r3_bist_write;
  wire r3_bist_read;
  wire [7:0] r3_bist_address;
  wire r3_bist_data;
  wire r3_bist_clear;
  wire r4_bist_enable;
  wire [1:0] r4_bist_select;
  wire r4_bist_write;
  wire r4_bist_read;
  wire [7:0] r4_bist_address;
  wire r4_bist_data;
  wire r4_bist_clear;

  // reset synchronizers
  reset_synchronizer u_reset_core_hard (
    .clock(clk_core),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .test_reset_n(rst_n),
    .reset_n_out(rst_core_n)
  );

  reset_synchronizer u_reset_sys_hard (
    .clock(clk_sys),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .test_reset_n(rst_n),
    .reset_n_out(rst_sys_n)
  );

  reset_synchronizer u_reset_core_logic (
    .clock(clk_core),
    .async_reset_n(rst_n & ~core_soft_pulse),
    .test_mode(test_mode),
    .test_reset_n(rst_n),
    .reset_n_out(core_logic_reset_n)
  );

  reset_synchronizer u_reset_sys_logic (
    .clock(clk_sys),
    .async_reset_n(rst_n & ~sys_soft_pulse),
    .test_mode(test_mode),
    .test_reset_n(rst_n),
    .reset_n_out(sys_logic_reset_n)
  );

  // crossings of single control bits
  synchronizer #(
    .WIDTH(1)
  ) u_mbist_select_synchronizer (
    .clock(clk_sys),
    .reset_n(rst_sys_n),
    .data_in(mbist_select),
    .data_out(mbist_select_sys)
  );

  synchronizer #(
    .WIDTH(2)
  ) u_flush_synchronizer (
    .clock(clk_sys),
    .reset_n(rst_sys_n),
    .data_in({flush_sys, flush_request}),
    .data_out({flush_sys_sys, flush_request_sys})
  );

  synchronizer #(
    .WIDTH(1)
  ) u_flush_ack_synchronizer (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .data_in(flush_ack_sys),
    .data_out(flush_ack)
  );

  // sys side
  single_receiver #(
    .CONFIG_PORT(1)
  ) u_receiver0 (
    .clock(clk_sys),
    .hard_reset_n(rst_sys_n),
    .reset_n(sys_logic_reset_n),
    .rx_data(rx0_data),
    .rx_valid(rx0_valid),
    .discard_singles(mbist_select_sys),
    .quiesce(quiesce),
    .accepting(receiver0_accepting),
    .fifo_write(receiver0_write),
    .fifo_data(receiver0_data),
    .fifo_full(rx_fifo0_full),
    .drop_toggle(drop_toggle0)
  );

  single_receiver #(
    .CONFIG_PORT(0)
  ) u_receiver1 (
    .clock(clk_sys),
    .hard_reset_n(rst_sys_n),
    .reset_n(sys_logic_reset_n),
    .rx_data(rx1_data),
    .rx_valid(rx1_valid),
    .discard_singles(mbist_select_sys),
    .quiesce(quiesce),
    .accepting(receiver1_accepting),
    .fifo_write(receiver1_write),
    .fifo_data(receiver1_data),
    .fifo_full(rx_fifo1_full),
    .drop_toggle(drop_toggle1)
  );

  sys_reset_control u_sys_reset_control (
    .clock(clk_sys),
    .hard_reset_n(rst_sys_n),
    .flush_request(flush_request_sys),
    .flush_sys(flush_sys_sys),
    .receiver0_accepting(receiver0_accepting),
    .receiver1_accepting(receiver1_accepting),
    .transmitter_idle(transmitter_idle),
    .quiesce(quiesce),
    .sys_flush(sys_flush),
    .sys_soft_pulse(sys_soft_pulse),
    .flush_ack(flush_ack_sys)
  );

  pair_transmitter u_pair_transmitter (
    .clock(clk_sys),
    .reset_n(sys_logic_reset_n),
    .fifo_data(pair_fifo_read_data),
    .fifo_empty(pair_fifo_empty),
    .fifo_read(pair_fifo_read),
    .quiesce(quiesce),
    .idle(transmitter_idle),
    .pair_stall(pair_stall),
    .pair_data(pair_data),
    .pair_valid(pair_valid)
  );

  // clock domain crossing fifos
  async_fifo #(
    .WIDTH(49),
    .DEPTH_LOG2(3)
  ) u_rx_fifo0 (
    .write_clock(clk_sys),
    .write_reset_n(rst_sys_n),
    .write_flush(sys_flush),
    .write_enable(receiver0_write),
    .write_data(receiver0_data),
    .write_full(rx_fifo0_full),
    .read_clock(clk_core),
    .read_reset_n(rst_core_n),
    .read_flush(core_flush),
    .read_enable(fifo0_read),
    .read_data(fifo0_data),
    .read_empty(fifo0_empty),
    .read_visible(fifo0_visible),
    .read_pointer(fifo0_pointer),
    .read_flags(fifo0_flags)
  );

  async_fifo #(
    .WIDTH(48),
    .DEPTH_LOG2(3)
  ) u_rx_fifo1 (
    .write_clock(clk_sys),
    .write_reset_n(rst_sys_n),
    .write_flush(sys_flush),
    .write_enable(receiver1_write),
    .write_data(receiver1_data[47:0]),
    .write_full(rx_fifo1_full),
    .read_clock(clk_core),
    .read_reset_n(rst_core_n),
    .read_flush(core_flush),
    .read_enable(fifo1_read),
    .read_data(fifo1_data),
    .read_empty(fifo1_empty),
    .read_visible(fifo1_visible),
    .read_pointer(fifo1_pointer),
    .read_flags()
  );

  async_fifo #(
    .WIDTH(48),
    .DEPTH_LOG2(4)
  ) u_pair_fifo (
    .write_clock(clk_core),
    .write_reset_n(rst_core_n),
    .write_flush(core_flush),
    .write_enable(pair_fifo_write),
    .write_data(pair_fifo_write_data),
    .write_full(pair_fifo_full),
    .read_clock(clk_sys),
    .read_reset_n(rst_sys_n),
    .read_flush(sys_flush),
    .read_enable(pair_fifo_read),
    .read_data(pair_fifo_read_data),
    .read_empty(pair_fifo_empty),
    .read_visible(),
    .read_pointer(),
    .read_flags()
  );

  // calibration, sorting and merge
  calibration u_calibration (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .hold(hold),
    .fifo0_data(fifo0_data),
    .fifo0_empty(fifo0_empty),
    .fifo0_visible(fifo0_visible),
    .fifo0_pointer(fifo0_pointer),
    .fifo0_flags(fifo0_flags),
    .fifo0_read(fifo0_read),
    .fifo1_data(fifo1_data),
    .fifo1_empty(fifo1_empty),
    .fifo1_visible(fifo1_visible),
    .fifo1_pointer(fifo1_pointer),
    .fifo1_read(fifo1_read),
    .config_valid(config_valid),
    .config_packet(config_packet),
    .config_ready(config_ready),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_ready(table_ready),
    .table_read_valid(table_read_valid),
    .table_read_data(table_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select[0]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(mbist_fail[0]),
    .bist_clear(bist_clear),
    .single_valid(single_valid),
    .single_raw_time(single_raw_time),
    .single_data(single_data),
    .single_ready(single_ready),
    .single_stamp(single_stamp),
    .single_taken(single_taken),
    .cycle(core_cycle),
    .port_waiting(port_waiting),
    .port0_blocked(port0_blocked)
  );

  reorder_queue u_reorder0 (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .sort_span(sort_span),
    .sort_timeout(sort_timeout),
    .merge_holdoff(merge_holdoff),
    .cycle(core_cycle),
    .in_valid(single_valid[0]),
    .in_raw_time(single_raw_time),
    .in_single(single_data),
    .in_stamp(single_stamp),
    .in_ready(single_ready[0]),
    .out_valid(sorted0_valid),
    .out_single(sorted0_single),
    .out_ready(sorted0_ready),
    .upstream_waiting(port_waiting[0]),
    .upstream_blocked(port0_blocked),
    .backlog(sorted0_backlog),
    .out_old(sorted0_old),
    .idle(sorted0_idle),
    .floor_valid(sorted0_floor_valid),
    .floor_time(sorted0_floor_time),
    .head_valid(sorted0_head_valid),
    .head_single_time(sorted0_head_time)
  );

  reorder_queue u_reorder1 (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .sort_span(sort_span),
    .sort_timeout(sort_timeout),
    .merge_holdoff(merge_holdoff),
    .cycle(core_cycle),
    .in_valid(single_valid[1]),
    .in_raw_time(single_raw_time),
    .in_single(single_data),
    .in_stamp(single_stamp),
    .in_ready(single_ready[1]),
    .out_valid(sorted1_valid),
    .out_single(sorted1_single),
    .out_ready(sorted1_ready),
    .upstream_waiting(port_waiting[1]),
    .upstream_blocked(1'b0),
    .backlog(sorted1_backlog),
    .out_old(sorted1_old),
    .idle(sorted1_idle),
    .floor_valid(sorted1_floor_valid),
    .floor_time(sorted1_floor_time),
    .head_valid(sorted1_head_valid),
    .head_single_time(sorted1_head_time)
  );

  time_merge u_time_merge (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .merge_holdoff(merge_holdoff),
    .sort_timeout(sort_timeout),
    .in0_valid(sorted0_valid),
    .in0_single(sorted0_single),
    .in0_ready(sorted0_ready),
    .in1_valid(sorted1_valid),
    .in1_single(sorted1_single),
    .in1_ready(sorted1_ready),
    .port0_backlog(sorted0_backlog),
    .port1_backlog(sorted1_backlog),
    .port0_old(sorted0_old),
    .port1_old(sorted1_old),
    .port0_idle(sorted0_idle),
    .port1_idle(sorted1_idle),
    .floor0_valid(sorted0_floor_valid),
    .floor0_time(sorted0_floor_time),
    .floor1_valid(sorted1_floor_valid),
    .floor1_time(sorted1_floor_time),
    .queue0_valid(sorted0_head_valid),
    .queue0_time(sorted0_head_time),
    .queue1_valid(sorted1_head_valid),
    .queue1_time(sorted1_head_time),
    .out_valid(merged_valid),
    .out_single(merged_single),
    .out_ready(merged_ready),
    .discard_previous(mbist_select || window_idle_close),
    .order_error(order_error_pulse)
  );

  // windows and ring
  window_former u_window_former (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .window_width(window_width),
    .idle_timeout(idle_timeout),
    .in_valid(merged_valid),
    .in_single(merged_single),
    .in_ready(merged_ready),
    .ring_write(ring_write),
    .ring_write_index(ring_write_index),
    .ring_write_data(ring_write_data),
    .ring_hold_valid(ring_hold_valid),
    .ring_hold_index(ring_hold_index),
    .desc_valid(desc_valid),
    .desc_start(desc_start),
    .desc_count(desc_count),
    .desc_ready(desc_ready),
    .pair_valid(window_pair_valid),
    .pair_start(window_pair_start),
    .pair_stamp(window_pair_stamp),
    .pair_ready(window_pair_ready),
    .window_pulse(window_pulse),
    .oversize_pulse(oversize_pulse),
    .cycle_count(cycle_count),
    .idle_close_now(window_idle_close)
  );

  window_loader u_window_loader (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .desc_valid(desc_valid),
    .desc_start(desc_start),
    .desc_count(desc_count),
    .desc_ready(desc_ready),
    .pair_valid(window_pair_valid),
    .pair_start(window_pair_start),
    .pair_stamp(window_pair_stamp),
    .pair_ready(window_pair_ready),
    .ring_write(ring_write),
    .ring_write_index(ring_write_index),
    .ring_write_data(ring_write_data),
    .ring_hold_valid(ring_hold_valid),
    .ring_hold_index(ring_hold_index),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .set_release(set_release),
    .small_release(small_release),
    .load_valid(load_valid),
    .load_small(load_small),
    .load_set(load_set),
    .load_group(load_group),
    .load_last(load_last),
    .load_size(load_size),
    .load_rotate(load_rotate),
    .load_tag(load_tag),
    .load_stamp(load_stamp),
    .load_operands(load_operands),
    .load_crystals(load_crystals)
  );

  // ring banks
  // The BIST bus is registered once a macro row, beside the row, so that no bus wire runs from
  // the engine straight to a macro pin.
  mbist_stage #(
    .MACROS(2)
  ) u_mbist_stage_r3 (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .bist_enable(bist_enable),
    .bist_select(bist_select[2:1]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .row_enable(r3_bist_enable),
    .row_select(r3_bist_select),
    .row_write(r3_bist_write),
    .row_read(r3_bist_read),
    .row_address(r3_bist_address),
    .row_data(r3_bist_data),
    .row_clear(r3_bist_clear)
  );

  mbist_stage #(
    .MACROS(2)
  ) u_mbist_stage_r4 (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .bist_enable(bist_enable),
    .bist_select(bist_select[4:3]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .row_enable(r4_bist_enable),
    .row_select(r4_bist_select),
    .row_write(r4_bist_write),
    .row_read(r4_bist_read),
    .row_address(r4_bist_address),
    .row_data(r4_bist_data),
    .row_clear(r4_bist_clear)
  );

  sram_256x64 u_ring_bank0 (
    .clock(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(bank_write_data),
    .write_mask({64{1'b1}}),
    .read_data(bank_read_data[63:0]),
    .reset_n(core_logic_reset_n),
    .bist_enable(r3_bist_enable),
    .bist_select(r3_bist_select[0]),
    .bist_write(r3_bist_write),
    .bist_read(r3_bist_read),
    .bist_address(r3_bist_address),
    .bist_data(r3_bist_data),
    .bist_clear(r3_bist_clear),
    .bist_fail(mbist_fail[1])
  );

  sram_256x64 u_ring_bank1 (
    .clock(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(bank_write_data),
    .write_mask({64{1'b1}}),
    .read_data(bank_read_data[127:64]),
    .reset_n(core_logic_reset_n),
    .bist_enable(r3_bist_enable),
    .bist_select(r3_bist_select[1]),
    .bist_write(r3_bist_write),
    .bist_read(r3_bist_read),
    .bist_address(r3_bist_address),
    .bist_data(r3_bist_data),
    .bist_clear(r3_bist_clear),
    .bist_fail(mbist_fail[2])
  );

  sram_256x64 u_ring_bank2 (
    .clock(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(bank_write_data),
    .write_mask({64{1'b1}}),
    .read_data(bank_read_data[191:128]),
    .reset_n(core_logic_reset_n),
    .bist_enable(r4_bist_enable),
    .bist_select(r4_bist_select[0]),
    .bist_write(r4_bist_write),
    .bist_read(r4_bist_read),
    .bist_address(r4_bist_address),
    .bist_data(r4_bist_data),
    .bist_clear(r4_bist_clear),
    .bist_fail(mbist_fail[3])
  );

  sram_256x64 u_ring_bank3 (
    .clock(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(bank_write_data),
    .write_mask({64{1'b1}}),
    .read_data(bank_read_data[255:192]),
    .reset_n(core_logic_reset_n),
    .bist_enable(r4_bist_enable),
    .bist_select(r4_bist_select[1]),
    .bist_write(r4_bist_write),
    .bist_read(r4_bist_read),
    .bist_address(r4_bist_address),
    .bist_data(r4_bist_data),
    .bist_clear(r4_bist_clear),
    .bist_fail(mbist_fail[4])
  );

  // scoring channel
  scoring_array #(
    .LANES(LANES)
  ) u_scoring_array (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .test_mode(test_mode),
    .time_limit(time_limit),
    .map_valid(map_valid),
    .map_write(map_write),
    .map_address(map_address),
    .map_half(map_half),
    .map_write_data(map_write_data),
    .map_ready(map_ready),
    .map_read_valid(map_read_valid),
    .map_read_data(map_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select[MACROS-1:5]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(mbist_fail[MACROS-1:5]),
    .bist_clear(bist_clear),
    .load_valid(load_valid),
    .load_small(load_small),
    .load_set(load_set),
    .load_group(load_group),
    .load_last(load_last),
    .load_size(load_size),
    .load_rotate(load_rotate),
    .load_tag(load_tag),
    .load_operands(load_operands),
    .set_release(set_release),
    .small_release(small_release),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_tag(result_tag),
    .result_size(result_size),
    .result_accept(result_accept),
    .result_sign(result_sign),
    .result_magnitude(result_magnitude),
    .window_done(window_done),
    .small_valid(small_valid),
    .small_tag(small_tag),
    .small_sign(small_sign),
    .small_magnitude(small_magnitude)
  );

  policy_unit #(
    .LANES(LANES)
  ) u_policy_unit (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .policy(policy),
    .reject_pulse(reject_pulse),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_tag(result_tag),
    .result_size(result_size),
    .result_accept(result_accept),
    .result_sign(result_sign),
    .result_magnitude(result_magnitude),
    .window_done(window_done),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_tag(record_tag),
    .record_first(record_first),
    .record_second(record_second),
    .record_sign(record_sign),
    .record_magnitude(record_magnitude),
    .record_size(record_size)
  );

  record_builder u_record_builder (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .block(block),
    .response_valid(response_valid),
    .response(response),
    .response_ready(response_ready),
    .fifo_write(pair_fifo_write),
    .fifo_data(pair_fifo_write_data),
    .fifo_full(pair_fifo_full),
    .pair_pulse(pair_pulse),
    .drop_pulse(record_drop_pulse),
    .cycle_count(cycle_count),
    .latency_max(latency_max),
    .latency_clear(latency_clear),
    .load_valid(load_valid),
    .load_small(load_small),
    .load_group(load_group),
    .load_rotate(load_rotate),
    .load_tag(load_tag),
    .load_stamp(load_stamp),
    .load_crystals(load_crystals),
    .small_valid(small_valid),
    .small_tag(small_tag),
    .small_sign(small_sign),
    .small_magnitude(small_magnitude),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_tag(record_tag),
    .record_first(record_first),
    .record_second(record_second),
    .record_sign(record_sign),
    .record_magnitude(record_magnitude),
    .record_size(record_size)
  );

  // configuration and test
  config_regs #(
    .MACROS(MACROS)
  ) u_config_regs (
    .clock(clk_core),
    .hard_reset_n(rst_core_n),
    .reset_n(core_logic_reset_n),
    .test_mode(test_mode),
    .config_valid(config_valid),
    .config_packet(config_packet),
    .config_ready(config_ready),
    .response_valid(response_valid),
    .response(response),
    .response_ready(response_ready),
    .policy(policy),
    .mbist_select(mbist_select),
    .window_width(window_width),
    .time_limit(time_limit),
    .idle_timeout(idle_timeout),
    .merge_holdoff(merge_holdoff),
    .sort_span(sort_span),
    .sort_timeout(sort_timeout),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_ready(table_ready),
    .table_read_valid(table_read_valid),
    .table_read_data(table_read_data),
    .map_valid(map_valid),
    .map_write(map_write),
    .map_address(map_address),
    .map_half(map_half),
    .map_write_data(map_write_data),
    .map_ready(map_ready),
    .map_read_valid(map_read_valid),
    .map_read_data(map_read_data),
    .flush_request(flush_request),
    .flush_sys(flush_sys),
    .flush_ack(flush_ack),
    .core_flush(core_flush),
    .core_soft_pulse(core_soft_pulse),
    .hold(hold),
    .block(block),
    .single_taken(single_taken),
    .drop_toggle0(drop_toggle0),
    .drop_toggle1(drop_toggle1),
    .window_pulse(window_pulse),
    .oversize_pulse(oversize_pulse),
    .reject_pulse(reject_pulse),
    .pair_pulse(pair_pulse),
    .record_drop_pulse(record_drop_pulse),
    .order_error_pulse(order_error_pulse),
    .latency_max(latency_max),
    .latency_clear(latency_clear),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail)
  );

  mbist_engine #(
    .MACROS(MACROS)
  ) u_mbist_engine (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .test_mode(test_mode),
    .mbist_select(mbist_select),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_clear(bist_clear)
  );

  // the scan stitch connects the chain ends here
  assign scan_out = 8'd0;

endmodule
