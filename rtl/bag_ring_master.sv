// Ring station and top registers. A response, or a request with a hop count, is forwarded two cycles
// after it arrives. A request with hop count 0 is executed: units 0 to 7 over the internal ring through
// the ports, unit 8 in the top registers over a four-phase crossing to clk_core, and any other unit is
// rejected. One frame register takes the request and is turned into the response in place.
module bag_ring_master
  import bag_pkg::*;
(
  input  logic                       clk_ring,
  input  logic                       ring_reset,
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 port_ring_out_data,
  output logic                       port_ring_out_valid,
  input  logic [7:0]                 port_ring_in_data,
  input  logic                       port_ring_in_valid,

  input  logic                       clk_core,
  input  logic                       core_reset,
  input  logic                       scan_en,
  output logic                       timer_enable,
  output logic [6:0]                 schedule_length,
  output logic [7:0]                 guard_cycles,
  output logic [11:0]                window_cycles,
  input  logic                       timer_running,
  input  logic                       timer_realigning,
  input  logic                       sync_mismatch,
  output logic                       schedule_write,
  output logic                       schedule_read,
  output logic [5:0]                 schedule_entry,
  output logic [2:0]                 schedule_port,
  input  logic [NUM_PORTS-1:0][4:0]  schedule_data,
  output logic [NUM_PORTS-1:0]       pad_write,
  output logic [NUM_PORTS-1:0]       early_close_write,
  output logic [NUM_PORTS-1:0]       pad_read,
  output logic [NUM_PORTS-1:0]       early_close_read,
  output logic [31:0]                write_data,
  input  logic [NUM_PORTS-1:0][31:0] counter_data
);

  localparam logic [7:0] GUARD_RESET = 8'd8;
  localparam logic [11:0] WINDOW_RESET = 12'd64;

  typedef enum logic [1:0] {
    PARSE_GAP,
    PARSE_FORWARD,
    PARSE_REQUEST,
    PARSE_SKIP
  } parse_state_t;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PORT_SEND,
    PORT_WAIT,
    CORE_ACCESS,
    CORE_FINISH,
    REPLY
  } state_t;

  // ring side
  logic [7:0]   in_data;
  logic         in_valid;
  parse_state_t parse_state;
  logic [2:0]   in_count;
  logic         frame_start;
  logic         start_forward;
  logic         forward_byte;
  logic [7:0]   forward_data;
  logic         request_byte;
  logic         request_done;

  state_t       state;
  state_t       state_next;
  logic [3:0]   step;
  logic [3:0]   step_next;
  logic [55:0]  frame;
  logic [55:0]  frame_next;
  logic         frame_load;
  logic         frame_clk;
  logic         frame_shift;
  logic [7:0]   shift_byte;
  logic         reply_set;
  logic [1:0]   reply_status;
  logic         capture;
  logic         reply_byte;
  logic [7:0]   reply_data;
  logic [7:0]   out_data;
  logic         out_valid;
  logic [3:0]   unit;

  logic         request;
  logic         request_next;
  logic         ack_sync;
  logic         core_in_reset;
  logic         reset_sticky;
  logic         reset_hit;

  // core side
  logic         request_sync;
  logic         request_seen;
  logic         load;
  logic [2:0]   access_step;
  logic         execute;
  logic         ack;
  logic         access_clk;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         hit_id;
  logic         hit_control;
  logic         hit_length;
  logic         hit_guard;
  logic         hit_window;
  logic         hit_status;
  logic         hit_mismatches;
  logic         hit_pad;
  logic         hit_early_close;
  logic         hit_schedule;
  logic         known;
  logic         read_only;
  logic         locked;
  logic         out_of_range;
  logic         reject;
  logic         decode;
  logic         commit;
  logic         fetch;
  logic         read_id;
  logic         read_control;
  logic         read_length;
  logic         read_guard;
  logic         read_window;
  logic         read_status;
  logic         read_mismatches;
  logic         read_counter;
  logic         read_schedule;
  logic         rejected;
  logic [31:0]  counter_any;
  logic         counter_clk;
  logic [31:0]  counter_value;
  logic [31:0]  read_value;
  logic         reply_clk;
  logic [31:0]  core_reply_data;
  logic         core_reject;
  logic         control_write;
  logic         length_write;
  logic         guard_write;
  logic         window_write;
  logic         config_clk;
  logic         mismatch_clk;
  logic         mismatch_write;
  logic [31:0]  sync_mismatches;

  // ring input register
  // Not reset: it samples the pins during the ring reset too, so that the parser can skip a frame
  // that was already arriving when the reset ended.
  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // frame parser
  assign frame_start = parse_state == PARSE_GAP && in_valid;
  assign start_forward = in_data[7] || in_data[6:0] != 7'd0;
  assign request_byte = parse_state == PARSE_REQUEST && in_valid;
  assign request_done = request_byte && in_count == 3'd7;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      parse_state <= PARSE_SKIP;
      in_count <= '0;
    end else begin
      case (parse_state)
        PARSE_GAP: begin
          in_count <= 3'd1;
          if (in_valid && state != IDLE) begin
            parse_state <= PARSE_SKIP;
          end else if (in_valid && start_forward) begin
            parse_state <= PARSE_FORWARD;
          end else if (in_valid) begin
            parse_state <= PARSE_REQUEST;
          end
        end
        PARSE_FORWARD, PARSE_REQUEST: begin
          in_count <= in_count + 3'd1;
          if (!in_valid) begin
            parse_state <= PARSE_GAP;
          end else if (in_count == 3'd7) begin
            parse_state <= PARSE_SKIP;
          end
        end
        default: begin
          if (!in_valid) begin
            parse_state <= PARSE_GAP;
          end
        end
      endcase
    end
  end

  // forwarding
  assign forward_byte = (frame_start && state == IDLE && start_forward)
                     || (parse_state == PARSE_FORWARD && in_valid);
  assign forward_data = (frame_start && !in_data[7]) ? {1'b0, in_data[6:0] - 7'd1} : in_data;

  // crossing state seen from the ring side
  bag_sync u_ack_sync (
    .clk(clk_ring),
    .reset(ring_reset),
    .d(ack),
    .q(ack_sync)
  );

  bag_sync u_core_reset_sync (
    .clk(clk_ring),
    .reset(ring_reset),
    .d(core_reset),
    .q(core_in_reset)
  );

  assign reset_hit = reset_sticky || core_in_reset;

  // request execution
  assign unit = frame[3:0];

  always_comb begin
    state_next = state;
    step_next = step;
    request_next = request;
    frame_shift = 1'b0;
    shift_byte = 8'h00;
    reply_set = 1'b0;
    reply_status = STATUS_OK;
    capture = 1'b0;
    case (state)
      IDLE: begin
        frame_shift = request_byte;
        shift_byte = in_data;
        if (request_done) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        step_next = '0;
        if (unit < UNIT_TOP) begin
          state_next = PORT_SEND;
        end else if (unit != UNIT_TOP) begin
          reply_set = 1'b1;
          reply_status = STATUS_REJECT;
          state_next = REPLY;
        end else if (core_in_reset) begin
          reply_set = 1'b1;
          reply_status = STATUS_RESET;
          state_next = REPLY;
        end else begin
          state_next = CORE_ACCESS;
        end
      end
      PORT_SEND: begin
        frame_shift = step != 4'd0;
        step_next = step + 4'd1;
        if (step == 4'd7) begin
          step_next = '0;
          state_next = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        frame_shift = port_ring_in_valid && step != 4'd0;
        shift_byte = port_ring_in_data;
        step_next = port_ring_in_valid ? step + 4'd1 : 4'd0;
        if (port_ring_in_valid && step == 4'd7) begin
          step_next = '0;
          state_next = REPLY;
        end
      end
      CORE_ACCESS: begin
        if (reset_hit) begin
          request_next = 1'b0;
          state_next = CORE_FINISH;
        end else if (request && ack_sync) begin
          capture = 1'b1;
          request_next = 1'b0;
          state_next = CORE_FINISH;
        end else if (!ack_sync) begin
          request_next = 1'b1;
        end
      end
      CORE_FINISH: begin
        // A core reset that began before the capture is seen through its synchronizer within three
        // cycles, so the status is decided only after that wait.
        if (step != 4'd3) begin
          step_next = step + 4'd1;
        end else if (!ack_sync) begin
          reply_set = reset_hit;
          reply_status = STATUS_RESET;
          step_next = '0;
          state_next = REPLY;
        end
      end
      REPLY: begin
        // two idle steps after the last byte keep the station busy until that byte has left
        frame_shift = step != 4'd0 && step <= 4'd7;
        step_next = step + 4'd1;
        if (step == 4'd9) begin
          step_next = '0;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      state <= IDLE;
      step <= '0;
      request <= 1'b0;
      reset_sticky <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      request <= request_next;
      reset_sticky <= state != DECODE && reset_hit;
    end
  end

  // frame register: bytes 7 to 1 of the frame, byte 1 in bits 7:0
  always_comb begin
    frame_next = frame;
    if (frame_shift) begin
      frame_next = {shift_byte, frame[55:8]};
    end
    if (capture) begin
      frame_next[6:4] = {1'b0, core_reject ? STATUS_REJECT : STATUS_OK};
      if (!frame[7]) begin
        frame_next[55:24] = core_reply_data;
      end
    end
    if (reply_set) begin
      frame_next[6:4] = {1'b0, reply_status};
      if (!frame[7]) begin
        frame_next[55:24] = '0;
      end
    end
  end

  assign frame_load = frame_shift || capture || reply_set;

  bag_clock_gate u_frame_gate (
    .clk(clk_ring),
    .enable(frame_load || ring_reset),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_reset) begin
      frame <= '0;
    end else begin
      frame <= frame_next;
    end
  end

  // ring outputs
  assign reply_byte = state == REPLY && step <= 4'd7;
  assign reply_data = (step == 4'd0) ? 8'h80 : frame[7:0];

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
      port_ring_out_valid <= 1'b0;
      port_ring_out_data <= '0;
    end else begin
      out_valid <= forward_byte || reply_byte;
      out_data <= forward_byte ? forward_data : (reply_byte ? reply_data : 8'h00);
      port_ring_out_valid <= state == PORT_SEND;
      port_ring_out_data <= (state == PORT_SEND && step != 4'd0) ? frame[7:0] : 8'h00;
    end
  end

  // ring_out is idle from the first cycle of the ring reset, one cycle before the register clears
  assign ring_out_valid = out_valid && !ring_reset;
  assign ring_out_data = ring_reset ? 8'h00 : out_data;

  // core side of the crossing
  bag_sync u_request_sync (
    .clk(clk_core),
    .reset(core_reset),
    .d(request),
    .q(request_sync)
  );

  assign load = request_sync && !request_seen;

  // access steps
  // Step 1 decodes the access. In step 2 its writes to the top's own registers and the schedule land,
  // and commands leave for the schedule and the column counters. In step 3 a counter read fills the
  // column's read register, which the counter value register takes in step 4, and a counter write lands
  // in step 4. Step 5 takes the reply. Nothing at the ring depends on these cycles.
  localparam logic [2:0] COUNTER_STEP = 3'd4;
  localparam logic [2:0] LAST_STEP = 3'd5;

  assign decode = access_step == 3'd1;
  assign execute = access_step == LAST_STEP;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      access_step <= '0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (load) begin
        access_step <= 3'd1;
      end else if (access_step == LAST_STEP) begin
        access_step <= '0;
      end else if (access_step != 3'd0) begin
        access_step <= access_step + 3'd1;
      end
      ack <= request_sync && (ack || execute);
    end
  end

  // access register, loaded from the held frame
  bag_clock_gate u_access_gate (
    .clk(clk_core),
    .enable(load || core_reset),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= frame[7];
      access_address <= frame[23:8];
      access_data <= frame[55:24];
    end
  end

  // register decode
  assign hit_id = access_address == TOP_REG_ID;
  assign hit_control = access_address == TOP_REG_CONTROL;
  assign hit_length = access_address == TOP_REG_SCHEDULE_LENGTH;
  assign hit_guard = access_address == TOP_REG_GUARD_CYCLES;
  assign hit_window = access_address == TOP_REG_WINDOW_CYCLES;
  assign hit_status = access_address == TOP_REG_STATUS;
  assign hit_mismatches = access_address == TOP_REG_SYNC_MISMATCHES;
  assign hit_pad = access_address[15:3] == TOP_REG_PAD_WORDS[15:3];
  assign hit_early_close = access_address[15:3] == TOP_REG_EARLY_CLOSES[15:3];
  assign hit_schedule = access_address[15:9] == TOP_REG_SCHEDULE[15:9];

  assign known = hit_id || hit_control || hit_length || hit_guard || hit_window || hit_status
              || hit_mismatches || hit_pad || hit_early_close || hit_schedule;
  assign read_only = hit_id || hit_status;
  assign locked = timer_enable && (hit_length || hit_guard || hit_window);

  always_comb begin
    out_of_range = 1'b0;
    if (hit_length) begin
      out_of_range = access_data[6:0] == 7'd0 || access_data[6:0] > 7'(SCHEDULE_ENTRIES);
    end else if (hit_guard) begin
      out_of_range = access_data[7:0] < 8'(GUARD_MIN);
    end else if (hit_window) begin
      out_of_range = access_data[11:0] < 12'(WINDOW_MIN);
    end else if (hit_schedule) begin
      out_of_range = access_data[3:0] >= 4'(NUM_DEST);
    end
  end

  assign reject = !known || (access_write && (read_only || locked || out_of_range));
  assign commit = decode && access_write && !reject;
  assign fetch = decode && !access_write;

  // decode register, held for the reply
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_id <= 1'b0;
      read_control <= 1'b0;
      read_length <= 1'b0;
      read_guard <= 1'b0;
      read_window <= 1'b0;
      read_status <= 1'b0;
      read_mismatches <= 1'b0;
      read_counter <= 1'b0;
      read_schedule <= 1'b0;
      rejected <= 1'b0;
    end else if (decode) begin
      read_id <= hit_id;
      read_control <= hit_control;
      read_length <= hit_length;
      read_guard <= hit_guard;
      read_window <= hit_window;
      read_status <= hit_status;
      read_mismatches <= hit_mismatches;
      read_counter <= hit_pad || hit_early_close;
      read_schedule <= hit_schedule;
      rejected <= reject;
    end
  end

  // write and read commands, one cycle each
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      control_write <= 1'b0;
      length_write <= 1'b0;
      guard_write <= 1'b0;
      window_write <= 1'b0;
      mismatch_write <= 1'b0;
      schedule_write <= 1'b0;
      schedule_read <= 1'b0;
      pad_write <= '0;
      early_close_write <= '0;
      pad_read <= '0;
      early_close_read <= '0;
    end else begin
      control_write <= commit && hit_control;
      length_write <= commit && hit_length;
      guard_write <= commit && hit_guard;
      window_write <= commit && hit_window;
      mismatch_write <= commit && hit_mismatches;
      schedule_write <= commit && hit_schedule;
      schedule_read <= fetch && hit_schedule;
      for (int p = 0; p < NUM_PORTS; p++) begin
        pad_write[p] <= commit && hit_pad && access_address[2:0] == 3'(p);
        early_close_write[p] <= commit && hit_early_close && access_address[2:0] == 3'(p);
        pad_read[p] <= fetch && hit_pad && access_address[2:0] == 3'(p);
        early_close_read[p] <= fetch && hit_early_close && access_address[2:0] == 3'(p);
      end
    end
  end

  // counter value
  // Only the port being read shows a value, so the eight read registers meet in an OR at the west end
  // rather than in a multiplexer after the long wires.
  always_comb begin
    counter_any = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      counter_any = counter_any | counter_data[p];
    end
  end

  bag_clock_gate u_counter_gate (
    .clk(clk_core),
    .enable((read_counter && access_step == COUNTER_STEP) || core_reset),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (core_reset) begin
      counter_value <= '0;
    end else begin
      counter_value <= counter_any;
    end
  end

  // reply
  // The decode flags are one-hot, so the reply is an OR of the selected sources.
  assign read_value = ({32{read_id}} & BLOCK_ID)
                   | ({32{read_control}} & 32'(timer_enable))
                   | ({32{read_length}} & 32'(schedule_length))
                   | ({32{read_guard}} & 32'(guard_cycles))
                   | ({32{read_window}} & 32'(window_cycles))
                   | ({32{read_status}} & {30'd0, timer_realigning, timer_running})
                   | ({32{read_mismatches}} & sync_mismatches)
                   | ({32{read_counter}} & counter_value)
                   | ({32{read_schedule}} & 32'(schedule_data[access_address[2:0]]));

  // reply register, held until the ring side has seen the acknowledge
  bag_clock_gate u_reply_gate (
    .clk(clk_core),
    .enable(execute || core_reset),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (core_reset) begin
      core_reply_data <= '0;
      core_reject <= 1'b0;
    end else begin
      core_reply_data <= (access_write || rejected) ? 32'd0 : read_value;
      core_reject <= rejected;
    end
  end

  // timer configuration
  bag_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(control_write || length_write || guard_write || window_write || core_reset),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      timer_enable <= 1'b0;
      schedule_length <= 7'(SCHEDULE_ENTRIES);
      guard_cycles <= GUARD_RESET;
      window_cycles <= WINDOW_RESET;
    end else begin
      if (control_write) begin
        timer_enable <= access_data[0];
      end
      if (length_write) begin
        schedule_length <= access_data[6:0];
      end
      if (guard_write) begin
        guard_cycles <= access_data[7:0];
      end
      if (window_write) begin
        window_cycles <= access_data[11:0];
      end
    end
  end

  // sync mismatch counter
  bag_clock_gate u_mismatch_gate (
    .clk(clk_core),
    .enable(sync_mismatch || mismatch_write || core_reset),
    .test_enable(scan_en),
    .gated_clk(mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    if (core_reset) begin
      sync_mismatches <= '0;
    end else begin
      sync_mismatches <= (mismatch_write ? access_data : sync_mismatches) + 32'(sync_mismatch);
    end
  end

  // writes to the schedule and the port counters
  assign schedule_entry = access_address[8:3];
  assign schedule_port = access_address[2:0];
  assign write_data = access_data;

  // checks
  idle_ring_out_is_zero: assert property (@(posedge clk_ring)
    !ring_out_valid |-> ring_out_data == 8'h00);

  no_forward_while_busy: assert property (@(posedge clk_ring) disable iff (ring_reset !== 1'b0)
    !(forward_byte && reply_byte));

  request_waits_for_ack_low: assert property (@(posedge clk_ring) disable iff (ring_reset !== 1'b0)
    $rose(request) |-> $past(!ack_sync));

  one_access_at_a_time: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0)
    load |-> access_step == 3'd0);

endmodule
