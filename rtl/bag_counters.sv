// Pad-word and early-close counters of one port. Ring commands, write data and event pulses are taken
// into registers at the column first, so a counter's own cycle sees only local registers. A write lands
// two cycles after its command reaches the column. A read shows the chosen counter in the read register
// for exactly one cycle, and the register is 0 otherwise, so the ring master can OR the ports together.
module bag_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pad_event,
  input  logic        early_close_event,
  input  logic        pad_write,
  input  logic        early_close_write,
  input  logic        pad_read,
  input  logic        early_close_read,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        pad_event_q;
  logic        early_close_event_q;
  logic        pad_write_q;
  logic        early_close_write_q;
  logic        pad_store;
  logic        early_close_store;
  logic        pad_read_q;
  logic        early_close_read_q;
  logic        read_clear;
  logic        write_clk;
  logic [31:0] write_value;
  logic        read_clk;
  logic        pad_clk;
  logic [31:0] pad_words;
  logic        early_close_clk;
  logic [31:0] early_closes;

  // event and command input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pad_event_q <= 1'b0;
      early_close_event_q <= 1'b0;
      pad_write_q <= 1'b0;
      early_close_write_q <= 1'b0;
      pad_store <= 1'b0;
      early_close_store <= 1'b0;
      pad_read_q <= 1'b0;
      early_close_read_q <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      pad_event_q <= pad_event;
      early_close_event_q <= early_close_event;
      pad_write_q <= pad_write;
      early_close_write_q <= early_close_write;
      pad_store <= pad_write_q;
      early_close_store <= early_close_write_q;
      pad_read_q <= pad_read;
      early_close_read_q <= early_close_read;
      read_clear <= pad_read_q || early_close_read_q;
    end
  end

  // write data
  // The ring master holds the data for the whole access, so it is taken a cycle after the command,
  // when the gate's enable comes from a local register too.
  bag_clock_gate u_write_gate (
    .clk(clk),
    .enable(pad_write_q || early_close_write_q || reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_value <= '0;
    end else begin
      write_value <= write_data;
    end
  end

  // pad words
  bag_clock_gate u_pad_gate (
    .clk(clk),
    .enable(pad_event_q || pad_store || reset),
    .test_enable(scan_en),
    .gated_clk(pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    if (reset) begin
      pad_words <= '0;
    end else begin
      pad_words <= (pad_store ? write_value : pad_words) + 32'(pad_event_q);
    end
  end

  // early closes
  bag_clock_gate u_early_close_gate (
    .clk(clk),
    .enable(early_close_event_q || early_close_store || reset),
    .test_enable(scan_en),
    .gated_clk(early_close_clk)
  );

  always_ff @(posedge early_close_clk) begin
    if (reset) begin
      early_closes <= '0;
    end else begin
      early_closes <= (early_close_store ? write_value : early_closes) + 32'(early_close_event_q);
    end
  end

  // read register
  bag_clock_gate u_read_gate (
    .clk(clk),
    .enable(pad_read_q || early_close_read_q || read_clear || reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset || read_clear) begin
      read_data <= '0;
    end else begin
      read_data <= early_close_read_q ? early_closes : pad_words;
    end
  end

endmodule
