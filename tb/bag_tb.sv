// Self-checking top-level testbench of bag_top against the reference model
`timescale 1ns / 1ps
module bag_tb;
  import bag_pkg::*;

  localparam int R = REGION_WORDS;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_PRINTED_ERRORS = 40;
  localparam int MAX_ERRORS = 400;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.94118;
  int traffic_cycles = 0;
  logic keep_going = 1'b0;
  longint watchdog_cycles = 400000;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int core_high_ps = 470;
  int core_low_ps = 471;
  int ring_phase_ps = 3217;

  // block ports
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

  // model outputs
  wire [NUM_PORTS-1:0] model_tready;
  wire [NUM_PORTS-1:0][511:0] model_data;
  wire [NUM_PORTS-1:0] model_valid;
  wire [NUM_PORTS-1:0] model_sob;
  wire [NUM_PORTS-1:0] model_eob;
  wire [NUM_PORTS-1:0] model_eop;
  wire [NUM_PORTS-1:0][5:0] model_mty;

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

  bag_model model (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ig_tdata(ig_tdata),
    .ig_tkeep(ig_tkeep),
    .ig_tuser(ig_tuser),
    .ig_tvalid(ig_tvalid),
    .ig_tlast(ig_tlast),
    .ts_sync(ts_sync),
    .ig_tready(model_tready),
    .eg_data(model_data),
    .eg_valid(model_valid),
    .eg_sob(model_sob),
    .eg_eob(model_eob),
    .eg_eop(model_eop),
    .eg_mty(model_mty)
  );

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("ERROR core cycle %0d ring cycle %0d: %s", core_cycle, ring_cycle, message);
    end
  endfunction

  // pseudo-random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [511:0] beat_word(int port, logic [31:0] id, int beat);
    logic [63:0] state;
    logic [511:0] word;
    state = {id, 8'(port), 24'(beat)} ^ 64'hD6E8_FEB8_6659_FD93;
    for (int lane = 0; lane < 8; lane++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      word[64*lane +: 64] = state;
    end
    return word;
  endfunction

  // CRC-32 of IEEE 802.3, kept apart from the model's
  logic [31:0] crc_table [256];

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  function automatic void build_crc_table();
    logic [7:0] check [9];
    logic [31:0] crc;
    for (int value = 0; value < 256; value++) begin
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
      crc_table[value] = crc;
    end

    // the standard check value of "123456789"
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 9; index++) crc = crc_byte(crc, check[index]);
    if (~crc != 32'hCBF43926) fail($sformatf("CRC check value %h", ~crc));
  endfunction

  function automatic logic [63:0] keep_of(int length);
    int bytes;
    bytes = length - 64 * ((length + 63) / 64 - 1);
    if (length <= 0) return {64{1'b1}};
    return (bytes == 64) ? {64{1'b1}} : ((64'd1 << bytes) - 64'd1);
  endfunction

  function automatic int words_of(int length);
    return (length + 63) / 64;
  endfunction

  // rates, slot latency and frame state at the pins
  logic compare_on = 1'b0;
  longint measure_first = NEVER;
  longint measure_end = NEVER;
  longint ingress_room_cycles [NUM_PORTS];
  longint ingress_room_transfers [NUM_PORTS];
  longint ingress_transfers [NUM_PORTS];
  longint ingress_bytes [NUM_PORTS];
  longint egress_frame_cycles [NUM_PORTS];
  longint egress_words [NUM_PORTS];
  longint egress_bytes [NUM_PORTS];

  function automatic logic measuring();
    return core_cycle >= measure_first && core_cycle < measure_end;
  endfunction
  int max_latency = -1;
  longint frames_seen = 0;
  longint frames_measured = 0;

  logic in_frame [NUM_PORTS];
  int frame_words [NUM_PORTS];
  int frame_pads [NUM_PORTS];
  int frame_packets [NUM_PORTS];
  int frame_index [NUM_PORTS];
  int frame_eops [NUM_PORTS];
  logic [31:0] frame_crc [NUM_PORTS];

  // packets and sources
  typedef struct {
    int dest;
    int length;
    int beats;
    logic [63:0] final_keep;
    int bad_beat;
    int gap_after;
    int gap_cycles;
    int idle_before;
    longint start_cycle;
    logic [31:0] id;
  } packet_t;

  packet_t packet_queue [NUM_PORTS][$];
  packet_t source_packet [NUM_PORTS];
  logic source_busy [NUM_PORTS];
  int source_beat [NUM_PORTS];
  int source_wait [NUM_PORTS];
  logic source_transfer [NUM_PORTS];
  logic abandon_request = 1'b0;
  logic model_reset_seen = 1'b1;
  logic first_cycle_out = 1'b0;
  logic [31:0] next_packet_id = 1;

  function automatic packet_t make_packet(int dest, int length);
    packet_t packet;
    packet.dest = dest;
    packet.length = length;
    packet.beats = (length > 0) ? words_of(length) : 1;
    packet.final_keep = keep_of(length);
    packet.bad_beat = -1;
    packet.gap_after = -1;
    packet.gap_cycles = 0;
    packet.idle_before = 0;
    packet.start_cycle = 0;
    packet.id = next_packet_id;
    next_packet_id++;
    return packet;
  endfunction

  function automatic void send_packet(int port, packet_t packet);
    packet_queue[port].push_back(packet);
  endfunction

  function automatic void send_good(int port, int dest, int length);
    send_packet(port, make_packet(dest, length));
  endfunction

  // traffic generator
  logic generator_on [NUM_PORTS];
  logic [NUM_DEST-1:0] generator_dests [NUM_PORTS];
  int generator_max_words [NUM_PORTS];
  int generator_burst_max = 8;
  int generator_gap_max = 24;
  int generator_error_percent = 0;
  int generator_pause_percent = 0;
  int generator_oversize_percent = 0;
  logic tokens_on = 1'b0;
  int token_fill = 16;
  int tokens [NUM_PORTS][NUM_DEST];
  int burst_left [NUM_PORTS];

  // Runs of one- and two-word packets to each destination, each run ended by a packet of about the
  // payload, so that most packets close the burst before them and the regions fill with words whose tags
  // differ from their neighbours'.
  logic generator_alternate = 1'b0;
  int short_left [NUM_PORTS][NUM_DEST];

  // full-size packets to the destinations in turn, in the order in which a rotation drains them
  logic generator_in_turn = 1'b0;
  int next_dest [NUM_PORTS];

  function automatic int alternate_words(int port, int dest);
    int payload;
    payload = model.payload[port];
    if (short_left[port][dest] > 0) begin
      short_left[port][dest]--;
      return random_range(1, 2);
    end
    short_left[port][dest] = random_range(4, 16);
    return random_range(payload - 1, payload);
  endfunction

  function automatic int generator_length(int port);
    int max_bytes;
    int draw;
    max_bytes = 64 * generator_max_words[port];
    draw = random_range(0, 99);
    if (draw < 40 || max_bytes <= 64) return random_range(1, 64);
    if (draw < 75 || max_bytes <= 512) return random_range(65, (max_bytes < 512) ? max_bytes : 512);
    return random_range(513, max_bytes);
  endfunction

  function automatic void generate_packet(int port);
    packet_t packet;
    int length;
    int words;
    int first;
    int dest;
    int idle;

    idle = 0;
    if (burst_left[port] <= 0) begin
      burst_left[port] = random_range(1, generator_burst_max);
      idle = random_range(0, generator_gap_max);
    end
    length = generator_in_turn ? 64 * generator_max_words[port] : generator_length(port);
    words = words_of(length);

    dest = -1;
    first = generator_in_turn ? next_dest[port] : random_range(0, NUM_DEST - 1);
    for (int step = 0; step < NUM_DEST; step++) begin
      int candidate;
      candidate = (first + step) % NUM_DEST;
      if (dest < 0 && generator_dests[port][candidate] && (!tokens_on || tokens[port][candidate] >= words)) begin
        dest = candidate;
      end
    end
    if (dest < 0) begin
      burst_left[port] = 0;
      return;
    end
    if (tokens_on) tokens[port][dest] = tokens[port][dest] - words;
    next_dest[port] = (dest + 1) % NUM_DEST;
    burst_left[port]--;
    if (generator_alternate) length = 64 * alternate_words(port, dest) - random_range(0, 63);
    if (generator_in_turn) length = 64 * generator_max_words[port] - random_range(0, 63);

    packet = make_packet(dest, length);
    packet.idle_before = idle;
    if (random_range(0, 99) < generator_pause_percent && packet.beats > 1) begin
      packet.gap_after = random_range(0, packet.beats - 2);
      packet.gap_cycles = random_range(1, 3);
    end
    if (random_range(0, 99) < generator_oversize_percent) begin
      packet.length = 64 * (model.payload[port] + random_range(1, 4)) - random_range(0, 63);
      packet.beats = words_of(packet.length);
      packet.final_keep = keep_of(packet.length);
    end else if (random_range(0, 99) < generator_error_percent) begin
      case (random_range(0, 5))
        0: packet.dest = random_range(NUM_DEST, 15);
        1: packet.beats = packet.beats + random_range(1, 2);
        2: if (packet.beats > 1) packet.beats = random_range(1, packet.beats - 1);
           else packet.beats = 2;
        3: packet.final_keep = packet.final_keep ^ (64'd1 << random_range(0, 63));
        4: if (packet.beats > 1) packet.bad_beat = random_range(0, packet.beats - 2);
           else packet.length = 0;
        default: packet.length = 0;
      endcase
    end
    send_packet(port, packet);
  endfunction

  function automatic void drive_sources();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (source_transfer[port]) begin
        source_beat[port]++;
        if (source_beat[port] >= source_packet[port].beats) begin
          source_busy[port] = 1'b0;
        end else if (source_packet[port].gap_after == source_beat[port] - 1) begin
          source_wait[port] = source_packet[port].gap_cycles;
        end
      end
      if (!source_busy[port]) begin
        if (packet_queue[port].size() == 0 && generator_on[port]) generate_packet(port);
        if (packet_queue[port].size() > 0 && packet_queue[port][0].start_cycle <= core_cycle) begin
          source_packet[port] = packet_queue[port].pop_front();
          source_busy[port] = 1'b1;
          source_beat[port] = 0;
          source_wait[port] = source_packet[port].idle_before;
        end
      end

      if (source_busy[port] && source_wait[port] == 0) begin
        int beat;
        logic [511:0] word;
        beat = source_beat[port];
        word = beat_word(port, source_packet[port].id, beat);
        ig_tdata[port] = word;
        ig_tvalid[port] = 1'b1;
        ig_tlast[port] = (beat == source_packet[port].beats - 1);
        if (beat == 0) ig_tuser[port] = {14'(source_packet[port].length), 4'(source_packet[port].dest)};
        else ig_tuser[port] = word[17:0];
        if (beat == source_packet[port].beats - 1) ig_tkeep[port] = source_packet[port].final_keep;
        else if (beat == source_packet[port].bad_beat) ig_tkeep[port] = {64{1'b1}} ^ (64'd1 << (beat % 64));
        else ig_tkeep[port] = {64{1'b1}};
      end else begin
        if (source_wait[port] > 0) source_wait[port]--;
        ig_tvalid[port] = 1'b0;
        ig_tlast[port] = core_cycle[0];
        ig_tkeep[port] = {2{core_cycle[31:0]}};
        ig_tuser[port] = core_cycle[17:0];
        ig_tdata[port] = {16{core_cycle[31:0] ^ 32'(port)}};
      end

      // The per-cycle rate counts the cycles in which the model's tready is high, so a port that holds
      // back a beat it has room for reads low, while a full region does not.
      source_transfer[port] = ig_tvalid[port] && (ig_tready[port] === 1'b1);
      if (measuring()) begin
        if (ig_tvalid[port] && model_tready[port]) begin
          ingress_room_cycles[port]++;
          if (source_transfer[port]) ingress_room_transfers[port]++;
        end
        if (source_transfer[port]) begin
          ingress_transfers[port]++;
          ingress_bytes[port] += (source_beat[port] == source_packet[port].beats - 1) ?
                                 longint'(source_packet[port].length - 64 * (source_packet[port].beats - 1)) : 64;
        end
      end
    end
  endfunction

  function automatic void abandon_packets();
    for (int port = 0; port < NUM_PORTS; port++) begin
      source_busy[port] = 1'b0;
      source_transfer[port] = 1'b0;
      source_wait[port] = 0;
    end
  endfunction

  function automatic logic sources_idle();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (source_busy[port] || packet_queue[port].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // slot starts derived from ts_sync and the timer registers
  typedef struct {
    longint origin;
    longint first;
    longint last;
    longint previous_end;
  } regime_t;

  regime_t regimes [$];
  logic timer_on = 1'b0;

  function automatic longint slot_length();
    return longint'(model.guard_cycles + model.window_cycles);
  endfunction

  function automatic void derive_pulse(longint pulse);
    regime_t regime;
    longint length;
    longint period;
    longint slot_end;

    if (!timer_on) return;
    length = slot_length();
    period = length * longint'(model.schedule_length);
    if (regimes.size() == 0) begin
      regime.origin = pulse + 2;
      regime.first = pulse + 2;
      regime.last = NEVER;
      regime.previous_end = pulse + 1;
      regimes.push_back(regime);
      return;
    end
    regime = regimes[regimes.size() - 1];

    // still waiting to join the phase of an earlier pulse
    if (pulse + 1 < regime.first) begin
      slot_end = regime.previous_end;
      regime.origin = pulse + 2;
      regime.first = pulse + 2;
      while (regime.first <= slot_end) regime.first += length;
      regimes[regimes.size() - 1] = regime;
      return;
    end

    if ((pulse + 2 - regime.origin) % period == 0) return;
    slot_end = regime.origin + ((pulse + 1 - regime.origin) / length + 1) * length - 1;
    regimes[regimes.size() - 1].last = pulse + 1;
    regime.origin = pulse + 2;
    regime.first = pulse + 2;
    while (regime.first <= slot_end) regime.first += length;
    regime.last = NEVER;
    regime.previous_end = slot_end;
    regimes.push_back(regime);
  endfunction

  // announce of schedule entry in this cycle, from the derived slot starts
  function automatic int derived_announce(longint at_cycle);
    longint length;
    if (regimes.size() == 0) return -1;
    length = slot_length();
    for (int index = regimes.size() - 1; index >= 0; index--) begin
      if (at_cycle >= regimes[index].first && at_cycle <= regimes[index].last) begin
        if ((at_cycle - regimes[index].origin) % length != 0) return -1;
        return int'(((at_cycle - regimes[index].origin) / length) % longint'(model.schedule_length));
      end
    end
    return -1;
  endfunction

  function automatic longint derived_start_before(longint at_cycle);
    longint best;
    longint length;
    best = -1;
    length = slot_length();
    for (int index = 0; index < regimes.size(); index++) begin
      longint limit;
      longint announce;
      limit = at_cycle - longint'(model.guard_cycles);
      if (limit > regimes[index].last) limit = regimes[index].last;
      if (limit >= regimes[index].origin) begin
        announce = regimes[index].origin + ((limit - regimes[index].origin) / length) * length;
        if (announce >= regimes[index].first && announce + longint'(model.guard_cycles) > best) begin
          best = announce + longint'(model.guard_cycles);
        end
      end
    end
    return best;
  endfunction

  // ts_sync
  longint sync_cycle = NEVER;
  longint sync_period = 0;
  longint sync_extra [$];

  function automatic void drive_sync();
    logic pulse;
    pulse = 1'b0;
    if (core_cycle == sync_cycle) begin
      pulse = 1'b1;
      sync_cycle = (sync_period > 0) ? sync_cycle + sync_period : NEVER;
    end
    while (sync_extra.size() > 0 && sync_extra[0] <= core_cycle) begin
      if (sync_extra[0] == core_cycle) pulse = 1'b1;
      void'(sync_extra.pop_front());
    end
    ts_sync = pulse;
    if (pulse) derive_pulse(core_cycle);
  endfunction

  function automatic void refill_tokens();
    int entry;
    if (!tokens_on) return;
    entry = derived_announce(core_cycle);
    if (entry < 0) return;
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [4:0] slot;
      slot = model.schedule[entry][port];
      if (slot[4] && int'(slot[3:0]) < NUM_DEST) tokens[port][slot[3:0]] = token_fill;
    end
  endfunction

  // egress checks
  function automatic void report_mismatch(int port, string signal, logic [511:0] expected, logic [511:0] got);
    fail($sformatf("port %0d %s expected %0h got %0h", port, signal, expected, got));
  endfunction

  function automatic void compare_outputs();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ig_tready[port] !== model_tready[port]) report_mismatch(port, "tready", model_tready[port], ig_tready[port]);
      if (eg_valid[port] !== model_valid[port]) report_mismatch(port, "eg_valid", model_valid[port], eg_valid[port]);
      if (eg_sob[port] !== model_sob[port]) report_mismatch(port, "eg_sob", model_sob[port], eg_sob[port]);
      if (eg_eob[port] !== model_eob[port]) report_mismatch(port, "eg_eob", model_eob[port], eg_eob[port]);
      if (eg_eop[port] !== model_eop[port]) report_mismatch(port, "eg_eop", model_eop[port], eg_eop[port]);
      if (eg_mty[port] !== model_mty[port]) report_mismatch(port, "eg_mty", model_mty[port], eg_mty[port]);
      if (eg_data[port] !== model_data[port]) report_mismatch(port, "eg_data", model_data[port], eg_data[port]);
    end
  endfunction

  // frame structure and CRC seen at the pins alone
  function automatic void monitor_egress();
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [511:0] word;
      word = eg_data[port];
      if (measuring() && in_frame[port]) egress_frame_cycles[port]++;
      if (eg_valid[port] !== 1'b1) begin
        if (in_frame[port]) begin
          fail($sformatf("port %0d: gap inside a frame", port));
          in_frame[port] = 1'b0;
        end
        continue;
      end
      if (measuring()) egress_words[port]++;

      if (eg_sob[port]) begin
        logic [511:0] fields;
        if (in_frame[port]) fail($sformatf("port %0d: header inside a frame", port));
        fields = '0;
        fields[2:0] = 3'(port);
        fields[11:8] = word[11:8];
        fields[31:16] = word[31:16];
        fields[37:32] = word[37:32];
        fields[45:40] = word[45:40];
        fields[53:48] = word[53:48];
        if (word !== fields) fail($sformatf("port %0d: header %0h", port, word[63:0]));
        if (eg_eob[port] || eg_eop[port] || eg_mty[port] != 0) fail($sformatf("port %0d: header flags", port));
        in_frame[port] = 1'b1;
        if (measuring()) egress_frame_cycles[port]++;
        frame_words[port] = int'(word[37:32]);
        frame_packets[port] = int'(word[45:40]);
        frame_pads[port] = int'(word[53:48]);
        frame_index[port] = 0;
        frame_eops[port] = 0;
        frame_crc[port] = 32'hFFFFFFFF;
        if (frame_words[port] == 0) fail($sformatf("port %0d: empty burst", port));
        continue;
      end
      if (!in_frame[port]) begin
        fail($sformatf("port %0d: word outside a frame", port));
        continue;
      end

      if (frame_index[port] < frame_words[port]) begin
        if (frame_index[port] == 0) begin
          longint start;
          start = derived_start_before(core_cycle);
          frames_seen++;
          if (start >= 0) begin
            frames_measured++;
            if (int'(core_cycle - start) > max_latency) max_latency = int'(core_cycle - start);
          end
        end
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          frame_crc[port] = crc_byte(frame_crc[port], word[8*byte_index +: 8]);
        end
        if (eg_eob[port]) fail($sformatf("port %0d: eob on a payload word", port));
        if (eg_eop[port]) begin
          frame_eops[port]++;
          if (measuring()) egress_bytes[port] += 64 - longint'(eg_mty[port]);
          for (int byte_index = 64 - int'(eg_mty[port]); byte_index < 64; byte_index++) begin
            if (word[8*byte_index +: 8] != 0) fail($sformatf("port %0d: nonzero unused byte %0d", port, byte_index));
          end
        end else begin
          if (measuring()) egress_bytes[port] += 64;
          if (eg_mty[port] != 0) fail($sformatf("port %0d: mty without eop", port));
        end
      end else if (frame_index[port] < frame_words[port] + frame_pads[port]) begin
        if (word != 0 || eg_eob[port] || eg_eop[port] || eg_mty[port] != 0) fail($sformatf("port %0d: pad word not zero", port));
      end else begin
        if (!eg_eob[port]) fail($sformatf("port %0d: missing eob", port));
        if (word[31:0] != ~frame_crc[port] || word[511:32] != 0) begin
          fail($sformatf("port %0d: CRC word %h, payload gives %h", port, word[31:0], ~frame_crc[port]));
        end
        if (frame_eops[port] != frame_packets[port]) begin
          fail($sformatf("port %0d: %0d packet ends in a burst of %0d packets", port, frame_eops[port], frame_packets[port]));
        end
        in_frame[port] = 1'b0;
      end
      frame_index[port]++;
    end
  endfunction

  // main core-clock process: check this cycle, then drive the next inputs
  function automatic void core_negedge();
    if (compare_on) begin
      compare_outputs();
      monitor_egress();
    end

    // the last word before the reset still leaves in the first cycle of the reset
    if (model.in_reset && !model_reset_seen) begin
      abandon_packets();
      timer_on = 1'b0;
      regimes.delete();
      for (int port = 0; port < NUM_PORTS; port++) in_frame[port] = 1'b0;
    end
    if (!model.in_reset && model_reset_seen && core_cycle > 100) first_cycle_out = 1'b1;
    model_reset_seen = model.in_reset;
    if (abandon_request) begin
      abandon_packets();
      abandon_request = 1'b0;
    end
    drive_sync();
    refill_tokens();
    drive_sources();
    if (first_cycle_out) begin
      int taken;
      taken = 0;
      for (int port = 0; port < NUM_PORTS; port++) taken += int'(source_transfer[port]);
      $display("core logic out of reset in cycle %0d: %0d ports take a beat", core_cycle, taken);
      first_cycle_out = 1'b0;
    end
    if (core_cycle >= 4) compare_on = 1'b1;
  endfunction

  always @(posedge clk_core) core_cycle = core_cycle + 1;
  always @(posedge clk_ring) ring_cycle = ring_cycle + 1;

  always @(negedge clk_core) begin
    core_negedge();
    if (error_count >= MAX_ERRORS && !keep_going) end_run("too many errors");
    if (core_cycle >= watchdog_cycles) end_run("watchdog");
  end

  // ring monitor
  typedef struct {
    logic [63:0] bytes;
    int count;
    longint first_cycle;
  } ring_frame_t;

  ring_frame_t ring_received [$];
  ring_frame_t ring_current;
  logic ring_check_on = 1'b0;

  // The ring pin is low from power-up, which counts as a ring reset asserted in cycle 0. Until that reset
  // has acted in cycle 4, ring_out shows whatever state the flops started in.
  longint ring_ignore_until = 5;
  logic ring_reset_held = 1'b1;
  longint ring_sent_last = 0;
  longint ring_send_first = 0;
  int ring_sends = 0;
  longint ring_output_first = 0;
  int ring_outputs = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_current.count == 0) begin
        ring_current.first_cycle = ring_cycle;
        ring_output_first = ring_cycle;
        ring_outputs++;
      end
      if (ring_current.count < 8) ring_current.bytes[8*ring_current.count +: 8] = ring_out_data;
      ring_current.count++;
      if (ring_reset_held && ring_cycle >= ring_ignore_until) fail("ring_out active while the ring is in reset");
    end else begin
      if (ring_check_on && ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
      if (ring_check_on && ring_out_data !== 8'd0) fail($sformatf("ring_out_data %h while idle", ring_out_data));
      if (ring_current.count > 0) begin
        if (ring_current.first_cycle >= ring_ignore_until) ring_received.push_back(ring_current);
        ring_current.count = 0;
      end
    end
  end

  // ring requests
  task automatic ring_send(logic [63:0] frame, int length);
    for (int index = 0; index < length; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = (index < 8) ? frame[8*index +: 8] : 8'hEE;
      if (index == 0) begin
        ring_send_first = ring_cycle;
        ring_sends++;
      end
      if (index == 7) ring_sent_last = ring_cycle;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic logic [63:0] ring_frame(logic response, int hop, logic write, logic [3:0] unit,
                                             logic [15:0] address, logic [31:0] data);
    return {data, address[15:8], address[7:0], write, 3'b000, unit, response, 7'(hop)};
  endfunction

  task automatic ring_wait_frame(longint limit, output logic got, output ring_frame_t frame);
    got = 1'b0;
    while (ring_received.size() == 0 && ring_cycle <= limit) @(negedge clk_ring);
    if (ring_received.size() > 0) begin
      frame = ring_received.pop_front();
      got = 1'b1;
    end
  endtask

  int ring_latency_max = 0;
  int request_length = 8;
  logic ring_log = 1'b0;

  task automatic ring_access(input logic write, input logic [3:0] unit, input logic [15:0] address,
                             input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data,
                             output logic answered);
    ring_frame_t frame;
    logic got;
    longint request_last;
    if (ring_received.size() > 0) begin
      fail($sformatf("unexpected ring frame %h", ring_received[0].bytes));
      ring_received.delete();
    end
    ring_send(ring_frame(1'b0, 0, write, unit, address, data), request_length);
    request_last = ring_sent_last;
    ring_wait_frame(request_last + 66, got, frame);
    status = '0;
    read_data = '0;
    answered = got;
    if (!got) begin
      fail($sformatf("no response to %s unit %0d address %h", write ? "write" : "read", unit, address));
      return;
    end
    if (int'(frame.first_cycle - request_last) > ring_latency_max) ring_latency_max = int'(frame.first_cycle - request_last);
    if (frame.first_cycle - request_last > 64) fail($sformatf("response after %0d ring cycles", frame.first_cycle - request_last));
    if (frame.count != 8) fail($sformatf("response of %0d bytes", frame.count));
    if (frame.bytes[7:0] != 8'h80 || frame.bytes[15] != write || frame.bytes[14] != 1'b0 ||
        frame.bytes[11:8] != unit || frame.bytes[31:16] != address) begin
      fail($sformatf("response %h to %s unit %0d address %h", frame.bytes, write ? "write" : "read", unit, address));
    end
    status = frame.bytes[13:12];
    read_data = frame.bytes[63:32];
    if (ring_log) begin
      $display("ring %s unit %0d address %h data %h: status %0d data %h after %0d cycles, core cycle %0d",
               write ? "write" : "read", unit, address, data, status, read_data, frame.first_cycle - request_last,
               core_cycle);
    end
    if (write && read_data != data) fail($sformatf("write response carries %h, written %h", read_data, data));
  endtask

  // an access checked against the model; the model takes a write when it completes
  task automatic register_check(input logic write, input logic [3:0] unit, input logic [15:0] address,
                                input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;
    logic [1:0] expected_status;
    logic [31:0] expected_data;
    ring_access(write, unit, address, data, status, read_data, answered);
    if (!answered) return;
    model.register_access(write, unit, address, data, expected_status, expected_data);
    if (status != expected_status || read_data != expected_data) begin
      fail($sformatf("%s unit %0d address %h data %h: status %0d data %h, expected status %0d data %h",
                     write ? "write" : "read", unit, address, data, status, read_data, expected_status, expected_data));
    end
  endtask

  task automatic register_write(input logic [3:0] unit, input logic [15:0] address, input logic [31:0] data);
    register_check(1'b1, unit, address, data);
  endtask

  task automatic register_read(input logic [3:0] unit, input logic [15:0] address);
    register_check(1'b0, unit, address, '0);
  endtask

  // waits
  task automatic wait_core(longint cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ring(longint cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic wait_port_idle(int port, longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while ((source_busy[port] || packet_queue[port].size() > 0) && core_cycle < deadline) @(negedge clk_core);
    if (source_busy[port] || packet_queue[port].size() > 0) fail($sformatf("source %0d still busy", port));
  endtask

  task automatic wait_sources_idle(longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (!sources_idle() && core_cycle < deadline) @(negedge clk_core);
    if (!sources_idle()) fail("sources still busy");
  endtask

  function automatic logic model_empty();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (model.held_count[port] != 0 || model.in_packet[port]) return 1'b0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (core_cycle < model.frame_first[port][buffer] + model.frame_length[port][buffer]) return 1'b0;
      end
      for (int dest = 0; dest < NUM_DEST; dest++) begin
        if (model.used[port][dest] != 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every region empty and every frame sent, which needs the slots to keep coming
  task automatic wait_drained(longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (!(sources_idle() && model_empty()) && core_cycle < deadline) @(negedge clk_core);
    if (!(sources_idle() && model_empty())) fail("traffic did not drain");
    wait_core(4);
  endtask

  // resets, driven on the falling edge of their own clock
  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    $display("core reset pin low from cycle %0d, ring cycle %0d", core_cycle, ring_cycle);
    abandon_request = 1'b1;
    timer_on = 1'b0;
    sync_cycle = NEVER;
    sync_extra.delete();
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    wait_core(cycles - 1);
    core_reset_release();
  endtask

  task automatic wait_core_ready();
    while (model.in_reset) @(negedge clk_core);
  endtask

  task automatic ring_reset_assert();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_ignore_until = ring_cycle + 5;
    ring_reset_held = 1'b1;
  endtask

  // the ring logic leaves reset four cycles after the first high sample
  task automatic ring_reset_release();
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    wait_ring(3);
    ring_reset_held = 1'b0;
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_assert();
    wait_ring(cycles - 1);
    ring_reset_release();
  endtask

  // Agents let a reset or a second frame overlap a ring access. Each waits for the frame numbered in its
  // request to start (on ring_in, or on ring_out for the ring reset if asked), then for the delay.
  int core_agent_cycles = 0;
  int core_agent_frame = 0;
  int core_agent_delay = 0;
  int ring_agent_cycles = 0;
  int ring_agent_frame = 0;
  int ring_agent_delay = 0;
  logic ring_agent_output = 1'b0;
  int frame_agent_frame = 0;
  int frame_agent_delay = 0;
  logic [63:0] frame_agent_bytes = '0;

  task automatic agent_wait(int frame, int delay, logic output_side);
    if (frame > 0) begin
      while ((output_side ? ring_outputs : ring_sends) < frame) @(negedge clk_ring);
      while (ring_cycle < (output_side ? ring_output_first : ring_send_first) + longint'(delay)) @(negedge clk_ring);
    end else begin
      while (ring_cycle < longint'(delay)) @(negedge clk_ring);
    end
  endtask

  initial begin
    forever begin
      @(negedge clk_ring);
      if (core_agent_cycles > 0) begin
        agent_wait(core_agent_frame, core_agent_delay, 1'b0);
        core_reset(core_agent_cycles);
        core_agent_cycles = 0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_ring);
      if (ring_agent_cycles > 0) begin
        agent_wait(ring_agent_frame, ring_agent_delay, ring_agent_output);
        ring_reset(ring_agent_cycles);
        ring_agent_cycles = 0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_ring);
      if (frame_agent_frame > 0) begin
        agent_wait(frame_agent_frame, frame_agent_delay, 1'b0);
        frame_agent_frame = 0;
        ring_send(frame_agent_bytes, 8);
      end
    end
  end

  task automatic wait_agents();
    while (core_agent_cycles > 0 || ring_agent_cycles > 0 || frame_agent_frame > 0) @(negedge clk_ring);
  endtask

  // configuration
  task automatic set_timing(int guard, int window, int length);
    if (model.guard_cycles != guard) register_write(UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'(guard));
    if (model.window_cycles != window) register_write(UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'(window));
    if (model.schedule_length != length) register_write(UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'(length));
  endtask

  function automatic logic [15:0] schedule_address(int entry, int port);
    return TOP_REG_SCHEDULE + 16'(8 * entry + port);
  endfunction

  // entry e gives port p destination (p + e) mod spread
  task automatic write_rotation(int entries, logic [NUM_PORTS-1:0] ports, int spread);
    for (int entry = 0; entry < entries; entry++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (ports[port]) register_write(UNIT_TOP, schedule_address(entry, port), {27'd0, 1'b1, 4'((port + entry) % spread)});
      end
    end
  endtask

  // no ts_sync may fall between the control write landing and its response
  task automatic start_timer(longint delay, logic periodic);
    sync_cycle = NEVER;
    sync_extra.delete();
    register_write(UNIT_TOP, TOP_REG_CONTROL, 32'd1);
    timer_on = 1'b1;
    regimes.delete();
    sync_period = periodic ? slot_length() * longint'(model.schedule_length) : 0;
    sync_cycle = core_cycle + delay;
    wait_core(delay + 2);
  endtask

  function automatic void set_generator(logic [NUM_PORTS-1:0] ports, logic [NUM_DEST-1:0] dests, int max_words);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ports[port]) begin
        generator_on[port] = 1'b1;
        generator_dests[port] = dests;
        generator_max_words[port] = max_words;
      end
    end
  endfunction

  // destinations that the schedule drains for a port
  function automatic logic [NUM_DEST-1:0] scheduled_dests(int port);
    logic [NUM_DEST-1:0] dests;
    dests = '0;
    for (int entry = 0; entry < model.schedule_length; entry++) begin
      logic [4:0] slot;
      slot = model.schedule[entry][port];
      if (slot[4] && int'(slot[3:0]) < NUM_DEST) dests[slot[3:0]] = 1'b1;
    end
    return dests;
  endfunction

  function automatic void generators_off();
    for (int port = 0; port < NUM_PORTS; port++) generator_on[port] = 1'b0;
  endfunction

  function automatic void flush_queues();
    for (int port = 0; port < NUM_PORTS; port++) packet_queue[port].delete();
  endfunction

  task automatic stop_traffic();
    generators_off();
    wait_sources_idle(200000);
  endtask

  task automatic check_port_counters(int port);
    register_read(4'(port), PORT_REG_OVERSIZE_ERRORS);
    register_read(4'(port), PORT_REG_DEST_ERRORS);
    register_read(4'(port), PORT_REG_LENGTH_ERRORS);
  endtask

  task automatic check_top_counters(int port);
    register_read(UNIT_TOP, TOP_REG_PAD_WORDS + 16'(port));
    register_read(UNIT_TOP, TOP_REG_EARLY_CLOSES + 16'(port));
  endtask

  // cycle in which a given slot cycle of the running count is reached, from the model's timer
  task automatic wait_slot_cycle(int slot_cycle, int entry);
    longint deadline;
    deadline = core_cycle + 100000;
    while (core_cycle < deadline) begin
      @(negedge clk_core);
      if (model.timer_mode == model.TIMER_RUNNING && model.run_cycle == slot_cycle &&
          (entry < 0 || model.run_entry == entry)) return;
    end
    fail("slot cycle never reached");
  endtask

  // run end
  function automatic void print_figures();
    if (max_latency < 0) begin
      fail("no frame was measured for the slot latency");
      max_latency = 0;
    end
    $display("FIGURE slot_latency %0d", max_latency);
  endfunction

  function automatic void end_run(string reason);
    string cases;
    $display("run %s seed %0d: %0d core cycles, %0d frames, %0d measured, longest ring access %0d cycles",
             test_name, seed, core_cycle, frames_seen, frames_measured, ring_latency_max);
    cases = $sformatf("%s %0d", model.case_name[0], model.case_count[0]);
    for (int index = 1; index < model.CASES; index++) begin
      cases = {cases, $sformatf(", %s %0d", model.case_name[index], model.case_count[index])};
    end
    $display("model cases: %s", cases);
    if (reason != "") fail(reason);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // tests

  // Sustained load: every port offers a beat in every cycle, to its ten destinations in turn, so that
  // regions fill and tready falls. Each phase measures a whole number of rotations from a header cycle,
  // which holds exactly one frame of every slot.
  real lowest_cycle_rate = 544.0;

  task automatic sustained_phase(string name, int guard, int rotations, output real lowest_payload,
                                 output real lowest_accepted);
    longint window;
    real limit;

    // The model takes the enable bit's clearing only when the write completes, after slots that the block
    // no longer counts, so each phase starts from a core reset.
    if (timer_on) begin
      core_reset(64);
      first_access_after_core_reset();
    end
    set_timing(guard, WINDOW_MIN, NUM_DEST);
    write_rotation(NUM_DEST, '1, NUM_DEST);
    start_timer(4, 1'b1);
    generator_burst_max = 1000;
    generator_gap_max = 0;
    generator_in_turn = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) next_dest[port] = port;
    set_generator('1, '1, model.payload[0]);

    // regions fill within two rotations
    wait_core(2 * slot_length() * NUM_DEST);
    wait_slot_cycle(guard + 7, 0);
    window = longint'(rotations) * slot_length() * NUM_DEST;
    for (int port = 0; port < NUM_PORTS; port++) begin
      ingress_room_cycles[port] = 0;
      ingress_room_transfers[port] = 0;
      ingress_transfers[port] = 0;
      ingress_bytes[port] = 0;
      egress_frame_cycles[port] = 0;
      egress_words[port] = 0;
      egress_bytes[port] = 0;
    end
    measure_first = core_cycle + 1;
    measure_end = measure_first + window;
    wait_core(window + 1);
    measure_end = core_cycle;
    stop_traffic();
    wait_drained(20000);

    limit = 544.0 * real'(model.payload[0]) / real'(slot_length());
    $display("%s: G %0d, Wn %0d, L %0d, P %0d, a beat offered in every cycle, %0d cycles from cycle %0d",
             name, model.guard_cycles, model.window_cycles, model.schedule_length, model.payload[0], window,
             measure_first);
    $display("%s: payload limit P/(G + Wn) x 544 = %0.1f Gb/s per port", name, limit);
    lowest_payload = 1.0e9;
    lowest_accepted = 1.0e9;
    for (int port = 0; port < NUM_PORTS; port++) begin
      real cycle_rate;
      real payload;
      real accepted;
      cycle_rate = (ingress_room_cycles[port] > 0) ?
                   544.0 * real'(ingress_room_transfers[port]) / real'(ingress_room_cycles[port]) : 0.0;
      if (cycle_rate < lowest_cycle_rate) lowest_cycle_rate = cycle_rate;
      cycle_rate = (egress_frame_cycles[port] > 0) ?
                   544.0 * real'(egress_words[port]) / real'(egress_frame_cycles[port]) : 0.0;
      if (cycle_rate < lowest_cycle_rate) lowest_cycle_rate = cycle_rate;
      payload = 8.0 * real'(egress_bytes[port]) / (real'(window) * period_ns);
      accepted = 8.0 * real'(ingress_bytes[port]) / (real'(window) * period_ns);
      if (payload < lowest_payload) lowest_payload = payload;
      if (accepted < lowest_accepted) lowest_accepted = accepted;
      $display("%s port %0d: payload sent %0.1f Gb/s, accepted %0.1f Gb/s, %0d beats in %0d cycles, %0d of %0d beats with room, %0d words in %0d frame cycles",
               name, port, payload, accepted, ingress_transfers[port], window, ingress_room_transfers[port],
               ingress_room_cycles[port], egress_words[port], egress_frame_cycles[port]);
      if (egress_bytes[port] > 64 * longint'(model.payload[0]) * longint'(rotations) * NUM_DEST) begin
        fail($sformatf("%s port %0d: more payload than %0d slots carry", name, port, rotations * NUM_DEST));
      end
    end
  endtask

  task automatic test_workload();
    real own_payload;
    real own_accepted;
    real payload;
    real accepted;

    for (int port = 0; port < 4; port++) register_write(4'(port), PORT_REG_MIN_WORDS, (port < 2) ? 32'd12 : 32'd4);
    sustained_phase("workload slot", 6, 8, own_payload, own_accepted);
    for (int port = 0; port < 4; port++) check_top_counters(port);
    $display("FIGURE sustained_own_slot_gbps %0.1f", own_payload);
    $display("FIGURE accepted_own_slot_gbps %0.1f", own_accepted);

    // the shortest legal slot, whose window gives the activity for power
    sustained_phase("shortest slot", GUARD_MIN, 8, payload, accepted);
    $display("FIGURE sustained_gbps %0.1f", payload);
    $display("FIGURE accepted_gbps %0.1f", accepted);
    $display("FIGURE workload_from_ns %0.0f", real'(measure_first) * period_ns);
    $display("FIGURE workload_to_ns %0.0f", real'(measure_end) * period_ns);
    $display("FIGURE port_gbps %0.1f", lowest_cycle_rate);

    for (int port = 0; port < NUM_PORTS; port += 4) check_top_counters(port);
    register_read(4'd5, PORT_REG_LENGTH_ERRORS);
    register_read(UNIT_TOP, TOP_REG_SYNC_MISMATCHES);
  endtask

  // traffic on every port to the destination of a one-entry schedule
  task automatic small_setup(int max_words);
    set_timing(8, 40, 1);
    write_rotation(1, '1, NUM_DEST);
    start_timer(4, 1'b1);
    tokens_on = 1'b0;
    generator_burst_max = 4;
    generator_gap_max = 40;
    for (int port = 0; port < NUM_PORTS; port++) set_generator(8'(1 << port), scheduled_dests(port), max_words);
  endtask

  // every source offers a fresh packet, so that tvalid is high through the reset
  function automatic void offer_packets();
    for (int port = 0; port < NUM_PORTS; port++) begin
      send_good(port, port % NUM_DEST, 64 * random_range(1, 8));
    end
  endfunction

  // a read that may meet a core reset: status 1 with no data, or good data
  task automatic read_during_core_reset(input logic [3:0] unit, input logic [15:0] address, input logic [31:0] old_value,
                                        input logic [31:0] new_value, output logic [1:0] status);
    logic [31:0] read_data;
    logic answered;
    ring_access(1'b0, unit, address, '0, status, read_data, answered);
    if (!answered) return;
    if (status == STATUS_RESET) begin
      if (read_data != 0) fail($sformatf("status 1 read returns %h", read_data));
    end else if (status == STATUS_OK) begin
      if (read_data != old_value && read_data != new_value) begin
        fail($sformatf("read across a core reset returns %h with status 0 (%h before, %h after)", read_data, old_value, new_value));
      end
    end else begin
      fail($sformatf("read across a core reset gives status %0d", status));
    end
  endtask

  task automatic first_access_after_core_reset();
    logic [1:0] status;
    int tries;
    tries = 0;
    status = STATUS_RESET;
    while (status == STATUS_RESET && tries < 40) begin
      read_during_core_reset(4'd2, PORT_REG_PAYLOAD, 32'(R), 32'(R), status);
      tries++;
    end
    if (status != STATUS_OK) fail("core registers not reachable after the core reset");
    $display("core register reachable at try %0d, core cycle %0d", tries, core_cycle);
  endtask

  task automatic test_reset_core();
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;
    small_setup(16);
    wait_core(900);

    for (int round = 0; round < 2; round++) begin
      // reset in the middle of packets, with a beat waiting through it
      while (!(source_busy[0] && source_beat[0] > 0)) @(negedge clk_core);
      offer_packets();
      core_reset_assert();
      wait_core(12);
      read_during_core_reset(4'd1, PORT_REG_PAYLOAD, 32'(R), 32'(R), status);
      if (status != STATUS_RESET) fail("access to a core domain in reset did not give status 1");
      if (round == 0) begin
        // status 1 before status 2 for units 0 to 8
        read_during_core_reset(UNIT_TOP, 16'h0007, 32'd0, 32'd0, status);
        if (status != STATUS_RESET) fail("unmapped access to a core domain in reset did not give status 1");
        ring_access(1'b1, 4'd12, 16'd0, 32'd7, status, read_data, answered);
        if (status != STATUS_REJECT) fail("access to unit 12 during a core reset did not give status 2");
      end
      wait_core(round == 0 ? 20 : 200);
      offer_packets();
      core_reset_release();
      first_access_after_core_reset();
      register_read(UNIT_TOP, TOP_REG_CONTROL);
      small_setup(16);
      wait_core(500);
    end

    stop_traffic();
    wait_drained(20000);
    check_port_counters(6);
  endtask

  task automatic test_reset_ring();
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;
    small_setup(8);
    wait_core(800);

    // a write cut by the ring reset two cycles after its last byte, and a frame sent during the reset
    ring_send(ring_frame(1'b0, 0, 1'b1, UNIT_TOP, schedule_address(63, 0), 32'h13), 8);
    wait_ring(1);
    ring_reset_assert();
    wait_ring(3);
    ring_send(ring_frame(1'b0, 0, 1'b0, UNIT_TOP, TOP_REG_ID, '0), 8);
    wait_ring(2);
    ring_reset_release();
    ring_received.delete();

    // an access in the first cycle out of reset
    register_read(UNIT_TOP, TOP_REG_ID);
    ring_access(1'b0, UNIT_TOP, schedule_address(63, 0), '0, status, read_data, answered);
    if (status != STATUS_OK || (read_data != 0 && read_data != 32'h13)) fail($sformatf("schedule entry after a cut write: %h", read_data));
    model.schedule[63][0] = read_data[4:0];
    wait_core(500);

    // a response cut while it leaves
    ring_agent_frame = ring_outputs + 1;
    ring_agent_delay = 2;
    ring_agent_output = 1'b1;
    ring_agent_cycles = 8;
    ring_send(ring_frame(1'b0, 0, 1'b0, 4'd3, PORT_REG_PORT_ID, '0), 8);
    wait_agents();
    ring_received.delete();
    register_read(4'd3, PORT_REG_PORT_ID);
    register_read(4'd5, PORT_REG_PAYLOAD);

    // a reset at its shortest between two accesses
    ring_reset(8);
    register_read(UNIT_TOP, TOP_REG_SCHEDULE_LENGTH);
    wait_core(1000);
    stop_traffic();
    wait_drained(20000);
    check_port_counters(1);
  endtask

  // Core reset at each ring cycle of an access to a core register in turn. The register is first set to a
  // value other than its reset value, so that a read shows whether it was taken before or after the reset.
  task automatic sweep_core_reset(logic write, logic [3:0] unit, logic [15:0] address, int reset_value,
                                  int set_value, int write_value, int first_offset, int last_offset, int step);
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      logic [1:0] status;
      logic [31:0] read_data;
      logic answered;
      logic [31:0] value;
      logic [31:0] written;
      logic [1:0] after_status;
      logic [31:0] after_data;
      value = 32'(set_value + (offset & 1));
      written = 32'(write_value);
      status = STATUS_RESET;
      while (status == STATUS_RESET) ring_access(1'b1, unit, address, value, status, read_data, answered);
      model.register_access(1'b1, unit, address, value, after_status, after_data);
      core_agent_frame = ring_sends + 1;
      core_agent_delay = 7 + offset;
      core_agent_cycles = 64;
      ring_access(write, unit, address, write ? written : 32'd0, status, read_data, answered);
      wait_agents();
      if (!answered) continue;
      // A port register is reached many ring cycles after the request's last byte, so the reset may be over
      // before the unit executes the read. Good status must then come with the value from before the reset
      // or its reset value, never anything else.
      if (status == STATUS_RESET) begin
        if (!write && read_data != 0) fail($sformatf("offset %0d: status 1 read returns %h", offset, read_data));
      end else if (status == STATUS_OK) begin
        if (!write && read_data != value && read_data != 32'(reset_value)) begin
          fail($sformatf("offset %0d: read returns %h with status 0, %h before the reset and %h after it",
                         offset, read_data, value, reset_value));
        end
      end else begin
        fail($sformatf("offset %0d: status %0d", offset, status));
      end
      wait_core_ready();

      // the reset clears the register whether or not the write was taken before it
      after_data = 32'(reset_value);
      if (write) begin
        after_status = STATUS_RESET;
        while (after_status == STATUS_RESET) ring_access(1'b0, unit, address, '0, after_status, after_data, answered);
        if (after_data != 32'(reset_value)) begin
          fail($sformatf("offset %0d: register %h after the reset, status %0d", offset, after_data, status));
        end
      end
      $display("core reset %0d ring cycles after the last byte of a %s of unit %0d: status %0d data %h, then %h",
               offset, write ? "write" : "read", unit, status, read_data, after_data);
    end
  endtask

  task automatic test_reset_min();
    small_setup(8);
    wait_core(400);

    // core alone, shortest
    offer_packets();
    core_reset(64);
    first_access_after_core_reset();
    small_setup(8);
    wait_core(400);

    // ring alone, shortest, then an access
    ring_reset(8);
    register_read(UNIT_TOP, TOP_REG_ID);
    register_read(4'd6, PORT_REG_PORT_ID);
    wait_core(300);

    // both together, shortest
    offer_packets();
    core_agent_frame = 0;
    core_agent_delay = int'(ring_cycle) + 2;
    core_agent_cycles = 64;
    ring_agent_frame = 0;
    ring_agent_delay = int'(ring_cycle) + 2;
    ring_agent_cycles = 8;
    wait_agents();
    first_access_after_core_reset();
    small_setup(8);
    wait_core(400);
    stop_traffic();
    wait_drained(20000);

    sweep_core_reset(1'b0, UNIT_TOP, TOP_REG_GUARD_CYCLES, 8, 12, 20, -3, 10, 1);
    sweep_core_reset(1'b1, UNIT_TOP, TOP_REG_GUARD_CYCLES, 8, 12, 20, -2, 10, 4);
    sweep_core_reset(1'b0, 4'd3, PORT_REG_PAYLOAD, R, 20, 24, 0, 40, 10);

    // port 0 in single ring cycles across the end of its execution of the access
    sweep_core_reset(1'b0, 4'd0, PORT_REG_MIN_WORDS, 0, 9, 14, 12, 24, 1);
    sweep_core_reset(1'b1, 4'd0, PORT_REG_PAYLOAD, R, 20, 24, 13, 23, 2);
    first_access_after_core_reset();

    small_setup(4);
    wait_core(400);
    stop_traffic();
    wait_drained(20000);
  endtask

  task automatic send_error_set(int port, int dest);
    packet_t packet;

    // destination out of range
    packet = make_packet(NUM_DEST, 100);
    send_packet(port, packet);
    packet = make_packet(15, 64);
    send_packet(port, packet);
    send_good(port, dest, 200);

    // length 0, one beat and three beats
    packet = make_packet(dest, 0);
    send_packet(port, packet);
    packet = make_packet(dest, 0);
    packet.beats = 3;
    send_packet(port, packet);
    send_good(port, dest, 64);

    // tkeep against length: a byte too many, too few, a hole, a middle beat
    packet = make_packet(dest, 130);
    packet.final_keep = keep_of(131);
    send_packet(port, packet);
    packet = make_packet(dest, 130);
    packet.final_keep = keep_of(129);
    send_packet(port, packet);
    packet = make_packet(dest, 100);
    packet.final_keep = keep_of(100) ^ 64'h4;
    send_packet(port, packet);
    packet = make_packet(dest, 300);
    packet.bad_beat = 2;
    send_packet(port, packet);
    send_good(port, dest, 128);

    // beat count short and long
    packet = make_packet(dest, 320);
    packet.beats = 3;
    send_packet(port, packet);
    packet = make_packet(dest, 120);
    packet.beats = 4;
    send_packet(port, packet);
    packet = make_packet(dest, 64);
    packet.beats = 2;
    send_packet(port, packet);

    // tvalid falling inside a good packet
    packet = make_packet(dest, 400);
    packet.gap_after = 1;
    packet.gap_cycles = 3;
    send_packet(port, packet);
    packet = make_packet(dest, 129);
    packet.gap_after = 0;
    packet.gap_cycles = 1;
    send_packet(port, packet);
  endtask

  task automatic send_oversize(int port, int dest);
    packet_t packet;
    int payload;
    payload = model.payload[port];

    // the largest legal packet and the smallest oversize one
    send_good(port, dest, 64 * payload);
    packet = make_packet(dest, 64 * payload + 1);
    send_packet(port, packet);
    packet = make_packet((dest + 1) % NUM_DEST, 64 * payload - 63);
    send_packet(port, packet);
    packet = make_packet(dest, 16383);
    packet.beats = 3;
    send_packet(port, packet);
    send_good(port, (dest + 2) % NUM_DEST, 64);
  endtask

  // Packets that are dropped or released as length errors, for a port that has no slot
  task automatic send_drop_set(int port);
    packet_t packet;
    packet = make_packet(NUM_DEST + port % (16 - NUM_DEST), 64 * (port + 1));
    send_packet(port, packet);
    packet = make_packet(port % NUM_DEST, 0);
    packet.beats = 1 + port % 3;
    send_packet(port, packet);
    packet = make_packet((port + 1) % NUM_DEST, 64 * model.payload[port] + 1 + port);
    send_packet(port, packet);
    packet = make_packet((port + 2) % NUM_DEST, 130 + port);
    packet.final_keep = keep_of(131 + port);
    send_packet(port, packet);
    packet = make_packet((port + 3) % NUM_DEST, 200);
    packet.beats = 2;
    send_packet(port, packet);
    packet = make_packet((port + 4) % NUM_DEST, 64 * (port + 2));
    packet.beats = port + 4;
    send_packet(port, packet);
  endtask

  task automatic test_errors();
    packet_t packet;
    longint first;
    set_timing(8, 40, NUM_DEST);
    register_write(4'd0, PORT_REG_PAYLOAD, 32'(PAYLOAD_MIN));
    write_rotation(NUM_DEST, 8'b0000_0011, NUM_DEST);
    start_timer(4, 1'b1);

    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 2; port++) begin
        send_oversize(port, (port + 3 * round) % NUM_DEST);
        send_error_set(port, (port + 1 + round) % NUM_DEST);
      end
      for (int port = 2; port < NUM_PORTS; port++) send_drop_set(port);
      wait_sources_idle(20000);
      wait_core(400);
    end

    // An early close in the announce cycle of its destination, which takes the place of the announce seal,
    // and an early close in the cycle in which the slot takes the burst before it. Entry e drains
    // destination e of port 0, and the first beat is seen by the packer one cycle after it is sent.
    wait_slot_cycle(0, 1);
    first = core_cycle;
    send_good(0, 2, 640);
    send_good(0, 3, 64);
    packet = make_packet(2, 512);
    packet.start_cycle = first + slot_length() + 1;
    send_packet(0, packet);
    for (int count = 0; count < 3; count++) begin
      packet = make_packet(3, 64);
      packet.start_cycle = first + 2 * slot_length() + 3 + count;
      send_packet(0, packet);
    end
    packet = make_packet(3, 14 * 64);
    packet.start_cycle = first + 2 * slot_length() + model.guard_cycles + 1;
    send_packet(0, packet);
    wait_port_idle(0, 2000);

    // one good word and a bad packet claiming the whole payload, four times to a destination with no slot due
    wait_slot_cycle(model.guard_cycles + 4, 5);
    for (int round = 0; round < 4; round++) begin
      send_good(0, 5, 64);
      packet = make_packet(5, 64 * PAYLOAD_MIN);
      packet.beats = 2;
      send_packet(0, packet);
    end
    send_good(0, 5, 64);
    send_good(0, 6, 700);
    send_good(0, 5, 300);
    wait_sources_idle(20000);
    wait_drained(20000);

    // the port keeps flowing
    for (int port = 0; port < 2; port++) set_generator(8'(1 << port), '1, PAYLOAD_MIN);
    generator_error_percent = 10;
    generator_oversize_percent = 3;
    generator_pause_percent = 10;
    wait_core(1500);
    stop_traffic();
    wait_drained(20000);

    check_top_counters(0);
    check_port_counters(1);
    register_write(4'd1, PORT_REG_LENGTH_ERRORS, 32'hFFFF_FFFE);
    register_read(4'd1, PORT_REG_LENGTH_ERRORS);
    register_write(4'd0, PORT_REG_OVERSIZE_ERRORS, 32'h0000_0100);
    register_write(4'd0, PORT_REG_DEST_ERRORS, 32'h1234_5678);
    packet = make_packet(9, 64);
    send_packet(0, packet);
    packet = make_packet(0, 64 * PAYLOAD_MIN + 64);
    send_packet(0, packet);
    packet = make_packet(1, 200);
    packet.beats = 1;
    send_packet(1, packet);
    packet = make_packet(1, 200);
    packet.beats = 1;
    send_packet(1, packet);
    wait_sources_idle(2000);
    wait_core(40);
    check_port_counters(0);
    check_port_counters(1);
    for (int port = 2; port < NUM_PORTS; port++) register_read(4'(port), PORT_REG_OVERSIZE_ERRORS + 16'(port % 3));
  endtask

  task automatic expect_rejected(input logic write, input logic [3:0] unit, input logic [15:0] address,
                                 input logic [31:0] data);
    logic [1:0] status;
    logic [1:0] expected_status;
    logic [31:0] expected_data;
    model.register_access(write, unit, address, data, expected_status, expected_data);
    if (expected_status != STATUS_REJECT) fail($sformatf("model accepts unit %0d address %h data %h", unit, address, data));
    register_check(write, unit, address, data);
  endtask

  task automatic test_registers();
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;
    ring_frame_t frame;
    logic got;
    longint sent;
    logic [63:0] expected;

    // reset values, every register of the top and of port 0, one of each other port
    for (int address = 0; address <= 6; address++) register_read(UNIT_TOP, 16'(address));
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port == 0) begin
        for (int address = 0; address <= 5; address++) register_read(4'(port), 16'(address));
      end else begin
        register_read(4'(port), (port == 3) ? PORT_REG_MIN_WORDS : PORT_REG_PORT_ID);
      end
      if (port % 3 == 0) register_read(UNIT_TOP, (port % 2 == 0 ? TOP_REG_PAD_WORDS : TOP_REG_EARLY_CLOSES) + 16'(port));
    end
    register_read(UNIT_TOP, schedule_address(63, 7));
    for (int entry = 1; entry < SCHEDULE_ENTRIES; entry += 8) register_read(UNIT_TOP, schedule_address(entry, 0));

    // writes inside and at the edges of each range
    register_write(4'd2, PORT_REG_PAYLOAD, 32'(PAYLOAD_MIN));
    register_read(4'd2, PORT_REG_PAYLOAD);
    register_write(4'd2, PORT_REG_PAYLOAD, 32'(R));
    register_write(4'd7, PORT_REG_PAYLOAD, 32'(PAYLOAD_MIN + 3));
    register_read(4'd7, PORT_REG_PAYLOAD);
    register_write(4'd4, PORT_REG_MIN_WORDS, 32'(R));
    register_read(4'd4, PORT_REG_MIN_WORDS);
    register_write(4'd4, PORT_REG_MIN_WORDS, 32'd0);
    register_write(4'd5, PORT_REG_MIN_WORDS, 32'd7);
    for (int port = NUM_PORTS - 1; port < NUM_PORTS; port++) begin
      register_write(4'(port), PORT_REG_DEST_ERRORS, 32'h5A5A_0002);
      register_write(4'(port), PORT_REG_LENGTH_ERRORS, 32'hFFFF_FFFF);
      register_read(4'(port), PORT_REG_DEST_ERRORS);
      register_read(4'(port), PORT_REG_LENGTH_ERRORS);
      register_write(UNIT_TOP, TOP_REG_PAD_WORDS + 16'(port), 32'h0101_0101 * 32'(port + 1));
      register_write(UNIT_TOP, TOP_REG_EARLY_CLOSES + 16'(port), 32'h8000_0000 + 32'(port));
      check_top_counters(port);
    end
    register_write(UNIT_TOP, TOP_REG_SYNC_MISMATCHES, 32'hDEAD_BEEF);
    register_read(UNIT_TOP, TOP_REG_SYNC_MISMATCHES);
    register_write(UNIT_TOP, TOP_REG_SYNC_MISMATCHES, 32'd0);
    register_write(UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'd1);
    register_write(UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'(SCHEDULE_ENTRIES));
    register_write(UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'(GUARD_MIN));
    register_write(UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'd255);
    register_write(UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'(WINDOW_MIN));
    register_write(UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'd4095);
    for (int address = 2; address <= 4; address++) register_read(UNIT_TOP, 16'(address));
    register_write(UNIT_TOP, schedule_address(63, 7), {27'd0, 1'b1, 4'(NUM_DEST - 1)});
    register_write(UNIT_TOP, schedule_address(31, 3), {27'd0, 1'b0, 4'd2});
    register_read(UNIT_TOP, schedule_address(63, 7));
    register_read(UNIT_TOP, schedule_address(31, 3));

    // ranges apply to the field, and the other bits of a written word are ignored
    register_write(4'd2, PORT_REG_PAYLOAD, 32'hFFFF_FF14);
    register_read(4'd2, PORT_REG_PAYLOAD);
    register_write(4'd2, PORT_REG_MIN_WORDS, 32'h0000_0147);
    register_read(4'd2, PORT_REG_MIN_WORDS);
    register_write(4'd2, PORT_REG_MIN_WORDS, 32'd0);
    register_write(UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'h0000_0F85);
    register_write(UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'h0000_0F0A);
    register_write(UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'h0000_F022);
    for (int address = 2; address <= 4; address++) register_read(UNIT_TOP, 16'(address));
    register_write(UNIT_TOP, schedule_address(9, 6), 32'hFFFF_FFE3);
    register_read(UNIT_TOP, schedule_address(9, 6));
    register_write(UNIT_TOP, TOP_REG_CONTROL, 32'hFFFF_FFFE);
    register_read(UNIT_TOP, TOP_REG_CONTROL);
    register_write(UNIT_TOP, TOP_REG_STATUS + 16'd1, 32'h0001_0003);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'h0000_0180);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'h0000_0101);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'h0000_1000);
    expect_rejected(1'b1, 4'd2, PORT_REG_PAYLOAD, 32'h0000_0140);
    expect_rejected(1'b1, UNIT_TOP, schedule_address(9, 6), 32'(NUM_DEST));
    register_read(UNIT_TOP, schedule_address(9, 6));
    register_write(UNIT_TOP, TOP_REG_SYNC_MISMATCHES, 32'd0);

    // rejected writes
    expect_rejected(1'b1, 4'd1, PORT_REG_PAYLOAD, 32'(PAYLOAD_MIN - 1));
    expect_rejected(1'b1, 4'd1, PORT_REG_PAYLOAD, 32'(R + 1));
    expect_rejected(1'b1, 4'd1, PORT_REG_PAYLOAD, 32'd0);
    expect_rejected(1'b1, 4'd6, PORT_REG_MIN_WORDS, 32'(R + 1));
    expect_rejected(1'b1, 4'd6, PORT_REG_PORT_ID, 32'd6);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_ID, 32'hBA60_0001);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_STATUS, 32'd0);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'd0);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'(SCHEDULE_ENTRIES + 1));
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'(GUARD_MIN - 1));
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'd0);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'(WINDOW_MIN - 1));
    for (int dest = NUM_DEST; dest < 16; dest += 3) begin
      expect_rejected(1'b1, UNIT_TOP, schedule_address(dest, dest % 8), {27'd0, 1'b1, 4'(dest)});
    end
    expect_rejected(1'b1, UNIT_TOP, schedule_address(5, 5), {27'd0, 1'b1, 4'd15});
    register_read(UNIT_TOP, schedule_address(5, 5));
    for (int unit = 9; unit < 16; unit += 6) begin
      expect_rejected(1'b0, 4'(unit), 16'd0, '0);
      expect_rejected(1'b1, 4'(unit), 16'd1, 32'd20);
    end
    expect_rejected(1'b0, 4'd0, 16'h0006, '0);
    expect_rejected(1'b1, 4'd7, 16'h0100, 32'd1);
    expect_rejected(1'b0, 4'd3, 16'hFFFF, '0);
    expect_rejected(1'b0, UNIT_TOP, 16'h0007, '0);
    expect_rejected(1'b0, UNIT_TOP, 16'h000F, '0);
    expect_rejected(1'b0, UNIT_TOP, 16'h0020, '0);
    expect_rejected(1'b1, UNIT_TOP, 16'h01FF, 32'd1);
    expect_rejected(1'b0, UNIT_TOP, 16'h0400, '0);
    expect_rejected(1'b1, UNIT_TOP, 16'h8000, 32'd1);

    // a request for a station further on, and a response, pass through two cycles later
    if (ring_received.size() > 0) fail("unexpected ring frame");
    ring_send(ring_frame(1'b0, 3, 1'b1, 4'd2, PORT_REG_PAYLOAD, 32'd20), 8);
    sent = ring_sent_last - 7;
    ring_wait_frame(ring_sent_last + 12, got, frame);
    if (!got || frame.first_cycle != sent + 2 || frame.bytes != ring_frame(1'b0, 2, 1'b1, 4'd2, PORT_REG_PAYLOAD, 32'd20)) begin
      fail($sformatf("forwarded request %h at %0d, sent at %0d", frame.bytes, frame.first_cycle, sent));
    end
    ring_send({32'h1122_3344, 16'h0005, 8'h21, 8'h80}, 8);
    sent = ring_sent_last - 7;
    ring_wait_frame(ring_sent_last + 12, got, frame);
    if (!got || frame.first_cycle != sent + 2 || frame.bytes != {32'h1122_3344, 16'h0005, 8'h21, 8'h80}) begin
      fail($sformatf("forwarded response %h at %0d, sent at %0d", frame.bytes, frame.first_cycle, sent));
    end
    ring_send({32'h0, 16'h0000, 8'h08, 8'h7F}, 8);
    sent = ring_sent_last - 7;
    ring_wait_frame(ring_sent_last + 12, got, frame);
    if (!got || frame.first_cycle != sent + 2 || frame.bytes != {32'h0, 16'h0000, 8'h08, 8'h7E}) begin
      fail($sformatf("forwarded request %h at %0d, sent at %0d", frame.bytes, frame.first_cycle, sent));
    end
    register_read(4'd2, PORT_REG_PAYLOAD);

    // a forwarded frame leaves as far as it came, and bytes after the eighth are ignored
    ring_send(ring_frame(1'b0, 2, 1'b0, 4'd1, PORT_REG_PORT_ID, 32'h5555_AAAA), 5);
    sent = ring_send_first;
    expected = ring_frame(1'b0, 1, 1'b0, 4'd1, PORT_REG_PORT_ID, 32'h5555_AAAA);
    ring_wait_frame(sent + 14, got, frame);
    if (!got || frame.first_cycle != sent + 2 || frame.count != 5 || frame.bytes[39:0] != expected[39:0]) begin
      fail($sformatf("cut forwarded frame %h of %0d bytes at %0d, sent at %0d", frame.bytes, frame.count, frame.first_cycle, sent));
    end
    ring_send(ring_frame(1'b0, 1, 1'b1, 4'd4, PORT_REG_MIN_WORDS, 32'd3), 10);
    sent = ring_send_first;
    ring_wait_frame(sent + 16, got, frame);
    if (!got || frame.first_cycle != sent + 2 || frame.count != 8 ||
        frame.bytes != ring_frame(1'b0, 0, 1'b1, 4'd4, PORT_REG_MIN_WORDS, 32'd3)) begin
      fail($sformatf("long forwarded frame %h of %0d bytes at %0d, sent at %0d", frame.bytes, frame.count, frame.first_cycle, sent));
    end
    wait_ring(2);
    request_length = 10;
    register_write(4'd4, PORT_REG_MIN_WORDS, 32'd5);
    request_length = 8;
    register_read(4'd4, PORT_REG_MIN_WORDS);

    // a cut request, and a request sent while another is executing, are both discarded
    ring_send(ring_frame(1'b0, 0, 1'b1, 4'd2, PORT_REG_MIN_WORDS, 32'd9), 5);
    wait_ring(70);
    if (ring_received.size() > 0) fail("cut request answered");
    ring_received.delete();
    register_read(4'd2, PORT_REG_MIN_WORDS);
    frame_agent_bytes = ring_frame(1'b0, 0, 1'b1, 4'd2, PORT_REG_MIN_WORDS, 32'd11);
    frame_agent_delay = 10;
    frame_agent_frame = ring_sends + 1;
    ring_access(1'b0, UNIT_TOP, TOP_REG_ID, '0, status, read_data, answered);
    wait_agents();
    if (status != STATUS_OK || read_data != BLOCK_ID) fail("access with a second frame behind it");
    wait_ring(70);
    if (ring_received.size() > 0) fail("a request sent during an access was answered");
    ring_received.delete();
    register_read(4'd2, PORT_REG_MIN_WORDS);

    // timer registers while the timer runs
    set_timing(8, 40, 1);
    write_rotation(1, 8'b0000_1111, NUM_DEST);
    register_read(UNIT_TOP, TOP_REG_STATUS);
    start_timer(4, 1'b1);
    register_read(UNIT_TOP, TOP_REG_STATUS);
    register_read(UNIT_TOP, TOP_REG_CONTROL);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_SCHEDULE_LENGTH, 32'd3);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_GUARD_CYCLES, 32'd9);
    expect_rejected(1'b1, UNIT_TOP, TOP_REG_WINDOW_CYCLES, 32'd50);
    register_read(UNIT_TOP, TOP_REG_GUARD_CYCLES);
    register_write(UNIT_TOP, schedule_address(40, 1), {27'd0, 1'b1, 4'd1});
    for (int port = 0; port < NUM_PORTS; port++) set_generator(8'(1 << port), scheduled_dests(port), 6);
    wait_core(800);
    stop_traffic();
    wait_drained(20000);
    for (int port = 0; port < NUM_PORTS; port += 3) check_top_counters(port);
  endtask

  task automatic test_full_regions();
    packet_t packet;

    // Every port drains every destination once per rotation, at its own payload and minimum. A payload
    // of at most R - 3 leaves room for the first two bursts below and a packet of the whole payload.
    set_timing(8, WINDOW_MIN, NUM_DEST);
    write_rotation(NUM_DEST, '1, NUM_DEST);
    for (int port = 0; port < NUM_PORTS; port++) begin
      register_write(4'(port), PORT_REG_PAYLOAD, 32'(PAYLOAD_MIN + (3 * port + seed) % (R - 2 - PAYLOAD_MIN)));
      register_write(4'(port), PORT_REG_MIN_WORDS, 32'(3 + (7 * port + seed) % (R - 3)));
    end
    start_timer(4, 1'b1);

    // One good word and a bad packet that claims the whole payload, four times to every destination.
    // Each bad packet closes the burst before it and is then released, so the queue reaches three, the
    // fourth waits for the queue, and the slots pop the queue with no push beside them. The second burst
    // holds two one-word packets, so that a queue entry taken from the wrong place shows in the header.
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int step = 0; step < NUM_DEST; step++) begin
        int dest;
        dest = (port + step) % NUM_DEST;
        for (int round = 0; round < 4; round++) begin
          send_good(port, dest, 64 - random_range(0, 63));
          if (round == 1) send_good(port, dest, 64 - random_range(0, 63));
          packet = make_packet(dest, 64 * model.payload[port] - random_range(0, 63));
          packet.beats = 2;
          send_packet(port, packet);
        end
        send_good(port, dest, 64);
      end
    end
    wait_sources_idle(40000);

    // seven one-word packets, then a payload less two and seven words: two early closes while the first
    // burst waits
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int round = 0; round < 2; round++) begin
        int dest;
        dest = (port + 3 * round) % NUM_DEST;
        for (int count = 0; count < 7; count++) send_good(port, dest, 64);
        send_good(port, dest, 64 * (model.payload[port] - 2));
        send_good(port, dest, 7 * 64 - 5);
        for (int count = 0; count < 4; count++) send_good(port, dest, 64 * random_range(1, 6));
      end
    end
    wait_sources_idle(20000);

    // short and long packets to every destination with no gaps, so that every region fills, wraps and
    // waits while later words of the region are rewritten
    generator_alternate = 1'b1;
    generator_burst_max = 40;
    generator_gap_max = 0;
    set_generator('1, '1, R);
    wait_core(traffic_cycles > 0 ? traffic_cycles : 8000);
    stop_traffic();
    wait_drained(40000);
    generator_alternate = 1'b0;

    // One-word packets up to the payload to each destination, sent just after its slot, so that one
    // open burst counts up to 22 packets before its next announce seals it
    for (int entry = 0; entry < NUM_DEST; entry++) begin
      wait_slot_cycle(model.guard_cycles + 4, entry);
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int count = 0; count < model.payload[port]; count++) begin
          send_good(port, (port + entry) % NUM_DEST, 64 - random_range(0, 63));
        end
      end
    end
    wait_drained(20000);

    // Every region filled to its last word from a chosen oldest word, 3 (NUM_DEST p + d) mod R, so that
    // each word of a region is the oldest of three or four regions. The tails are moved there first.
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DEST; dest++) begin
        int move;
        move = (3 * (NUM_DEST * port + dest) - model.tail[port][dest] + R) % R;
        while (move > 0) begin
          int words;
          words = (move > model.payload[port]) ? model.payload[port] : move;
          send_good(port, dest, 64 * words - random_range(0, 63));
          move -= words;
        end
      end
    end
    wait_drained(20000);

    // Each fill starts after its destination's slot and alternates two-word and one-word packets, so
    // that neighbouring words carry different tags. The oversize packet behind it is dropped while the
    // region is full, and its second beat is addressed to the word after the tail, which holds data.
    for (int entry = 0; entry < NUM_DEST; entry++) begin
      wait_slot_cycle(model.guard_cycles + 4, entry);
      for (int port = 0; port < NUM_PORTS; port++) begin
        int dest;
        dest = (port + entry) % NUM_DEST;
        for (int count = 0; count < R / 3; count++) begin
          send_good(port, dest, 128 - random_range(0, 63));
          send_good(port, dest, 64 - random_range(0, 63));
        end
        for (int count = 3 * (R / 3); count < R; count++) send_good(port, dest, 64 - random_range(0, 63));
        packet = make_packet(dest, 64 * (model.payload[port] + 1));
        packet.beats = 2;
        send_packet(port, packet);
      end
    end
    wait_drained(20000);

    for (int port = 0; port < NUM_PORTS; port++) begin
      $display("port %0d: %0d stalls, region use up to %0d", port, model.stall_cycles[port], model.max_used[port]);
      if (model.stall_cycles[port] == 0) fail($sformatf("port %0d never waited for room", port));
      check_top_counters(port);
    end
    if (model.case_count[7] == 0) fail("no packet waited for a full queue");
  endtask

  function automatic void pulse_at(longint at_cycle);
    if (at_cycle <= core_cycle) fail("pulse placed in the past");
    sync_extra.push_back(at_cycle);
  endfunction

  // a pulse that the timer sees, one cycle after it, in the given slot cycle
  task automatic pulse_when(int slot_cycle);
    int total;
    total = model.guard_cycles + model.window_cycles;
    wait_slot_cycle((slot_cycle + total - 2) % total, -1);
    pulse_at(core_cycle + 1);
    wait_core(2);
  endtask

  // a pulse that the timer sees in the last cycle of the slot that a realignment finishes
  task automatic pulse_when_finishing();
    longint deadline;
    deadline = core_cycle + 10000;
    while (!(model.timer_mode == model.TIMER_FINISHING && model.run_cycle == int'(slot_length()) - 3) &&
           core_cycle < deadline) begin
      @(negedge clk_core);
    end
    if (core_cycle >= deadline) fail("realignment never reached the end of its slot");
    pulse_at(core_cycle + 1);
    wait_core(2);
  endtask

  task automatic test_ts_sync();
    longint period;
    set_timing(8, 40, 4);
    write_rotation(4, '1, NUM_DEST);
    start_timer(3, 1'b1);
    period = sync_period;
    tokens_on = 1'b1;
    token_fill = 12;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int dest = 0; dest < NUM_DEST; dest++) tokens[port][dest] = token_fill;
      set_generator(8'(1 << port), scheduled_dests(port), 8);
    end
    wait_core(2 * period);
    sync_cycle = NEVER;

    // mid-slot, disagreeing
    pulse_when(20);
    wait_core(period + 50);

    // twice in one slot
    pulse_when(5);
    wait_core(25);
    pulse_when(31);
    wait_core(period);

    // in two consecutive cycles
    wait_slot_cycle(12, -1);
    pulse_at(core_cycle + 1);
    pulse_at(core_cycle + 2);
    wait_core(period);

    // in the guard, before the start of the slot
    pulse_when(3);
    wait_core(period);

    // seen in the last cycle of a slot
    pulse_when(int'(slot_length()) - 1);
    wait_core(period);

    // again in the last cycle of a slot, but of the slot that a realignment finishes
    pulse_when(20);
    pulse_when_finishing();
    wait_core(period);

    // while the running count waits for the phase count
    pulse_when(30);
    while (model.timer_mode != model.TIMER_IDLE) @(negedge clk_core);
    wait_core(3);
    pulse_at(core_cycle + 1);
    wait_core(period + 20);

    // a periodic ts_sync one cycle slower, then one cycle faster, than the timer
    sync_period = period + 1;
    sync_cycle = core_cycle + 7;
    wait_core(5 * period);
    sync_period = period - 1;
    wait_core(4 * period);
    sync_period = period;
    wait_core(2 * period);
    pulse_when(17);
    wait_core(period);

    stop_traffic();
    wait_drained(20000);
    register_read(UNIT_TOP, TOP_REG_SYNC_MISMATCHES);

    // With one entry every slot is the last of the schedule, so a pulse at the end of any running slot
    // agrees, but one at the end of a slot that a realignment finishes is still counted.
    register_write(UNIT_TOP, TOP_REG_CONTROL, 32'd0);
    timer_on = 1'b0;
    set_timing(8, 40, 1);
    start_timer(3, 1'b0);
    wait_core(2 * slot_length());
    pulse_when(int'(slot_length()) - 1);
    pulse_when(20);
    pulse_when_finishing();
    wait_core(2 * slot_length());
    register_read(UNIT_TOP, TOP_REG_SYNC_MISMATCHES);
    register_read(UNIT_TOP, TOP_REG_STATUS);
    check_top_counters(0);
  endtask

  task automatic test_schedule();
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;

    // one entry, shortest guard and window
    set_timing(GUARD_MIN, WINDOW_MIN, 1);
    for (int port = 0; port < NUM_PORTS; port++) begin
      register_write(UNIT_TOP, schedule_address(0, port), {27'd0, 1'b1, 4'((port * 3) % NUM_DEST)});
    end
    register_write(4'd1, PORT_REG_MIN_WORDS, 32'(R));
    register_write(4'd2, PORT_REG_MIN_WORDS, 32'd3);
    start_timer(5, 1'b1);
    for (int port = 0; port < NUM_PORTS; port++) set_generator(8'(1 << port), scheduled_dests(port), 8);
    generator_gap_max = 20;
    wait_core(1500);
    stop_traffic();
    wait_drained(20000);
    check_top_counters(1);

    // 64 entries, mostly empty, and entries with the valid bit clear
    core_reset(64);
    first_access_after_core_reset();
    set_timing(8, WINDOW_MIN, SCHEDULE_ENTRIES);
    for (int port = 0; port < NUM_PORTS; port += 2) begin
      register_write(UNIT_TOP, schedule_address(0, port), {27'd0, 1'b1, 4'd0});
      register_write(UNIT_TOP, schedule_address(31, port), {27'd0, 1'b1, 4'd1});
      register_write(UNIT_TOP, schedule_address(63, port), {27'd0, 1'b1, 4'd2});
      register_write(UNIT_TOP, schedule_address(10, port), {27'd0, 1'b0, 4'd3});
      register_write(UNIT_TOP, schedule_address(11, port + 1), {27'd0, 1'b0, 4'd0});
      set_generator(8'(1 << port), NUM_DEST'(4'b1111), 6);
    end
    start_timer(3, 1'b1);
    wait_core(3000);
    generators_off();
    flush_queues();
    core_reset(64);
    first_access_after_core_reset();

    // a write to the entry of the slot in progress takes effect at the next slot
    set_timing(8, 1500, 1);
    register_write(UNIT_TOP, schedule_address(0, 0), {27'd0, 1'b1, 4'd0});
    register_write(UNIT_TOP, schedule_address(0, 3), {27'd0, 1'b1, 4'd2});
    start_timer(2, 1'b1);
    set_generator(8'b0000_1001, 8'b0000_0111, 4);
    generator_gap_max = 60;
    for (int round = 0; round < 3; round++) begin
      longint written;
      wait_slot_cycle(2, 0);
      written = core_cycle;
      register_write(UNIT_TOP, schedule_address(0, 0), {27'd0, 1'b1, 4'((round + 1) % 3)});
      register_write(UNIT_TOP, schedule_address(0, 3), {27'd0, round[0], 4'(round % 3)});
      if (model.run_cycle < 2 || core_cycle - written > 1400) fail("schedule write not inside one slot");
    end
    wait_slot_cycle(5, 0);
    generators_off();
    flush_queues();

    // the enable bit cleared after a slot start, and ts_sync then ignored and not counted
    sync_cycle = NEVER;
    register_write(UNIT_TOP, TOP_REG_CONTROL, 32'd0);
    timer_on = 1'b0;
    pulse_at(core_cycle + 3);
    pulse_at(core_cycle + 60);
    wait_core(100);
    register_read(UNIT_TOP, TOP_REG_SYNC_MISMATCHES);
    register_read(UNIT_TOP, TOP_REG_STATUS);

    // set again, the timer waits for a first ts_sync, and the sequence numbers carry on
    start_timer(300, 1'b0);
    register_read(UNIT_TOP, TOP_REG_STATUS);
    send_good(0, int'(model.schedule[0][0][3:0]), 300);
    wait_core(1800);
    ring_access(1'b0, UNIT_TOP, schedule_address(0, 0), '0, status, read_data, answered);
    if (status != STATUS_OK || read_data[4] != 1'b1) fail("schedule entry read back");
    check_top_counters(0);
    check_top_counters(3);
  endtask

  task automatic test_random();
    int guard;
    int window;
    int length;
    int checked;
    guard = random_range(GUARD_MIN, 16);
    window = random_range(WINDOW_MIN, 60);
    for (int port = 0; port < NUM_PORTS; port += 2) begin
      int payload;
      int minimum;
      payload = random_range(PAYLOAD_MIN, R);
      minimum = (random_range(0, 2) == 0) ? 0 : random_range(1, R);
      if (payload != R) register_write(4'(port), PORT_REG_PAYLOAD, 32'(payload));
      if (minimum != 0) register_write(4'(port + 1), PORT_REG_MIN_WORDS, 32'(minimum));
    end
    length = random_range(3, 4);
    set_timing(guard, window, length);
    write_rotation(3, '1, NUM_DEST);
    if (length > 3) begin
      for (int port = 0; port < NUM_PORTS; port += 3) begin
        register_write(UNIT_TOP, schedule_address(3, port), {27'd0, random_range(0, 1) == 1, 4'(random_range(0, NUM_DEST - 1))});
      end
    end
    start_timer(random_range(2, 40), 1'b1);
    generator_burst_max = random_range(2, 12);
    generator_gap_max = random_range(0, 80);
    generator_error_percent = 4;
    generator_oversize_percent = 2;
    generator_pause_percent = 15;
    for (int port = 0; port < NUM_PORTS; port++) set_generator(8'(1 << port), scheduled_dests(port), model.payload[port]);
    wait_core(traffic_cycles > 0 ? traffic_cycles : 4000);
    stop_traffic();
    wait_drained(40000);
    checked = random_range(0, NUM_PORTS - 1);
    check_port_counters(checked);
    check_top_counters(checked);
    check_top_counters((checked + 5) % NUM_PORTS);
  endtask

  // run settings, read by whichever process starts first
  logic settings_read = 1'b0;

  function automatic void read_settings();
    int period_ps;
    int value;
    if (settings_read) return;
    settings_read = 1'b1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("cycles=%d", value)) traffic_cycles = value;
    if ($test$plusargs("ring_log")) ring_log = 1'b1;
    if ($test$plusargs("keep_going")) keep_going = 1'b1;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int warm = 0; warm < 4; warm++) value = int'(random32());

    // the ring clock starts at a phase that depends on the seed and is no multiple of the core period
    ring_phase_ps = 1000 + int'(random32() % 32'd8000);
    if (ring_phase_ps % period_ps == 0) ring_phase_ps += 137;
  endfunction

  initial begin
    read_settings();
    forever begin
      #(real'(core_low_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    read_settings();
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  initial begin
    read_settings();
    for (int port = 0; port < NUM_PORTS; port++) begin
      source_busy[port] = 1'b0;
      source_beat[port] = 0;
      source_wait[port] = 0;
      source_transfer[port] = 1'b0;
      generator_on[port] = 1'b0;
      generator_dests[port] = '0;
      generator_max_words[port] = 1;
      burst_left[port] = 0;
      next_dest[port] = 0;
      ingress_room_cycles[port] = 0;
      ingress_room_transfers[port] = 0;
      ingress_transfers[port] = 0;
      ingress_bytes[port] = 0;
      egress_frame_cycles[port] = 0;
      egress_words[port] = 0;
      egress_bytes[port] = 0;
      in_frame[port] = 1'b0;
      frame_words[port] = 0;
      frame_pads[port] = 0;
      frame_packets[port] = 0;
      frame_index[port] = 0;
      frame_eops[port] = 0;
      frame_crc[port] = '0;
      for (int dest = 0; dest < NUM_DEST; dest++) begin
        tokens[port][dest] = 0;
        short_left[port][dest] = 0;
      end
    end
    ring_current.bytes = '0;
    ring_current.count = 0;
    ring_current.first_cycle = 0;
    build_crc_table();
    $display("run %s seed %0d: core period %0d ps, ring phase %0d ps", test_name, seed, core_high_ps + core_low_ps,
             ring_phase_ps);

    // Both resets at their shortest from power-up, 64 core and 8 ring samples. The design's assertions
    // are held off until then, because from a random start they would judge state that no reset has set.
    $assertoff;
    wait_core(63);
    core_reset_release();
    while (ring_cycle < 7) @(negedge clk_ring);
    ring_reset_release();
    ring_check_on = 1'b1;
    wait_core_ready();
    $asserton;
    wait_core(2);

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "errors": test_errors();
      "registers": test_registers();
      "full_regions": test_full_regions();
      "ts_sync": test_ts_sync();
      "schedule": test_schedule();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    print_figures();
    end_run("");
  end

endmodule
