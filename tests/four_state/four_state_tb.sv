// Four-state reset check of bag_top from an unknown power-up state
module four_state_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import bag_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.47059;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESET_ENTRY = 4;
  localparam int RESET_EXIT = 4;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int PACKET_BYTES = 100;
  localparam int MIN_WORDS = 4;
  localparam int PAD_WORDS = MIN_WORDS - (PACKET_BYTES + 63) / 64;
  localparam int FRAME_WAIT_CYCLES = 200;
  localparam int TAIL_CYCLES = 400;
  localparam int RESPONSE_WAIT_CYCLES = 80;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int MAX_REPORTS = 20;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  real ring_phase;
  real ring_delay;

  initial forever #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // The ring clock starts at a random phase, so every seed lines the two resets up differently
  // against the other domain's edges.
  initial begin
    ring_phase = real'($urandom_range(9999)) / 1000.0;
    #(ring_phase);
    forever #(RING_HALF_PERIOD) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // block ports, every input defined from the start
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [NUM_PORTS-1:0][511:0] ig_tdata = '0;
  logic [NUM_PORTS-1:0][63:0] ig_tkeep = '0;
  logic [NUM_PORTS-1:0][17:0] ig_tuser = '0;
  logic [NUM_PORTS-1:0] ig_tvalid = '0;
  logic [NUM_PORTS-1:0] ig_tlast = '0;
  wire [NUM_PORTS-1:0] ig_tready;
  wire [NUM_PORTS-1:0][511:0] eg_data;
  wire [NUM_PORTS-1:0] eg_valid;
  wire [NUM_PORTS-1:0] eg_sob;
  wire [NUM_PORTS-1:0] eg_eob;
  wire [NUM_PORTS-1:0] eg_eop;
  wire [NUM_PORTS-1:0][5:0] eg_mty;
  logic ts_sync = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  bag_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ig0_tdata(ig_tdata[0]),
    .ig0_tkeep(ig_tkeep[0]),
    .ig0_tuser(ig_tuser[0]),
    .ig0_tvalid(ig_tvalid[0]),
    .ig0_tlast(ig_tlast[0]),
    .ig0_tready(ig_tready[0]),
    .ig1_tdata(ig_tdata[1]),
    .ig1_tkeep(ig_tkeep[1]),
    .ig1_tuser(ig_tuser[1]),
    .ig1_tvalid(ig_tvalid[1]),
    .ig1_tlast(ig_tlast[1]),
    .ig1_tready(ig_tready[1]),
    .ig2_tdata(ig_tdata[2]),
    .ig2_tkeep(ig_tkeep[2]),
    .ig2_tuser(ig_tuser[2]),
    .ig2_tvalid(ig_tvalid[2]),
    .ig2_tlast(ig_tlast[2]),
    .ig2_tready(ig_tready[2]),
    .ig3_tdata(ig_tdata[3]),
    .ig3_tkeep(ig_tkeep[3]),
    .ig3_tuser(ig_tuser[3]),
    .ig3_tvalid(ig_tvalid[3]),
    .ig3_tlast(ig_tlast[3]),
    .ig3_tready(ig_tready[3]),
    .ig4_tdata(ig_tdata[4]),
    .ig4_tkeep(ig_tkeep[4]),
    .ig4_tuser(ig_tuser[4]),
    .ig4_tvalid(ig_tvalid[4]),
    .ig4_tlast(ig_tlast[4]),
    .ig4_tready(ig_tready[4]),
    .ig5_tdata(ig_tdata[5]),
    .ig5_tkeep(ig_tkeep[5]),
    .ig5_tuser(ig_tuser[5]),
    .ig5_tvalid(ig_tvalid[5]),
    .ig5_tlast(ig_tlast[5]),
    .ig5_tready(ig_tready[5]),
    .ig6_tdata(ig_tdata[6]),
    .ig6_tkeep(ig_tkeep[6]),
    .ig6_tuser(ig_tuser[6]),
    .ig6_tvalid(ig_tvalid[6]),
    .ig6_tlast(ig_tlast[6]),
    .ig6_tready(ig_tready[6]),
    .ig7_tdata(ig_tdata[7]),
    .ig7_tkeep(ig_tkeep[7]),
    .ig7_tuser(ig_tuser[7]),
    .ig7_tvalid(ig_tvalid[7]),
    .ig7_tlast(ig_tlast[7]),
    .ig7_tready(ig_tready[7]),
    .eg0_data(eg_data[0]),
    .eg0_valid(eg_valid[0]),
    .eg0_sob(eg_sob[0]),
    .eg0_eob(eg_eob[0]),
    .eg0_eop(eg_eop[0]),
    .eg0_mty(eg_mty[0]),
    .eg1_data(eg_data[1]),
    .eg1_valid(eg_valid[1]),
    .eg1_sob(eg_sob[1]),
    .eg1_eob(eg_eob[1]),
    .eg1_eop(eg_eop[1]),
    .eg1_mty(eg_mty[1]),
    .eg2_data(eg_data[2]),
    .eg2_valid(eg_valid[2]),
    .eg2_sob(eg_sob[2]),
    .eg2_eob(eg_eob[2]),
    .eg2_eop(eg_eop[2]),
    .eg2_mty(eg_mty[2]),
    .eg3_data(eg_data[3]),
    .eg3_valid(eg_valid[3]),
    .eg3_sob(eg_sob[3]),
    .eg3_eob(eg_eob[3]),
    .eg3_eop(eg_eop[3]),
    .eg3_mty(eg_mty[3]),
    .eg4_data(eg_data[4]),
    .eg4_valid(eg_valid[4]),
    .eg4_sob(eg_sob[4]),
    .eg4_eob(eg_eob[4]),
    .eg4_eop(eg_eop[4]),
    .eg4_mty(eg_mty[4]),
    .eg5_data(eg_data[5]),
    .eg5_valid(eg_valid[5]),
    .eg5_sob(eg_sob[5]),
    .eg5_eob(eg_eob[5]),
    .eg5_eop(eg_eop[5]),
    .eg5_mty(eg_mty[5]),
    .eg6_data(eg_data[6]),
    .eg6_valid(eg_valid[6]),
    .eg6_sob(eg_sob[6]),
    .eg6_eob(eg_eob[6]),
    .eg6_eop(eg_eop[6]),
    .eg6_mty(eg_mty[6]),
    .eg7_data(eg_data[7]),
    .eg7_valid(eg_valid[7]),
    .eg7_sob(eg_sob[7]),
    .eg7_eob(eg_eob[7]),
    .eg7_eop(eg_eop[7]),
    .eg7_mty(eg_mty[7]),
    .ts_sync(ts_sync),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int unknown_count = 0;
  int idle_count = 0;
  int error_count = 0;

  function automatic void report(string message);
    if (unknown_count + idle_count + error_count <= MAX_REPORTS) begin
      $error("core cycle %0d, ring cycle %0d: %s", core_cycle, ring_cycle, message);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    report(message);
  endfunction

  function automatic void unknown_output(string name, logic [511:0] value);
    unknown_count++;
    report($sformatf("%s is unknown (%0h)", name, value));
  endfunction

  function automatic void idle_output(string name, logic [511:0] value);
    idle_count++;
    report($sformatf("%s is %0h while its valid is low", name, value));
  endfunction

  // output checks
  // Each domain is checked from the cycle after its logic has entered reset, which is when the
  // interface promises that its outputs are 0.
  longint core_check_from = NEVER;
  longint ring_check_from = NEVER;
  longint core_cycles_checked = 0;
  longint ring_cycles_checked = 0;
  int frames [NUM_PORTS];

  function automatic void check_core_outputs();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ($isunknown(ig_tready[p])) unknown_output($sformatf("ig%0d_tready", p), 512'(ig_tready[p]));
      if ($isunknown(eg_valid[p])) unknown_output($sformatf("eg%0d_valid", p), 512'(eg_valid[p]));
      if ($isunknown(eg_sob[p])) unknown_output($sformatf("eg%0d_sob", p), 512'(eg_sob[p]));
      if ($isunknown(eg_eob[p])) unknown_output($sformatf("eg%0d_eob", p), 512'(eg_eob[p]));
      if ($isunknown(eg_eop[p])) unknown_output($sformatf("eg%0d_eop", p), 512'(eg_eop[p]));
      if ($isunknown(eg_mty[p])) unknown_output($sformatf("eg%0d_mty", p), 512'(eg_mty[p]));
      if ($isunknown(eg_data[p])) unknown_output($sformatf("eg%0d_data", p), eg_data[p]);
      if (eg_valid[p] === 1'b0) begin
        if (eg_sob[p] !== 1'b0) idle_output($sformatf("eg%0d_sob", p), 512'(eg_sob[p]));
        if (eg_eob[p] !== 1'b0) idle_output($sformatf("eg%0d_eob", p), 512'(eg_eob[p]));
        if (eg_eop[p] !== 1'b0) idle_output($sformatf("eg%0d_eop", p), 512'(eg_eop[p]));
        if (eg_mty[p] !== '0) idle_output($sformatf("eg%0d_mty", p), 512'(eg_mty[p]));
        if (eg_data[p] !== '0) idle_output($sformatf("eg%0d_data", p), eg_data[p]);
      end
      if (eg_valid[p] === 1'b1 && eg_sob[p] === 1'b1) frames[p]++;
    end
    if ($isunknown(scan_out)) unknown_output("scan_out", 512'(scan_out));
  endfunction

  function automatic void check_ring_outputs();
    if ($isunknown(ring_out_valid)) unknown_output("ring_out_valid", 512'(ring_out_valid));
    if ($isunknown(ring_out_data)) unknown_output("ring_out_data", 512'(ring_out_data));
    if (ring_out_valid === 1'b0 && ring_out_data !== 8'd0) idle_output("ring_out_data", 512'(ring_out_data));
  endfunction

  always @(negedge clk_core) begin
    if (core_cycle >= core_check_from) begin
      check_core_outputs();
      core_cycles_checked++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_cycle >= ring_check_from) begin
      check_ring_outputs();
      ring_cycles_checked++;
    end
  end

  // resets
  // A pin is set at a falling edge, so it is sampled low by exactly the stated number of rising edges.
  // Cycle x is the first cycle whose closing edge samples the pin low, and y the first that samples it
  // high again.
  longint core_low_cycle = NEVER;
  longint core_high_cycle = NEVER;
  longint ring_low_cycle = NEVER;
  longint ring_high_cycle = NEVER;

  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_low_cycle = core_cycle;
    core_check_from = core_low_cycle + RESET_ENTRY + 1;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_high_cycle = core_cycle;
  endtask

  task automatic pulse_ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_low_cycle = ring_cycle;
    ring_check_from = ring_low_cycle + RESET_ENTRY + 1;
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_high_cycle = ring_cycle;
  endtask

  // ring accesses
  logic [63:0] responses [$];
  logic [63:0] response_bytes;
  int response_count = 0;
  int accesses = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (response_count < 8) response_bytes[8*response_count +: 8] = ring_out_data;
      response_count++;
    end else if (response_count > 0) begin
      if (response_count != 8) fail($sformatf("ring frame of %0d bytes", response_count));
      responses.push_back(response_bytes);
      response_count = 0;
    end
  end

  task automatic ring_access(input logic write, input logic [3:0] unit, input logic [15:0] address,
                             input logic [31:0] data, input logic [31:0] expected);
    logic [63:0] request;
    logic [63:0] response;
    longint deadline;

    request = {data, address, write, 3'b000, unit, 8'h00};
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = request[8*index +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    accesses++;

    deadline = ring_cycle + RESPONSE_WAIT_CYCLES;
    while (responses.size() == 0 && ring_cycle < deadline) @(negedge clk_ring);
    if (responses.size() == 0) begin
      fail($sformatf("no response to %s of unit %0d address %h", write ? "write" : "read", unit, address));
      return;
    end
    response = responses.pop_front();
    if (response !== {expected, address, write, 1'b0, STATUS_OK, unit, 8'h80}) begin
      fail($sformatf("%s of unit %0d address %h answered %h, expected data %h with status 0",
                     write ? "write" : "read", unit, address, response, expected));
    end
  endtask

  // packets
  function automatic logic [63:0] last_keep(int length);
    int bytes;
    bytes = length - 64 * ((length + 63) / 64 - 1);
    return (bytes == 64) ? '1 : (64'd1 << bytes) - 64'd1;
  endfunction

  task automatic send_packet(int port, int dest, int length);
    int words;
    words = (length + 63) / 64;
    for (int beat = 0; beat < words; beat++) begin
      @(negedge clk_core);
      ig_tvalid[port] = 1'b1;
      ig_tlast[port] = (beat == words - 1);
      ig_tuser[port] = {14'(length), 4'(dest)};
      ig_tkeep[port] = (beat == words - 1) ? last_keep(length) : '1;
      ig_tdata[port] = {16{32'h5A00_0000 | 32'(port << 8) | 32'(beat)}};
      while (ig_tready[port] !== 1'b1) @(negedge clk_core);
    end
    @(negedge clk_core);
    ig_tvalid[port] = 1'b0;
    ig_tlast[port] = 1'b0;
    ig_tuser[port] = '0;
    ig_tkeep[port] = '0;
    ig_tdata[port] = '0;
  endtask

  // summary
  function automatic void finish_run();
    int frames_seen;
    string verdict;
    frames_seen = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (frames[p] == 1) frames_seen++;
      else fail($sformatf("port %0d sent %0d frames, expected 1", p, frames[p]));
    end
    if (core_cycles_checked == 0 || ring_cycles_checked == 0) fail("no cycle was checked");
    verdict = (unknown_count + idle_count + error_count == 0) ? "pass" : "fail";
    $display("four-state: %s, %0d core and %0d ring cycles checked, %0d unknown, %0d nonzero while idle, %0d other errors, %0d accesses, frames on %0d of %0d ports, ring clock phase %0.3f ns, ring reset %0.3f ns after core reset",
             verdict, core_cycles_checked, ring_cycles_checked, unknown_count, idle_count, error_count, accesses,
             frames_seen, NUM_PORTS, ring_phase, ring_delay);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  // sequence
  // The design's assertions, and the clock gates' check of their enable, are held off until both
  // resets have acted, because before that they see power-up state that is not yet meant to hold.
  initial begin
    $assertoff(0, dut);

    // Power-up with both pins low, as the interface requires, then each reset released after its minimum
    // length, one of them up to 60 ns later than the other.
    ring_delay = real'($urandom_range(120000)) / 1000.0 - 60.0;
    fork
      begin
        if (ring_delay < 0.0) #(-ring_delay);
        pulse_core_reset();
      end
      begin
        if (ring_delay > 0.0) #(ring_delay);
        pulse_ring_reset();
      end
    join
    while (core_cycle < core_high_cycle + RESET_EXIT) @(negedge clk_core);
    while (ring_cycle < ring_high_cycle + RESET_EXIT) @(negedge clk_ring);
    $asserton(0, dut);

    // registers: one schedule entry that sends every port to its own destination, and padding
    ring_access(1'b0, UNIT_TOP, TOP_REG_ID, '0, BLOCK_ID);
    ring_access(1'b1, UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'd1, 32'd1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      ring_access(1'b1, UNIT_TOP, TOP_REG_SCHEDULE + 16'(p), 32'h10 | 32'(p), 32'h10 | 32'(p));
      ring_access(1'b1, 4'(p), PORT_REG_MIN_WORDS, 32'(MIN_WORDS), 32'(MIN_WORDS));
    end
    ring_access(1'b0, 4'd3, PORT_REG_PORT_ID, '0, 32'd3);
    ring_access(1'b1, UNIT_TOP, TOP_REG_CONTROL, 32'd1, 32'd1);

    // one packet into every port, then a slot that drains it
    for (int p = 0; p < NUM_PORTS; p++) begin
      fork
        automatic int port = p;
        send_packet(port, port % NUM_DEST, PACKET_BYTES);
      join_none
    end
    wait fork;
    repeat (8) @(negedge clk_core);
    ts_sync = 1'b1;
    @(negedge clk_core);
    ts_sync = 1'b0;
    repeat (FRAME_WAIT_CYCLES) @(negedge clk_core);

    ring_access(1'b0, UNIT_TOP, TOP_REG_PAD_WORDS, '0, 32'(PAD_WORDS));
    repeat (TAIL_CYCLES) @(negedge clk_core);
    finish_run();
  end

endmodule
