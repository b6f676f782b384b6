// Drain framer: sends the oldest sealed burst of the slot's destination as header, payload, pad and CRC words.
// The claim in the cycle of the start loads the read address, and each payload word then passes the
// buffer read (two cycles) and a two-stage delay beside the three CRC stages before it reaches the egress
// register. The header goes out one cycle ahead of the first payload word, and pad and CRC words follow
// the last one without a gap. The burst's words are released in the cycle of their last read.
module bag_framer
  import bag_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(REGION_WORDS + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [2:0]            port_id,
  input  logic                  slot_start,
  input  logic [3:0]            slot_dest,
  input  logic [5:0]            min_words,

  input  logic                  claim,
  input  logic [7:0]            claim_address,
  input  logic [COUNT_BITS-1:0] claim_words,
  input  logic [COUNT_BITS-1:0] claim_packets,

  output logic                  release_valid,
  output logic [3:0]            release_dest,
  output logic [COUNT_BITS-1:0] release_words,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [511:0]          read_data,
  input  logic [6:0]            read_tag,

  output logic [511:0]          eg_data,
  output logic                  eg_valid,
  output logic                  eg_sob,
  output logic                  eg_eob,
  output logic                  eg_eop,
  output logic [5:0]            eg_mty,
  output logic                  pad_event
);

  localparam int R = REGION_WORDS;

  function automatic logic [7:0] next_address(input logic [7:0] address);
    logic [7:0] result;
    result = address + 8'd1;
    for (int d = 0; d < NUM_DEST; d++) begin
      if (address == 8'(d * R + R - 1)) begin
        result = 8'(d * R);
      end
    end
    return result;
  endfunction

  // slot sequence number
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (slot_start) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // frame fields, loaded at the claim
  logic [3:0]            frame_dest;
  logic [COUNT_BITS-1:0] frame_words;
  logic [COUNT_BITS-1:0] frame_packets;
  logic [5:0]            frame_pad;
  logic [15:0]           frame_sequence;
  logic [5:0]            pad;
  logic                  frame_load;
  logic                  frame_clock;

  assign pad = (min_words > 6'(claim_words)) ? min_words - 6'(claim_words) : 6'd0;
  assign frame_load = claim | reset;

  bag_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_load),
    .test_enable(scan_en),
    .gated_clk(frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_dest <= slot_dest;
    frame_words <= claim_words;
    frame_packets <= claim_packets;
    frame_pad <= pad;
    frame_sequence <= sequence_number;
  end

  // buffer reads, one payload word per cycle
  logic                  read_first;
  logic                  read_last;
  logic [COUNT_BITS-1:0] read_left;

  assign read_last = (read_left == COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_left <= '0;
    end else if (claim) begin
      read_enable <= 1'b1;
      read_first <= 1'b1;
      read_left <= claim_words;
    end else if (read_enable) begin
      read_enable <= ~read_last;
      read_first <= 1'b0;
      read_left <= read_left - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      read_address <= claim_address;
    end else if (read_enable) begin
      read_address <= next_address(read_address);
    end
  end

  assign release_valid = read_enable & read_last;
  assign release_dest = frame_dest;
  assign release_words = frame_words;

  // word markers along the read, delay and CRC stages
  logic macro_valid;
  logic macro_first;
  logic macro_last;
  logic word_valid;
  logic word_first;
  logic word_last;
  logic delay1_valid;
  logic delay1_first;
  logic delay1_last;
  logic delay2_valid;
  logic delay2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      delay1_valid <= 1'b0;
      delay1_first <= 1'b0;
      delay1_last <= 1'b0;
      delay2_valid <= 1'b0;
      delay2_last <= 1'b0;
    end else begin
      macro_valid <= read_enable;
      macro_first <= read_first;
      macro_last <= read_enable & read_last;
      word_valid <= macro_valid;
      word_first <= macro_first;
      word_last <= macro_last;
      delay1_valid <= word_valid;
      delay1_first <= word_first;
      delay1_last <= word_last;
      delay2_valid <= delay1_valid;
      delay2_last <= delay1_last;
    end
  end

  // data delay
  logic [511:0] delay1_data;
  logic [6:0]   delay1_tag;
  logic [511:0] delay2_data;
  logic [6:0]   delay2_tag;
  logic         delay1_load;
  logic         delay1_clock;
  logic         delay2_load;
  logic         delay2_clock;

  assign delay1_load = word_valid | reset;
  assign delay2_load = delay1_valid | reset;

  bag_clock_gate u_delay1_gate (
    .clk(clk),
    .enable(delay1_load),
    .test_enable(scan_en),
    .gated_clk(delay1_clock)
  );

  bag_clock_gate u_delay2_gate (
    .clk(clk),
    .enable(delay2_load),
    .test_enable(scan_en),
    .gated_clk(delay2_clock)
  );

  always_ff @(posedge delay1_clock) begin
    delay1_data <= read_data;
    delay1_tag <= read_tag;
  end

  always_ff @(posedge delay2_clock) begin
    delay2_data <= delay1_data;
    delay2_tag <= delay1_tag;
  end

  // CRC
  logic [31:0] crc;

  bag_crc32 u_crc (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_first(word_first),
    .word(read_data),
    .crc(crc)
  );

  // pad and CRC words after the payload
  // The pad count is taken from the frame fields with the header, because the next claim can come
  // before this frame's CRC word when the window is at its minimum.
  logic       trailer;
  logic [5:0] pad_left;
  logic       header_due;

  assign header_due = delay1_valid & delay1_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      trailer <= 1'b0;
      pad_left <= '0;
    end else begin
      if (delay2_valid & delay2_last) begin
        trailer <= 1'b1;
      end else if (pad_left == '0) begin
        trailer <= 1'b0;
      end

      if (header_due) begin
        pad_left <= frame_pad;
      end else if (trailer & (pad_left != '0)) begin
        pad_left <= pad_left - 6'd1;
      end
    end
  end

  // egress register
  logic         send_header;
  logic         send_payload;
  logic         send_pad;
  logic         send_crc;
  logic         send;
  logic [511:0] header;
  logic [511:0] data_next;
  logic         egress_load;
  logic         egress_clock;

  assign send_header = header_due & ~reset;
  assign send_payload = delay2_valid & ~reset;
  assign send_pad = trailer & (pad_left != '0) & ~reset;
  assign send_crc = trailer & (pad_left == '0) & ~reset;
  assign send = send_header | send_payload | send_pad | send_crc;

  always_comb begin
    header = '0;
    header[2:0] = port_id;
    header[11:8] = frame_dest;
    header[31:16] = frame_sequence;
    header[37:32] = 6'(frame_words);
    header[45:40] = 6'(frame_packets);
    header[53:48] = frame_pad;
  end

  assign data_next = ({512{send_payload}} & delay2_data)
                   | ({512{send_header}} & header)
                   | ({512{send_crc}} & {480'd0, crc});

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
      eg_sob <= 1'b0;
      eg_eob <= 1'b0;
      eg_eop <= 1'b0;
      pad_event <= 1'b0;
    end else begin
      eg_valid <= send;
      eg_sob <= send_header;
      eg_eob <= send_crc;
      eg_eop <= send_payload & delay2_tag[6];
      pad_event <= send_pad;
    end
  end

  assign egress_load = send | eg_valid | reset;

  bag_clock_gate u_egress_gate (
    .clk(clk),
    .enable(egress_load),
    .test_enable(scan_en),
    .gated_clk(egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    eg_data <= data_next;
    eg_mty <= send_payload ? delay2_tag[5:0] : 6'd0;
  end

endmodule
