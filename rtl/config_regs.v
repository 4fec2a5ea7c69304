module config_regs #(
  parameter MACROS = 9
) (
  input clock,
  input hard_reset_n,
  input reset_n,
  input test_mode,
  input config_valid,
  input [38:0] config_packet,
  output config_ready,
  output response_valid,
  output [47:0] response,
  input response_ready,
  output [1:0] policy,
  output mbist_select,
  output [12:0] window_width,
  output [12:0] time_limit,
  output [15:0] idle_timeout,
  output [15:0] merge_holdoff,
  output [13:0] sort_span,
  output [15:0] sort_timeout,
  output table_valid,
  output table_write,
  output [7:0] table_address,
  output [31:0] table_write_data,
  input table_ready,
  input table_read_valid,
  input [31:0] table_read_data,
  output map_valid,
  output map_write,
  output [7:0] map_address,
  output map_half,
  output [31:0] map_write_data,
  input map_ready,
  input map_read_valid,
  input [31:0] map_read_data,
  output flush_request,
  output flush_sys,
  input flush_ack,
  output core_flush,
  output core_soft_pulse,
  output hold,
  output block,
  input [1:0] single_taken,
  input drop_toggle0,
  input drop_toggle1,
  input window_pulse,
  input oversize_pulse,
  input reject_pulse,
  input pair_pulse,
  input record_drop_pulse,
  input order_error_pulse,
  input [7:0] latency_max,
  output latency_clear,
  output mbist_start,
  input mbist_done,
  input mbist_busy,
  input [MACROS-1:0] mbist_fail
);

  localparam ADDRESS_ID = 6'h00;
  localparam ADDRESS_CONTROL = 6'h01;
  localparam ADDRESS_WINDOW_WIDTH = 6'h02;
  localparam ADDRESS_TIME_LIMIT = 6'h03;
  localparam ADDRESS_IDLE_TIMEOUT = 6'h04;
  localparam ADDRESS_MERGE_HOLDOFF = 6'h05;
  localparam ADDRESS_SORT_SPAN = 6'h06;
  localparam ADDRESS_SORT_TIMEOUT = 6'h07;
  localparam ADDRESS_TABLE_POINTER = 6'h08;
  localparam ADDRESS_TABLE_DATA = 6'h09;
  localparam ADDRESS_TABLE_FILL = 6'h0A;
  localparam ADDRESS_MAP_POINTER = 6'h0B;
  localparam ADDRESS_MAP_DATA = 6'h0C;
  localparam ADDRESS_MAP_FILL = 6'h0D;
  localparam ADDRESS_SOFT_RESET = 6'h0E;
  localparam ADDRESS_MBIST = 6'h0F;
  localparam ADDRESS_SINGLES0 = 6'h10;
  localparam ADDRESS_SINGLES1 = 6'h11;
  localparam ADDRESS_DROPS0 = 6'h12;
  localparam ADDRESS_DROPS1 = 6'h13;
  localparam ADDRESS_WINDOWS = 6'h14;
  localparam ADDRESS_OVERSIZE = 6'h15;
  localparam ADDRESS_POLICY_REJECTS = 6'h16;
  localparam ADDRESS_PAIRS = 6'h17;
  localparam ADDRESS_RECORD_DROPS = 6'h18;
  localparam ADDRESS_PAIR_LATENCY_MAX = 6'h19;
  localparam ADDRESS_ORDER_ERRORS = 6'h1A;

  localparam PACKET_IDLE = 3'd0;
  localparam PACKET_EXECUTE = 3'd1;
  localparam PACKET_ACCESS = 3'd2;
  localparam PACKET_READ_WAIT = 3'd3;
  localparam PACKET_FILL = 3'd4;
  localparam PACKET_CAPTURE = 3'd5;
  localparam PACKET_RESPOND = 3'd6;
  localparam PACKET_SETTLE = 3'd7;

  localparam FLUSH_IDLE = 3'd0;
  localparam FLUSH_REQUEST = 3'd1;
  localparam FLUSH_CLEAR = 3'd2;
  localparam FLUSH_WAIT = 3'd3;
  localparam FLUSH_RELEASE = 3'd4;

  reg [2:0] packet_state;
  reg packet_write;
  reg [5:0] packet_address;
  reg [31:0] packet_data;
  reg [31:0] response_data;
  reg [8:0] fill_count;
  reg [1:0] policy_register;
  reg mbist_select_register;
  reg [12:0] window_width_register;
  reg [12:0] time_limit_register;
  reg [15:0] idle_timeout_register;
  reg [15:0] merge_holdoff_register;
  reg [13:0] sort_span_register;
  reg [15:0] sort_timeout_register;
  reg [7:0] table_pointer;
  reg [8:0] map_pointer;
  reg mbist_start_pulse;
  reg latency_clear_pulse;

  reg [2:0] flush_state;
  reg [2:0] flush_count;
  reg flush_core_reset;
  reg flush_sys_reset;
  reg flush_request_register;
  reg soft_pulse;

  reg [1:0] drop_toggle_previous;
  reg [31:0] singles0_count;
  reg [31:0] singles1_count;
  reg [31:0] drops0_count;
  reg [31:0] drops1_count;
  reg [31:0] windows_count;
  reg [31:0] oversize_count;
  reg [31:0] policy_rejects_count;
  reg [31:0] pairs_count;
  reg [31:0] record_drops_count;
  reg [31:0] order_errors_count;

  reg [31:0] read_value;

  wire packet_gate_enable;
  wire packet_clock;
  wire packet_accept;
  wire execute_write;
  wire is_table;
  wire is_map;
  wire memory_ready;
  wire memory_read_valid;
  wire fill_last;
  wire [1:0] drop_toggle_synchronized;
  wire [1:0] drop_event;
  wire [15:0] mbist_fail_field;

  assign packet_accept = config_valid && (packet_state == PACKET_IDLE) && (flush_state == FLUSH_IDLE);
  assign config_ready = (packet_state == PACKET_IDLE) && (flush_state == FLUSH_IDLE);
  assign execute_write = (packet_state == PACKET_EXECUTE) && packet_write;

  // packet registers change only while a packet is handled
  assign packet_gate_enable = config_valid || (packet_state != PACKET_IDLE) || !hard_reset_n;

  clock_gate u_packet_clock_gate (
    .clock(clock),
    .enable(packet_gate_enable),
    .test_enable(test_mode),
    .gated_clock(packet_clock)
  );

  // packet sequencer
  assign is_table = (packet_address == ADDRESS_TABLE_DATA) || (packet_address == ADDRESS_TABLE_FILL);
  assign is_map = (packet_address == ADDRESS_MAP_DATA) || (packet_address == ADDRESS_MAP_FILL);
  assign memory_ready = is_table ? table_ready : map_ready;
  assign memory_read_valid = is_table ? table_read_valid : map_read_valid;
  assign fill_last = is_table ? (fill_count == 9'd255) : (fill_count == 9'd511);

  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      packet_state <= PACKET_IDLE;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          if (packet_accept) begin
            packet_state <= PACKET_EXECUTE;
          end
        end

        PACKET_EXECUTE: begin
          if (packet_address == ADDRESS_TABLE_DATA || packet_address == ADDRESS_MAP_DATA) begin
            packet_state <= PACKET_ACCESS;
          end else if (packet_write && (packet_address == ADDRESS_TABLE_FILL || packet_address == ADDRESS_MAP_FILL)) begin
            packet_state <= PACKET_FILL;
          end else if (packet_write && packet_address == ADDRESS_SOFT_RESET) begin
            packet_state <= PACKET_IDLE;
          end else begin
            packet_state <= PACKET_SETTLE;
          end
        end

        // one cycle for the mbist engine to show busy in the response
        PACKET_SETTLE: begin
          packet_state <= PACKET_CAPTURE;
        end

        PACKET_ACCESS: begin
          if (memory_ready) begin
            packet_state <= packet_write ? PACKET_RESPOND : PACKET_READ_WAIT;
          end
        end

        PACKET_READ_WAIT: begin
          if (memory_read_valid) begin
            packet_state <= PACKET_RESPOND;
          end
        end

        PACKET_FILL: begin
          if (memory_ready && fill_last) begin
            packet_state <= PACKET_RESPOND;
          end
        end

        PACKET_CAPTURE: begin
          packet_state <= PACKET_RESPOND;
        end

        PACKET_RESPOND: begin
          if (response_ready) begin
            packet_state <= PACKET_IDLE;
          end
        end

        default: begin
          packet_state <= PACKET_IDLE;
        end
      endcase
    end
  end

  // packet, response and fill address
  always @(posedge packet_clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      packet_write <= 1'b0;
      packet_address <= 6'd0;
      packet_data <= 32'd0;
      response_data <= 32'd0;
      fill_count <= 9'd0;
    end else begin
      if (packet_accept) begin
        packet_write <= config_packet[38];
        packet_address <= config_packet[37:32];
        packet_data <= config_packet[31:0];
      end

      if (packet_state == PACKET_EXECUTE) begin
        fill_count <= 9'd0;
      end else if (packet_state == PACKET_FILL && memory_ready) begin
        fill_count <= fill_count + 9'd1;
      end

      if (packet_state == PACKET_CAPTURE) begin
        response_data <= read_value;
      end else if (packet_state == PACKET_READ_WAIT && memory_read_valid) begin
        response_data <= is_table ? table_read_data : map_read_data;
      end else if ((packet_state == PACKET_ACCESS || packet_state == PACKET_FILL) && memory_ready) begin
        response_data <= packet_data;
      end
    end
  end

  // settings and pointers
  always @(posedge packet_clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      policy_register <= 2'd0;
      mbist_select_register <= 1'b0;
      window_width_register <= 13'd0;
      time_limit_register <= 13'd0;
      idle_timeout_register <= 16'd0;
      merge_holdoff_register <= 16'd0;
      sort_span_register <= 14'd0;
      sort_timeout_register <= 16'd0;
      table_pointer <= 8'd0;
      map_pointer <= 9'd0;
    end else begin
      if (execute_write && packet_address == ADDRESS_CONTROL) begin
        policy_register <= packet_data[1:0];
        mbist_select_register <= packet_data[2];
      end
      if (execute_write && packet_address == ADDRESS_WINDOW_WIDTH) begin
        window_width_register <= packet_data[12:0];
      end
      if (execute_write && packet_address == ADDRESS_TIME_LIMIT) begin
        time_limit_register <= packet_data[12:0];
      end
      if (execute_write && packet_address == ADDRESS_IDLE_TIMEOUT) begin
        idle_timeout_register <= packet_data[15:0];
      end
      if (execute_write && packet_address == ADDRESS_MERGE_HOLDOFF) begin
        merge_holdoff_register <= packet_data[15:0];
      end
      if (execute_write && packet_address == ADDRESS_SORT_SPAN) begin
        sort_span_register <= packet_data[13:0];
      end
      if (execute_write && packet_address == ADDRESS_SORT_TIMEOUT) begin
        sort_timeout_register <= packet_data[15:0];
      end

      if (execute_write && packet_address == ADDRESS_TABLE_POINTER) begin
        table_pointer <= packet_data[7:0];
      end else if (packet_state == PACKET_ACCESS && memory_ready && is_table) begin
        table_pointer <= table_pointer + 8'd1;
      end

      if (execute_write && packet_address == ADDRESS_MAP_POINTER) begin
        map_pointer <= packet_data[8:0];
      end else if (packet_state == PACKET_ACCESS && memory_ready && is_map) begin
        map_pointer <= map_pointer + 9'd1;
      end
    end
  end

  assign policy = policy_register;
  assign mbist_select = mbist_select_register;
  assign window_width = window_width_register;
  assign time_limit = time_limit_register;
  assign idle_timeout = idle_timeout_register;
  assign merge_holdoff = merge_holdoff_register;
  assign sort_span = sort_span_register;
  assign sort_timeout = sort_timeout_register;

  // table and map requests
  assign table_valid = is_table && (packet_state == PACKET_ACCESS || packet_state == PACKET_FILL);
  assign table_write = packet_write;
  assign table_address = (packet_state == PACKET_FILL) ? fill_count[7:0] : table_pointer;
  assign table_write_data = packet_data;

  assign map_valid = is_map && (packet_state == PACKET_ACCESS || packet_state == PACKET_FILL);
  assign map_write = packet_write;
  assign map_address = (packet_state == PACKET_FILL) ? fill_count[8:1] : map_pointer[8:1];
  assign map_half = (packet_state == PACKET_FILL) ? fill_count[0] : map_pointer[0];
  assign map_write_data = packet_data;

  // response record
  assign response_valid = packet_state == PACKET_RESPOND;
  assign response = {1'b1, packet_write, packet_address, response_data, 8'd0};

  // clear and start pulses
  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      mbist_start_pulse <= 1'b0;
      latency_clear_pulse <= 1'b0;
    end else begin
      mbist_start_pulse <= execute_write && packet_address == ADDRESS_MBIST && packet_data[0] && mbist_select_register && !mbist_busy;
      latency_clear_pulse <= execute_write && packet_address == ADDRESS_PAIR_LATENCY_MAX;
    end
  end

  assign mbist_start = mbist_start_pulse;
  assign latency_clear = latency_clear_pulse;

  // soft reset sequencer
  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      flush_state <= FLUSH_IDLE;
      flush_count <= 3'd0;
      flush_core_reset <= 1'b0;
      flush_sys_reset <= 1'b0;
      flush_request_register <= 1'b0;
      soft_pulse <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (execute_write && packet_address == ADDRESS_SOFT_RESET) begin
            flush_state <= FLUSH_REQUEST;
            flush_request_register <= 1'b1;
            flush_core_reset <= packet_data[0];
            flush_sys_reset <= packet_data[1];
          end
        end

        FLUSH_REQUEST: begin
          if (flush_ack) begin
            flush_state <= FLUSH_CLEAR;
            flush_count <= 3'd0;
            soft_pulse <= flush_core_reset;
          end
        end

        // core_flush is held at least eight cycles so that the cleared pointers cross to sys first
        FLUSH_CLEAR: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'd3) begin
            soft_pulse <= 1'b0;
          end
          if (flush_count == 3'd7) begin
            flush_state <= FLUSH_WAIT;
          end
        end

        FLUSH_WAIT: begin
          if (reset_n) begin
            flush_state <= FLUSH_RELEASE;
            flush_request_register <= 1'b0;
          end
        end

        FLUSH_RELEASE: begin
          if (!flush_ack) begin
            flush_state <= FLUSH_IDLE;
            flush_core_reset <= 1'b0;
            flush_sys_reset <= 1'b0;
          end
        end

        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // flush_request crosses to clk_sys, so it comes straight from a flop
  assign flush_request = flush_request_register;
  assign flush_sys = flush_sys_reset;
  assign core_flush = (flush_state == FLUSH_CLEAR) || (flush_state == FLUSH_WAIT);
  assign core_soft_pulse = soft_pulse;
  assign hold = flush_state != FLUSH_IDLE;
  assign block = flush_state != FLUSH_IDLE;

  // receiver drops arrive as toggles from clk_sys
  synchronizer #(
    .WIDTH(2)
  ) u_drop_synchronizer (
    .clock(clock),
    .reset_n(hard_reset_n),
    .data_in({drop_toggle1, drop_toggle0}),
    .data_out(drop_toggle_synchronized)
  );

  always @(posedge clock or negedge hard_reset_n) begin
    if (!hard_reset_n) begin
      drop_toggle_previous <= 2'd0;
    end else begin
      drop_toggle_previous <= drop_toggle_synchronized;
    end
  end

  assign drop_event = drop_toggle_synchronized ^ drop_toggle_previous;

  // event counters, a clear in the cycle of an event keeps that event
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      singles0_count <= 32'd0;
      singles1_count <= 32'd0;
      drops0_count <= 32'd0;
      drops1_count <= 32'd0;
      windows_count <= 32'd0;
      oversize_count <= 32'd0;
      policy_rejects_count <= 32'd0;
      pairs_count <= 32'd0;
      record_drops_count <= 32'd0;
      order_errors_count <= 32'd0;
    end else begin
      singles0_count <= (execute_write && packet_address == ADDRESS_SINGLES0) ? {31'd0, single_taken[0]} : singles0_count + {31'd0, single_taken[0]};
      singles1_count <= (execute_write && packet_address == ADDRESS_SINGLES1) ? {31'd0, single_taken[1]} : singles1_count + {31'd0, single_taken[1]};
      drops0_count <= (execute_write && packet_address == ADDRESS_DROPS0) ? {31'd0, drop_event[0]} : drops0_count + {31'd0, drop_event[0]};
      drops1_count <= (execute_write && packet_address == ADDRESS_DROPS1) ? {31'd0, drop_event[1]} : drops1_count + {31'd0, drop_event[1]};
      windows_count <= (execute_write && packet_address == ADDRESS_WINDOWS) ? {31'd0, window_pulse} : windows_count + {31'd0, window_pulse};
      oversize_count <= (execute_write && packet_address == ADDRESS_OVERSIZE) ? {31'd0, oversize_pulse} : oversize_count + {31'd0, oversize_pulse};
      policy_rejects_count <= (execute_write && packet_address == ADDRESS_POLICY_REJECTS) ? {31'd0, reject_pulse} : policy_rejects_count + {31'd0, reject_pulse};
      pairs_count <= (execute_write && packet_address == ADDRESS_PAIRS) ? {31'd0, pair_pulse} : pairs_count + {31'd0, pair_pulse};
      record_drops_count <= (execute_write && packet_address == ADDRESS_RECORD_DROPS) ? {31'd0, record_drop_pulse} : record_drops_count + {31'd0, record_drop_pulse};
      order_errors_count <= (execute_write && packet_address == ADDRESS_ORDER_ERRORS) ? {31'd0, order_error_pulse} : order_errors_count + {31'd0, order_error_pulse};
    end
  end

  // read values
  assign mbist_fail_field = {{(16 - MACROS){1'b0}}, mbist_fail};

  always @(*) begin
    case (packet_address)
      ADDRESS_ID: read_value = 32'h4B435032;
      ADDRESS_CONTROL: read_value = {29'd0, mbist_select_register, policy_register};
      ADDRESS_WINDOW_WIDTH: read_value = {19'd0, window_width_register};
      ADDRESS_TIME_LIMIT: read_value = {19'd0, time_limit_register};
      ADDRESS_IDLE_TIMEOUT: read_value = {16'd0, idle_timeout_register};
      ADDRESS_MERGE_HOLDOFF: read_value = {16'd0, merge_holdoff_register};
      ADDRESS_SORT_SPAN: read_value = {18'd0, sort_span_register};
      ADDRESS_SORT_TIMEOUT: read_value = {16'd0, sort_timeout_register};
      ADDRESS_TABLE_POINTER: read_value = {24'd0, table_pointer};
      ADDRESS_MAP_POINTER: read_value = {23'd0, map_pointer};
      ADDRESS_MBIST: read_value = {14'd0, mbist_busy, mbist_done, mbist_fail_field};
      ADDRESS_SINGLES0: read_value = singles0_count;
      ADDRESS_SINGLES1: read_value = singles1_count;
      ADDRESS_DROPS0: read_value = drops0_count;
      ADDRESS_DROPS1: read_value = drops1_count;
      ADDRESS_WINDOWS: read_value = windows_count;
      ADDRESS_OVERSIZE: read_value = oversize_count;
      ADDRESS_POLICY_REJECTS: read_value = policy_rejects_count;
      ADDRESS_PAIRS: read_value = pairs_count;
      ADDRESS_RECORD_DROPS: read_value = record_drops_count;
      ADDRESS_PAIR_LATENCY_MAX: read_value = {24'd0, latency_max};
      ADDRESS_ORDER_ERRORS: read_value = order_errors_count;
      default: read_value = 32'd0;
    endcase
  end

endmodule
