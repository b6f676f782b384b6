// CRC-32 of the payload words in three stages, for the framer.
// zlib's CRC is reflected, so each word is taken as a bit stream from bit 0 (byte 0, least significant bit)
// to bit 511. The state after a word is then A*state ^ B*word, where A advances the state over 512 zero
// bits and B is the word's own contribution from a zero state. Stages 1 and 2 reduce B*word, and stage 3
// folds it into the accumulator, which starts from the all-ones state with the first word of a burst.
module bag_crc32 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_first,
  input  logic [511:0] word,

  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 512 / GROUPS;

  // one bit time with a zero data bit
  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
  endfunction

  // bit j of the word alone gives the polynomial after its own bit time, then 511-j zero bit times
  function automatic logic [31:0][511:0] data_taps_of();
    logic [31:0]        column;
    logic [31:0][511:0] taps;
    column = POLYNOMIAL;
    for (int j = 511; j >= 0; j--) begin
      for (int o = 0; o < 32; o++) begin
        taps[o][j] = column[o];
      end
      column = advance(column);
    end
    return taps;
  endfunction

  function automatic logic [31:0] advance_word(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < 512; step++) begin
      result = advance(result);
    end
    return result;
  endfunction

  function automatic logic [31:0][31:0] state_taps_of();
    logic [31:0]       column;
    logic [31:0][31:0] taps;
    for (int i = 0; i < 32; i++) begin
      column = advance_word(32'(1) << i);
      for (int o = 0; o < 32; o++) begin
        taps[o][i] = column[o];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][511:0] DATA_TAPS = data_taps_of();
  localparam logic [31:0][31:0] STATE_TAPS = state_taps_of();
  localparam logic [31:0] FIRST_STATE = advance_word(32'hFFFF_FFFF);

  // stage 1, partial sums over groups of the word
  logic [GROUPS-1:0][31:0] partial;
  logic                    partial_valid;
  logic                    partial_first;
  logic                    partial_load;
  logic                    partial_clock;

  assign partial_load = word_valid | reset;

  bag_clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_load),
    .test_enable(scan_en),
    .gated_clk(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int o = 0; o < 32; o++) begin
        partial[g][o] <= ^(word[g*GROUP_BITS +: GROUP_BITS] & DATA_TAPS[o][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // stage 2, contribution of the word
  logic [31:0] contribution;
  logic [31:0] contribution_next;
  logic        contribution_valid;
  logic        contribution_first;
  logic        contribution_load;
  logic        contribution_clock;

  assign contribution_load = partial_valid | reset;

  bag_clock_gate u_contribution_gate (
    .clk(clk),
    .enable(contribution_load),
    .test_enable(scan_en),
    .gated_clk(contribution_clock)
  );

  always_comb begin
    contribution_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      contribution_next = contribution_next ^ partial[g];
    end
  end

  always_ff @(posedge contribution_clock) begin
    contribution <= contribution_next;
  end

  // stage 3, accumulator
  logic [31:0] state;
  logic [31:0] state_next;
  logic        state_load;
  logic        state_clock;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      state_next[o] = (contribution_first ? FIRST_STATE[o] : ^(state & STATE_TAPS[o])) ^ contribution[o];
    end
  end

  assign state_load = contribution_valid | reset;

  bag_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_load),
    .test_enable(scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= state_next;
  end

  assign crc = ~state;

  // stage markers
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      contribution_valid <= 1'b0;
      contribution_first <= 1'b0;
    end else begin
      partial_valid <= word_valid;
      partial_first <= word_first;
      contribution_valid <= partial_valid;
      contribution_first <= partial_first;
    end
  end

endmodule
