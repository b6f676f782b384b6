// Pad-word and early-close counters of one port
module bag_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pad_event,
  input  logic        early_close_event,
  input  logic        pad_write,
  input  logic        early_close_write,
  input  logic [31:0] write_data,
  output logic [31:0] pad_words,
  output logic [31:0] early_closes
);

  logic pad_event_q;
  logic early_close_event_q;
  logic pad_clk;
  logic early_close_clk;

  // event input register
  always_ff @(posedge clk) begin
    if (reset) begin
      pad_event_q <= 1'b0;
      early_close_event_q <= 1'b0;
    end else begin
      pad_event_q <= pad_event;
      early_close_event_q <= early_close_event;
    end
  end

  // pad words
  bag_clock_gate u_pad_gate (
    .clk(clk),
    .enable(pad_event_q || pad_write || reset),
    .test_enable(scan_en),
    .gated_clk(pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    if (reset) begin
      pad_words <= '0;
    end else begin
      pad_words <= (pad_write ? write_data : pad_words) + 32'(pad_event_q);
    end
  end

  // early closes
  bag_clock_gate u_early_close_gate (
    .clk(clk),
    .enable(early_close_event_q || early_close_write || reset),
    .test_enable(scan_en),
    .gated_clk(early_close_clk)
  );

  always_ff @(posedge early_close_clk) begin
    if (reset) begin
      early_closes <= '0;
    end else begin
      early_closes <= (early_close_write ? write_data : early_closes) + 32'(early_close_event_q);
    end
  end

endmodule
