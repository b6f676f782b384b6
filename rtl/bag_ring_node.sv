// Ring node and the port's registers.
// Frames pass through two registers on clk_ring. A request for this port is recognised when its unit byte
// reaches the input register while byte 0 waits in the output register, so byte 0 is held back and the
// rest of the frame is taken off the ring. The access crosses to clk_core by a four-phase request and
// acknowledge, and the response frame goes out when the access has finished.
module bag_ring_node
  import bag_pkg::*;
(
  input  logic       clk_ring,
  input  logic       ring_reset,
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic [2:0] port_id_ring,
  input  logic [2:0] port_id_core,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  output logic [5:0] payload_words,
  output logic [5:0] min_words,
  input  logic       oversize_event,
  input  logic       dest_error_event,
  input  logic       length_error_event
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    SETTLE,
    RESPOND
  } state_t;

  // input register
  logic       in_valid;
  logic [7:0] in_data;
  logic [3:0] in_index;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  // byte position in the frame, 8 outside any frame
  // Leaving reset in the middle of a frame, the position stays at 8 until the ring has been idle.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      in_index <= 4'd8;
    end else if (~in_valid) begin
      in_index <= 4'd0;
    end else if (in_index != 4'd8) begin
      in_index <= in_index + 4'd1;
    end
  end

  // requests for this port
  state_t state;
  logic   acknowledge_seen;
  logic   out_valid;
  logic   out_first;
  logic [7:0] out_data;
  logic   request_here;
  logic   absorbing;
  logic   accepted;
  logic   in_absorbed;
  logic   capture;
  logic   frame_complete;

  assign request_here = out_valid & out_first & ~out_data[7] & in_valid & (in_data[3:0] == {1'b0, port_id_ring});
  assign in_absorbed = request_here | (absorbing & in_valid);
  assign capture = (request_here & (state == IDLE) & ~acknowledge_seen) | (accepted & in_valid);

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      absorbing <= 1'b0;
      accepted <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      absorbing <= in_absorbed & (in_index != 4'd7);
      accepted <= capture & (in_index != 4'd7);
      frame_complete <= capture & (in_index == 4'd7);
    end
  end

  // request fields
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_load;
  logic        request_clock;

  assign request_load = capture | ring_reset;

  bag_clock_gate u_request_gate (
    .clk(clk_ring),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    case (in_index)
      4'd1: request_write <= in_data[7];
      4'd2: request_address[7:0] <= in_data;
      4'd3: request_address[15:8] <= in_data;
      4'd4: request_data[7:0] <= in_data;
      4'd5: request_data[15:8] <= in_data;
      4'd6: request_data[23:16] <= in_data;
      4'd7: request_data[31:24] <= in_data;
      default: ;
    endcase
  end

  // register map checks
  logic [5:0] value_field;
  logic       mapped;
  logic       value_bad;
  logic       reject;

  assign value_field = request_data[5:0];
  assign mapped = (request_address <= PORT_REG_PORT_ID);
  assign value_bad = ((request_address == PORT_REG_PAYLOAD)
                      & ((value_field < 6'(PAYLOAD_MIN)) | (value_field > 6'(REGION_WORDS))))
                   | ((request_address == PORT_REG_MIN_WORDS) & (value_field > 6'(REGION_WORDS)));
  assign reject = ~mapped | (request_write & ((request_address == PORT_REG_PORT_ID) | value_bad));

  // crossing to the core
  logic        request;
  logic        acknowledge;
  logic        core_in_reset;
  logic [31:0] core_read_data;

  bag_sync u_acknowledge_sync (
    .clk(clk_ring),
    .reset(ring_reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  bag_sync u_core_reset_sync (
    .clk(clk_ring),
    .reset(ring_reset),
    .d(core_reset),
    .q(core_in_reset)
  );

  // access sequence
  // A core reset can clear a register just after the acknowledge left the core, and the ring side sees
  // that reset only after its own synchronizer. So the status waits three ring cycles after the read data
  // is taken, and any reset seen by then makes it 1.
  logic [1:0]  status;
  logic        reset_seen;
  logic [1:0]  settle_count;
  logic [2:0]  send_index;
  logic [31:0] read_value;
  logic        sending;
  logic        send_wait;

  assign send_wait = (send_index == 3'd0) & (in_valid | out_valid);
  assign sending = (state == RESPOND) & ~send_wait;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      state <= IDLE;
      request <= 1'b0;
      status <= STATUS_OK;
      reset_seen <= 1'b0;
      settle_count <= '0;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_complete) begin
            if (core_in_reset) begin
              status <= STATUS_RESET;
              state <= RESPOND;
            end else if (reject) begin
              status <= STATUS_REJECT;
              state <= RESPOND;
            end else begin
              request <= 1'b1;
              state <= REQUEST;
            end
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            status <= STATUS_RESET;
            state <= RESPOND;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            reset_seen <= 1'b0;
            settle_count <= '0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          reset_seen <= reset_seen | core_in_reset;
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            status <= (reset_seen | core_in_reset) ? STATUS_RESET : STATUS_OK;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (sending) begin
            send_index <= send_index + 3'd1;
            if (send_index == 3'd7) begin
              state <= IDLE;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if ((state == REQUEST) & acknowledge_seen) begin
      read_value <= core_read_data;
    end
  end

  // response bytes
  logic [31:0] response_value;
  logic [7:0]  response_byte;

  assign response_value = request_write ? request_data : ((status == STATUS_OK) ? read_value : '0);

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'h80;
      3'd1: response_byte = {request_write, 1'b0, status, 1'b0, port_id_ring};
      3'd2: response_byte = request_address[7:0];
      3'd3: response_byte = request_address[15:8];
      3'd4: response_byte = response_value[7:0];
      3'd5: response_byte = response_value[15:8];
      3'd6: response_byte = response_value[23:16];
      default: response_byte = response_value[31:24];
    endcase
  end

  // output register
  // Bytes that arrive while the response goes out are dropped up to the next idle cycle, so that no
  // fragment runs into the response.
  logic skip;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      skip <= 1'b0;
    end else if (sending) begin
      skip <= 1'b1;
    end else if (~in_valid) begin
      skip <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (sending) begin
      out_valid <= 1'b1;
      out_first <= (send_index == 3'd0);
    end else begin
      out_valid <= in_valid & ~in_absorbed & ~skip;
      out_first <= (in_index == 4'd0);
    end
  end

  always_ff @(posedge clk_ring) begin
    out_data <= sending ? response_byte : in_data;
  end

  assign ring_out_valid = out_valid & ~request_here & ~ring_reset;
  assign ring_out_data = out_data & {8{ring_out_valid}};

  // core side of the crossing
  logic request_seen;
  logic execute;

  bag_sync u_request_sync (
    .clk(clk_core),
    .reset(core_reset),
    .d(request),
    .q(request_seen)
  );

  assign execute = request_seen & ~acknowledge;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // port registers
  logic        config_write;
  logic        config_load;
  logic        config_clock;
  logic [2:0]  counter_event;
  logic [2:0]  counter_write;
  logic [31:0] counter [3];

  assign config_write = execute & request_write
                      & ((request_address == PORT_REG_PAYLOAD) | (request_address == PORT_REG_MIN_WORDS));
  assign config_load = config_write | core_reset;

  bag_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      payload_words <= 6'(REGION_WORDS);
      min_words <= '0;
    end else if (request_address == PORT_REG_PAYLOAD) begin
      payload_words <= request_data[5:0];
    end else begin
      min_words <= request_data[5:0];
    end
  end

  // error counters, a write in the cycle of an event keeps the event
  assign counter_event = {length_error_event, dest_error_event, oversize_event};
  assign counter_write[0] = execute & request_write & (request_address == PORT_REG_OVERSIZE_ERRORS);
  assign counter_write[1] = execute & request_write & (request_address == PORT_REG_DEST_ERRORS);
  assign counter_write[2] = execute & request_write & (request_address == PORT_REG_LENGTH_ERRORS);

  for (genvar i = 0; i < 3; i++) begin : gen_counter
    logic        load;
    logic        counter_clock;
    logic [31:0] value;

    assign load = counter_event[i] | counter_write[i] | core_reset;

    bag_clock_gate u_gate (
      .clk(clk_core),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset) begin
        value <= '0;
      end else begin
        value <= (counter_write[i] ? request_data : value) + 32'(counter_event[i]);
      end
    end

    assign counter[i] = value;
  end

  // read data, held for the ring side until the next access
  logic        read_load;
  logic        read_clock;
  logic [31:0] read_mux;

  always_comb begin
    case (request_address)
      PORT_REG_PAYLOAD: read_mux = 32'(payload_words);
      PORT_REG_MIN_WORDS: read_mux = 32'(min_words);
      PORT_REG_OVERSIZE_ERRORS: read_mux = counter[0];
      PORT_REG_DEST_ERRORS: read_mux = counter[1];
      PORT_REG_LENGTH_ERRORS: read_mux = counter[2];
      PORT_REG_PORT_ID: read_mux = 32'(port_id_core);
      default: read_mux = '0;
    endcase
  end

  assign read_load = execute | core_reset;

  bag_clock_gate u_read_gate (
    .clk(clk_core),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    core_read_data <= read_mux;
  end

endmodule
