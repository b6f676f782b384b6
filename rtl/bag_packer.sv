// Packer: sorts packets into one circular region of the burst buffer per destination.
// Each destination keeps an open burst, a queue of up to three sealed bursts and its free words. A first
// beat is checked against its destination's state and admitted, dropped or held, and every update of that
// state (admission, commit, early close, announce seal, claim and release) is made in the same cycle, so
// the next beat sees it. All destinations compute their checks and next state side by side, and the
// one-hot destination of the beat only selects among them.
module bag_packer
  import bag_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(REGION_WORDS + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  head_valid,
  input  logic                  head_first,
  input  logic                  head_last,
  input  logic                  head_store,
  input  logic                  head_word_last,
  input  logic                  head_keep_ok,
  input  logic [NUM_DEST-1:0]   head_dest_select,
  input  logic                  head_dest_error,
  input  logic                  head_length_zero,
  input  logic [8:0]            head_words,
  input  logic [5:0]            head_empty_bytes,
  input  logic [511:0]          head_data,
  output logic                  head_take,

  input  logic [5:0]            payload_words,

  input  logic                  slot_announce,
  input  logic                  slot_start,
  input  logic                  slot_valid,
  input  logic [3:0]            slot_dest,

  output logic                  claim,
  output logic [7:0]            claim_address,
  output logic [COUNT_BITS-1:0] claim_words,
  output logic [COUNT_BITS-1:0] claim_packets,

  input  logic                  release_valid,
  input  logic [3:0]            release_dest,
  input  logic [COUNT_BITS-1:0] release_words,

  output logic                  write_enable,
  output logic [7:0]            write_address,
  output logic [511:0]          write_data,
  output logic [6:0]            write_tag,

  output logic                  oversize_event,
  output logic                  dest_error_event,
  output logic                  length_error_event,
  output logic                  early_close_event
);

  localparam int R = REGION_WORDS;

  function automatic logic [7:0] region_first(input int dest);
    return 8'(dest * R);
  endfunction

  // next word of a region, wrapping at the region end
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

  // destination state
  logic [COUNT_BITS-1:0] free_words   [NUM_DEST];
  logic [COUNT_BITS-1:0] open_words   [NUM_DEST];
  logic [COUNT_BITS-1:0] open_packets [NUM_DEST];
  logic [7:0]            open_start   [NUM_DEST];
  logic [7:0]            tail         [NUM_DEST];
  logic [7:0]            tail_next    [NUM_DEST];
  logic [1:0]            queue_count  [NUM_DEST];

  logic [7:0]            queue_start   [NUM_DEST][QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_words   [NUM_DEST][QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_packets [NUM_DEST][QUEUE_DEPTH];

  // packet in progress
  logic                  packet_admitted;
  logic [NUM_DEST-1:0]   packet_dest;
  logic [COUNT_BITS-1:0] packet_words;
  logic                  packet_keep_ok;
  logic [7:0]            packet_address;
  logic [7:0]            packet_address_next;

  assign packet_address_next = next_address(packet_address);

  // first beat checks
  logic                  first_beat;
  logic                  oversize;
  logic                  discard;
  logic [COUNT_BITS-1:0] words;
  logic                  first_good;

  assign first_beat = head_valid & head_first;
  assign oversize = (head_words > 9'(payload_words));
  assign discard = head_dest_error | head_length_zero | oversize;
  assign words = head_words[COUNT_BITS-1:0];
  assign first_good = head_last & head_word_last & head_keep_ok;

  // per destination checks
  logic [NUM_DEST-1:0] room;
  logic [NUM_DEST-1:0] seal_needed;
  logic [NUM_DEST-1:0] blocked;
  logic                waiting;
  logic                admit;

  // An empty open burst never needs a seal, since a packet that is not oversize fits the payload.
  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_check
    assign room[d] = (words <= free_words[d]);
    assign seal_needed[d] = ((7'(open_words[d]) + 7'(words)) > 7'(payload_words));
    assign blocked[d] = ~room[d] | (seal_needed[d] & (queue_count[d] == 2'd3));
  end

  assign waiting = |(head_dest_select & blocked);
  assign admit = first_beat & ~discard & ~waiting;
  assign head_take = head_valid & (~head_first | discard | ~waiting);

  // continuation beats
  logic continuing;
  logic packet_good;
  logic commit_first;
  logic commit_continue;
  logic error_first;
  logic error_continue;

  assign continuing = head_valid & ~head_first & packet_admitted;
  assign packet_good = packet_keep_ok & head_keep_ok & head_word_last;
  assign commit_first = admit & first_good;
  assign error_first = admit & head_last & ~first_good;
  assign commit_continue = continuing & head_last & packet_good;
  assign error_continue = continuing & head_last & ~packet_good;

  // slot decode
  logic [NUM_DEST-1:0] slot_select;

  always_comb begin
    for (int d = 0; d < NUM_DEST; d++) begin
      slot_select[d] = (slot_dest == 4'(d));
    end
  end

  // release decode
  logic [NUM_DEST-1:0] release_select;

  always_comb begin
    for (int d = 0; d < NUM_DEST; d++) begin
      release_select[d] = release_valid & (release_dest == 4'(d));
    end
  end

  // per destination events
  logic [NUM_DEST-1:0] early_close;
  logic [NUM_DEST-1:0] announce_seal;
  logic [NUM_DEST-1:0] push;
  logic [NUM_DEST-1:0] pop;

  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_dest
    logic                  admit_here;
    logic                  reserve;
    logic                  release_error;
    logic                  commit;
    logic [COUNT_BITS-1:0] commit_words;
    logic [7:0]            commit_tail;
    logic [COUNT_BITS-1:0] open_words_grown;
    logic [COUNT_BITS-1:0] open_packets_grown;
    logic [COUNT_BITS-1:0] free_base;
    logic [1:0]            push_index;
    logic [7:0]            push_start;
    logic [COUNT_BITS-1:0] push_words;
    logic [COUNT_BITS-1:0] push_packets;
    logic                  queue_load;
    logic                  queue_clock;

    assign admit_here = admit & head_dest_select[d];
    assign reserve = admit_here & ~error_first;
    assign release_error = error_continue & packet_dest[d];
    assign commit = (commit_first & head_dest_select[d]) | (commit_continue & packet_dest[d]);
    assign commit_words = commit_first ? COUNT_BITS'(1) : packet_words;
    assign tail_next[d] = next_address(tail[d]);
    assign commit_tail = commit_first ? tail_next[d] : packet_address_next;
    assign open_words_grown = open_words[d] + commit_words;
    assign open_packets_grown = open_packets[d] + COUNT_BITS'(1);
    assign free_base = free_words[d] + (release_select[d] ? release_words : '0);

    assign early_close[d] = admit_here & seal_needed[d];
    assign announce_seal[d] = slot_announce & slot_select[d] & (queue_count[d] == '0) & ~early_close[d]
                            & ((open_words[d] != '0) | commit);
    assign pop[d] = slot_start & slot_valid & slot_select[d] & (queue_count[d] != '0);
    assign push[d] = early_close[d] | announce_seal[d];

    // free words and open burst
    always_ff @(posedge clk) begin
      if (reset) begin
        free_words[d] <= COUNT_BITS'(R);
        open_words[d] <= '0;
        open_packets[d] <= '0;
        open_start[d] <= region_first(d);
        tail[d] <= region_first(d);
        queue_count[d] <= '0;
      end else begin
        if (reserve) begin
          free_words[d] <= free_base - words;
        end else if (release_error) begin
          free_words[d] <= free_base + packet_words;
        end else begin
          free_words[d] <= free_base;
        end

        if (early_close[d]) begin
          open_start[d] <= tail[d];
          open_words[d] <= commit ? COUNT_BITS'(1) : '0;
          open_packets[d] <= commit ? COUNT_BITS'(1) : '0;
          tail[d] <= commit ? tail_next[d] : tail[d];
        end else if (announce_seal[d]) begin
          open_start[d] <= commit ? commit_tail : tail[d];
          open_words[d] <= '0;
          open_packets[d] <= '0;
          tail[d] <= commit ? commit_tail : tail[d];
        end else if (commit) begin
          open_words[d] <= open_words_grown;
          open_packets[d] <= open_packets_grown;
          tail[d] <= commit_tail;
        end

        queue_count[d] <= queue_count[d] + 2'(push[d]) - 2'(pop[d]);
      end
    end

    // sealed-burst queue, oldest in entry 0
    // A packet committed in the cycle of an announce seal belongs to the sealed burst. In an early
    // close the committing packet opens the new burst instead.
    assign push_index = queue_count[d] - 2'(pop[d]);
    assign push_start = open_start[d];
    assign push_words = (announce_seal[d] & commit) ? open_words_grown : open_words[d];
    assign push_packets = (announce_seal[d] & commit) ? open_packets_grown : open_packets[d];
    assign queue_load = push[d] | pop[d] | reset;

    bag_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_load),
      .test_enable(scan_en),
      .gated_clk(queue_clock)
    );

    logic [7:0]            entry_start   [QUEUE_DEPTH];
    logic [COUNT_BITS-1:0] entry_words   [QUEUE_DEPTH];
    logic [COUNT_BITS-1:0] entry_packets [QUEUE_DEPTH];

    always_ff @(posedge queue_clock) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push[d] && push_index == 2'(i)) begin
          entry_start[i] <= push_start;
          entry_words[i] <= push_words;
          entry_packets[i] <= push_packets;
        end else if (pop[d] && i < QUEUE_DEPTH - 1) begin
          entry_start[i] <= entry_start[i + 1];
          entry_words[i] <= entry_words[i + 1];
          entry_packets[i] <= entry_packets[i + 1];
        end
      end
    end

    assign queue_start[d] = entry_start;
    assign queue_words[d] = entry_words;
    assign queue_packets[d] = entry_packets;
  end

  // claim by the framer
  always_comb begin
    claim = |pop;
    claim_address = '0;
    claim_words = '0;
    claim_packets = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      claim_address = claim_address | (queue_start[d][0] & {8{slot_select[d]}});
      claim_words = claim_words | (queue_words[d][0] & {COUNT_BITS{slot_select[d]}});
      claim_packets = claim_packets | (queue_packets[d][0] & {COUNT_BITS{slot_select[d]}});
    end
  end

  // packet in progress
  logic [7:0] first_address;
  logic [7:0] first_address_next;

  always_comb begin
    first_address = '0;
    first_address_next = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      first_address = first_address | (tail[d] & {8{head_dest_select[d]}});
      first_address_next = first_address_next | (tail_next[d] & {8{head_dest_select[d]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_admitted <= 1'b0;
    end else if (first_beat & head_take) begin
      packet_admitted <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat & head_take) begin
      packet_dest <= head_dest_select;
      packet_words <= words;
      packet_keep_ok <= head_keep_ok;
      packet_address <= first_address_next;
    end else if (continuing & head_store) begin
      packet_keep_ok <= packet_keep_ok & head_keep_ok;
      packet_address <= packet_address_next;
    end
  end

  // write register
  logic store;
  logic write_load;
  logic write_clock;

  assign store = admit | (continuing & head_store);
  assign write_load = head_valid | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
  end

  bag_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= head_data;
    write_address <= head_first ? first_address : packet_address;
    write_tag <= {head_word_last, head_word_last ? head_empty_bytes : 6'd0};
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      oversize_event <= 1'b0;
      dest_error_event <= 1'b0;
      length_error_event <= 1'b0;
      early_close_event <= 1'b0;
    end else begin
      oversize_event <= first_beat & ~head_dest_error & ~head_length_zero & oversize;
      dest_error_event <= first_beat & head_dest_error;
      length_error_event <= (first_beat & ~head_dest_error & head_length_zero) | error_first | error_continue;
      early_close_event <= |early_close;
    end
  end

  // loop invariants
  function automatic logic holds_word(input logic [7:0] start, input logic [COUNT_BITS-1:0] length,
                                      input logic [7:0] address);
    int offset;
    if (int'(address) / R != int'(start) / R) begin
      return 1'b0;
    end
    offset = int'(address) - int'(start);
    if (offset < 0) begin
      offset = offset + R;
    end
    return offset < int'(length);
  endfunction

  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_check_invariants
    assert property (@(posedge clk) disable iff (reset !== 1'b0) free_words[d] <= COUNT_BITS'(R));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count[d] <= 2'(QUEUE_DEPTH));
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(store && queue_count[d] > 2'(i) && holds_word(queue_start[d][i], queue_words[d][i],
                                                         head_first ? first_address : packet_address)));
    end
  end

endmodule
