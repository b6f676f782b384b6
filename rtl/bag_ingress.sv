// Ingress port: a two-entry input buffer behind a registered tready.
// The wide fields go from the pins into the entries without logic. Beside them each entry keeps a few
// fields worked out from tuser and tkeep as the beat arrives (word count, one-hot destination, errors,
// position in the packet and the tkeep check), so that the packer's single-cycle loop starts from flops.
// Bytes with tkeep low are zeroed on the way out of the buffer.
module bag_ingress
  import bag_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [511:0]        tdata,
  input  logic [63:0]         tkeep,
  input  logic [17:0]         tuser,
  input  logic                tvalid,
  input  logic                tlast,
  output logic                tready,

  output logic                head_valid,
  output logic                head_first,
  output logic                head_last,
  output logic                head_store,
  output logic                head_word_last,
  output logic                head_keep_ok,
  output logic [NUM_DEST-1:0] head_dest_select,
  output logic                head_dest_error,
  output logic                head_length_zero,
  output logic [8:0]          head_words,
  output logic [5:0]          head_empty_bytes,
  output logic [511:0]        head_data,
  input  logic                head_take
);

  // buffer occupancy
  logic [1:0] count;
  logic       ready;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic [1:0] count_next;

  assign tready = ready & ~reset;
  assign push = tvalid & tready;
  assign count_next = count + 2'(push) - 2'(head_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      ready <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      ready <= ~count_next[1];
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_take;
    end
  end

  // packet position at the pins
  // A beat is the first of a packet after reset and after every tlast, so this tracker and the packer
  // always agree on packet boundaries.
  logic       expect_first;
  logic [8:0] words_left;
  logic [5:0] packet_length_low;

  logic [13:0] length;
  logic [3:0]  dest;
  logic [8:0]  words;
  logic [5:0]  length_low;
  logic        store;
  logic        first_word_last;
  logic        word_last;
  logic [8:0]  first_words_left;
  logic [8:0]  later_words_left;

  assign length = tuser[17:4];
  assign dest = tuser[3:0];
  assign words = 9'(length[13:6]) + 9'(|length[5:0]);
  assign length_low = expect_first ? length[5:0] : packet_length_low;
  assign first_word_last = (length[13:7] == '0) & (length[6] ? (length[5:0] == '0) : (length[5:0] != '0));
  assign store = expect_first ? (length != '0) : (words_left != '0);
  assign word_last = expect_first ? first_word_last : (words_left == 9'd1);
  assign first_words_left = (length == '0) ? '0 : 9'((length - 14'd1) >> 6);
  assign later_words_left = (words_left == '0) ? '0 : words_left - 9'd1;

  // tkeep check
  // tkeep alone says whether it is one run of ones from byte 0 and where that run ends (64 counts as
  // 0), so the length bits meet it in a single 6-bit compare. Comparing tkeep with a mask decoded
  // from the length gave each length bit a fanout of 64 and was the partition's worst path.
  logic        keep_run;
  logic [5:0]  keep_end;
  logic        keep_full;
  logic        keep_match;
  logic        keep_ok;

  always_comb begin
    keep_run = tkeep[0];
    for (int b = 0; b < 63; b++) begin
      keep_run = keep_run & (tkeep[b] | ~tkeep[b + 1]);
    end
  end

  always_comb begin
    keep_end = '0;
    for (int k = 1; k < 64; k++) begin
      keep_end = keep_end | ({6{tkeep[k - 1] & ~tkeep[k]}} & 6'(k));
    end
  end

  assign keep_full = &tkeep;
  assign keep_match = keep_run & (keep_end == length_low);
  assign keep_ok = ~store | (word_last ? keep_match : keep_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      words_left <= '0;
    end else if (push) begin
      expect_first <= tlast;
      words_left <= expect_first ? first_words_left : later_words_left;
    end
  end

  always_ff @(posedge clk) begin
    if (push & expect_first) begin
      packet_length_low <= length[5:0];
    end
  end

  // destination decode
  logic [NUM_DEST-1:0] dest_select;
  logic                dest_error;

  always_comb begin
    for (int d = 0; d < NUM_DEST; d++) begin
      dest_select[d] = (dest == 4'(d));
    end
  end

  assign dest_error = (dest >= 4'(NUM_DEST));

  // buffer entries
  // An entry loads whenever it is the next free one, so that its clock enable comes from flops and not
  // from tvalid. It only counts as held once push has moved the write pointer past it.
  logic [1:0] entry_load;
  logic [1:0] entry_clock;

  logic [511:0]        entry_data       [2];
  logic [63:0]         entry_keep       [2];
  logic                entry_last       [2];
  logic                entry_first      [2];
  logic                entry_store      [2];
  logic                entry_word_last  [2];
  logic                entry_keep_ok    [2];
  logic [NUM_DEST-1:0] entry_dest       [2];
  logic                entry_dest_error [2];
  logic                entry_zero       [2];
  logic [8:0]          entry_words      [2];
  logic [5:0]          entry_length_low [2];

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic [511:0]        data;
    logic [63:0]         keep;
    logic                last;
    logic                first;
    logic                stored;
    logic                final_word;
    logic                good_keep;
    logic [NUM_DEST-1:0] select;
    logic                bad_dest;
    logic                zero;
    logic [8:0]          word_count;
    logic [5:0]          low_bits;

    assign entry_load[e] = ((write_pointer == 1'(e)) & ready) | reset;

    bag_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data <= tdata;
      keep <= tkeep;
      last <= tlast;
      first <= expect_first;
      stored <= store;
      final_word <= word_last;
      good_keep <= keep_ok;
      select <= dest_select;
      bad_dest <= dest_error;
      zero <= (length == '0);
      word_count <= words;
      low_bits <= length_low;
    end

    assign entry_data[e] = data;
    assign entry_keep[e] = keep;
    assign entry_last[e] = last;
    assign entry_first[e] = first;
    assign entry_store[e] = stored;
    assign entry_word_last[e] = final_word;
    assign entry_keep_ok[e] = good_keep;
    assign entry_dest[e] = select;
    assign entry_dest_error[e] = bad_dest;
    assign entry_zero[e] = zero;
    assign entry_words[e] = word_count;
    assign entry_length_low[e] = low_bits;
  end

  // head of the buffer
  logic [63:0] head_keep;

  assign head_valid = (count != '0);
  assign head_first = entry_first[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_store = entry_store[read_pointer];
  assign head_word_last = entry_word_last[read_pointer];
  assign head_keep_ok = entry_keep_ok[read_pointer];
  assign head_dest_select = entry_dest[read_pointer];
  assign head_dest_error = entry_dest_error[read_pointer];
  assign head_length_zero = entry_zero[read_pointer];
  assign head_words = entry_words[read_pointer];
  assign head_empty_bytes = 6'd0 - entry_length_low[read_pointer];
  assign head_keep = entry_keep[read_pointer];

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      head_data[8*b +: 8] = entry_data[read_pointer][8*b +: 8] & {8{head_keep[b]}};
    end
  end

endmodule
