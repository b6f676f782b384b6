// Reference model of bag_top at its core-domain ports, written from the Shangqiu-BAG interface.
// It runs on clk_core beside the block, sees the same ingress beats, ts_sync and core reset pin, and
// gives the expected tready and egress outputs of every cycle. Register values reach it from the
// testbench once a ring write has completed, so the testbench keeps such writes away from live traffic.
module bag_model
  import bag_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic [NUM_PORTS-1:0][511:0] ig_tdata,
  input  logic [NUM_PORTS-1:0][63:0]  ig_tkeep,
  input  logic [NUM_PORTS-1:0][17:0]  ig_tuser,
  input  logic [NUM_PORTS-1:0]        ig_tvalid,
  input  logic [NUM_PORTS-1:0]        ig_tlast,
  input  logic                        ts_sync,
  output logic [NUM_PORTS-1:0]        ig_tready,
  output logic [NUM_PORTS-1:0][511:0] eg_data,
  output logic [NUM_PORTS-1:0]        eg_valid,
  output logic [NUM_PORTS-1:0]        eg_sob,
  output logic [NUM_PORTS-1:0]        eg_eob,
  output logic [NUM_PORTS-1:0]        eg_eop,
  output logic [NUM_PORTS-1:0][5:0]   eg_mty
);

  localparam int R = REGION_WORDS;
  localparam int FRAME_WORDS = REGION_WORDS + 2;

  localparam int TIMER_STOPPED = 0;
  localparam int TIMER_WAITING = 1;
  localparam int TIMER_RUNNING = 2;
  localparam int TIMER_FINISHING = 3;
  localparam int TIMER_IDLE = 4;

  // cycle count and core reset
  longint cycle = 0;
  logic [3:0] reset_pipe = 4'b1111;
  logic in_reset = 1'b1;

  // registers
  int payload [NUM_PORTS];
  int min_words [NUM_PORTS];
  logic [31:0] oversize_errors [NUM_PORTS];
  logic [31:0] dest_errors [NUM_PORTS];
  logic [31:0] length_errors [NUM_PORTS];
  logic [31:0] pad_words [NUM_PORTS];
  logic [31:0] early_closes [NUM_PORTS];
  logic [31:0] sync_mismatches;
  logic timer_enable;
  int schedule_length;
  int guard_cycles;
  int window_cycles;
  logic [4:0] schedule [SCHEDULE_ENTRIES][NUM_PORTS];

  // input buffer
  logic [511:0] held_data [NUM_PORTS][2];
  logic [63:0] held_keep [NUM_PORTS][2];
  logic [17:0] held_user [NUM_PORTS][2];
  logic held_last [NUM_PORTS][2];
  int held_count [NUM_PORTS];

  // packet in progress
  logic in_packet [NUM_PORTS];
  logic admitted [NUM_PORTS];
  logic packet_good [NUM_PORTS];
  int packet_dest [NUM_PORTS];
  int packet_words [NUM_PORTS];
  int packet_length [NUM_PORTS];
  int packet_beat [NUM_PORTS];
  int packet_start [NUM_PORTS];

  // regions, open bursts and sealed-burst queues
  logic [511:0] region_data [NUM_PORTS][NUM_DEST][R];
  logic region_eop [NUM_PORTS][NUM_DEST][R];
  logic [5:0] region_mty [NUM_PORTS][NUM_DEST][R];
  int tail [NUM_PORTS][NUM_DEST];
  int open_start [NUM_PORTS][NUM_DEST];
  int open_len [NUM_PORTS][NUM_DEST];
  int open_packets [NUM_PORTS][NUM_DEST];
  int used [NUM_PORTS][NUM_DEST];
  int queue_count [NUM_PORTS][NUM_DEST];
  int queue_start [NUM_PORTS][NUM_DEST][QUEUE_DEPTH];
  int queue_len [NUM_PORTS][NUM_DEST][QUEUE_DEPTH];
  int queue_packets [NUM_PORTS][NUM_DEST][QUEUE_DEPTH];

  // Frames on egress, two per port because a frame can be taken while the one before still leaves
  logic [511:0] frame_data [NUM_PORTS][2][FRAME_WORDS];
  logic frame_sob [NUM_PORTS][2][FRAME_WORDS];
  logic frame_eob [NUM_PORTS][2][FRAME_WORDS];
  logic frame_eop [NUM_PORTS][2][FRAME_WORDS];
  logic [5:0] frame_mty [NUM_PORTS][2][FRAME_WORDS];
  longint frame_first [NUM_PORTS][2];
  int frame_length [NUM_PORTS][2];
  int frame_newest [NUM_PORTS];

  // pending releases
  logic release_pending [NUM_PORTS];
  longint release_cycle [NUM_PORTS];
  int release_dest [NUM_PORTS];
  int release_words [NUM_PORTS];

  // slot timer and slot broadcast
  int timer_mode;
  int run_entry;
  int run_cycle;
  int phase_entry;
  int phase_cycle;
  logic sync_seen;
  logic top_announce;
  logic top_start;
  logic [4:0] slot_entry [NUM_PORTS];
  logic [1:0] announce_pipe;
  logic [1:0] start_pipe;
  logic [4:0] announce_entry [2][NUM_PORTS];
  logic [4:0] start_entry [2][NUM_PORTS];
  logic [15:0] slot_sequence;

  // event counts for the testbench
  longint stall_cycles [NUM_PORTS];
  int max_used [NUM_PORTS];
  localparam int CASES = 12;
  longint case_count [CASES];
  string case_name [CASES] = '{"early close", "announce seal", "announce seal lost to an early close",
                               "announce seal with a commit", "announce seal with an admission",
                               "drain with an early close", "wait for room", "wait for the queue",
                               "length error release", "frame with pads", "valid slot with no burst",
                               "idle timer cycle"};

  logic [31:0] crc_table [256];

  initial begin
    for (int value = 0; value < 256; value++) begin
      logic [31:0] entry;
      entry = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        entry = entry[0] ? ((entry >> 1) ^ 32'hEDB88320) : (entry >> 1);
      end
      crc_table[value] = entry;
    end
    reset_state();
    reset_registers();
    for (int port = 0; port < NUM_PORTS; port++) begin
      stall_cycles[port] = 0;
      max_used[port] = 0;
    end
    for (int index = 0; index < CASES; index++) case_count[index] = 0;
    drive_outputs();
  end

  // CRC-32 of IEEE 802.3, byte 0 of the word first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [511:0] word);
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ word[8*byte_index +: 8])];
    end
    return crc;
  endfunction

  function automatic logic [63:0] last_keep(int length);
    int bytes;
    bytes = length - 64 * ((length + 63) / 64 - 1);
    return (bytes == 64) ? {64{1'b1}} : ((64'd1 << bytes) - 64'd1);
  endfunction

  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      mask[8*byte_index +: 8] = {8{keep[byte_index]}};
    end
    return mask;
  endfunction

  function automatic void reset_registers();
    for (int port = 0; port < NUM_PORTS; port++) begin
      payload[port] = R;
      min_words[port] = 0;
      oversize_errors[port] = '0;
      dest_errors[port] = '0;
      length_errors[port] = '0;
      pad_words[port] = '0;
      early_closes[port] = '0;
    end
    sync_mismatches = '0;
    timer_enable = 1'b0;
    schedule_length = SCHEDULE_ENTRIES;
    guard_cycles = 8;
    window_cycles = 64;
    for (int entry = 0; entry < SCHEDULE_ENTRIES; entry++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        schedule[entry][port] = '0;
      end
    end
  endfunction

  function automatic void reset_state();
    for (int port = 0; port < NUM_PORTS; port++) begin
      held_count[port] = 0;
      for (int slot = 0; slot < 2; slot++) begin
        held_data[port][slot] = '0;
        held_keep[port][slot] = '0;
        held_user[port][slot] = '0;
        held_last[port][slot] = 1'b0;
      end
      in_packet[port] = 1'b0;
      admitted[port] = 1'b0;
      packet_good[port] = 1'b0;
      packet_dest[port] = 0;
      packet_words[port] = 0;
      packet_length[port] = 0;
      packet_beat[port] = 0;
      packet_start[port] = 0;
      for (int dest = 0; dest < NUM_DEST; dest++) begin
        tail[port][dest] = 0;
        open_start[port][dest] = 0;
        open_len[port][dest] = 0;
        open_packets[port][dest] = 0;
        used[port][dest] = 0;
        queue_count[port][dest] = 0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
          queue_start[port][dest][index] = 0;
          queue_len[port][dest][index] = 0;
          queue_packets[port][dest][index] = 0;
        end
      end
      frame_first[port][0] = 0;
      frame_length[port][0] = 0;
      frame_first[port][1] = 0;
      frame_length[port][1] = 0;
      frame_newest[port] = 0;
      release_pending[port] = 1'b0;
      release_cycle[port] = 0;
      release_dest[port] = 0;
      release_words[port] = 0;
      slot_entry[port] = '0;
      announce_entry[0][port] = '0;
      announce_entry[1][port] = '0;
      start_entry[0][port] = '0;
      start_entry[1][port] = '0;
    end
    timer_mode = TIMER_STOPPED;
    run_entry = 0;
    run_cycle = 0;
    phase_entry = 0;
    phase_cycle = 0;
    sync_seen = 1'b0;
    top_announce = 1'b0;
    top_start = 1'b0;
    announce_pipe = '0;
    start_pipe = '0;
    slot_sequence = '0;
  endfunction

  // sealed-burst queue
  function automatic void queue_push(int port, int dest, int start, int length, int packets);
    int index;
    index = queue_count[port][dest];
    if (index >= QUEUE_DEPTH) begin
      $display("MODEL ERROR cycle %0d port %0d dest %0d: sealed-burst queue overflow", cycle, port, dest);
      return;
    end
    queue_start[port][dest][index] = start;
    queue_len[port][dest][index] = length;
    queue_packets[port][dest][index] = packets;
    queue_count[port][dest] = index + 1;
  endfunction

  function automatic void queue_pop(int port, int dest);
    for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
      queue_start[port][dest][index] = queue_start[port][dest][index + 1];
      queue_len[port][dest][index] = queue_len[port][dest][index + 1];
      queue_packets[port][dest][index] = queue_packets[port][dest][index + 1];
    end
    queue_count[port][dest] = queue_count[port][dest] - 1;
  endfunction

  function automatic void seal_open(int port, int dest);
    queue_push(port, dest, open_start[port][dest], open_len[port][dest], open_packets[port][dest]);
    open_len[port][dest] = 0;
    open_packets[port][dest] = 0;
  endfunction

  // frame of the oldest sealed burst, header on the pins five cycles later
  function automatic void start_frame(int port, int dest);
    int start;
    int words;
    int packets;
    int pads;
    logic [31:0] crc;
    logic [511:0] header;
    int index;
    int buffer;

    start = queue_start[port][dest][0];
    words = queue_len[port][dest][0];
    packets = queue_packets[port][dest][0];
    queue_pop(port, dest);
    pads = (min_words[port] > words) ? min_words[port] - words : 0;
    pad_words[port] = pad_words[port] + 32'(pads);
    if (pads > 0) case_count[9]++;

    if (cycle + 5 < frame_first[port][frame_newest[port]] + frame_length[port][frame_newest[port]]) begin
      $display("MODEL ERROR cycle %0d port %0d: frame starts over the previous frame", cycle, port);
    end
    buffer = 1 - frame_newest[port];
    frame_newest[port] = buffer;

    header = '0;
    header[2:0] = 3'(port);
    header[11:8] = 4'(dest);
    header[31:16] = slot_sequence;
    header[37:32] = 6'(words);
    header[45:40] = 6'(packets);
    header[53:48] = 6'(pads);
    frame_data[port][buffer][0] = header;
    frame_sob[port][buffer][0] = 1'b1;
    frame_eob[port][buffer][0] = 1'b0;
    frame_eop[port][buffer][0] = 1'b0;
    frame_mty[port][buffer][0] = '0;

    crc = 32'hFFFFFFFF;
    index = 1;
    for (int word = 0; word < words; word++) begin
      int address;
      address = (start + word) % R;
      frame_data[port][buffer][index] = region_data[port][dest][address];
      frame_sob[port][buffer][index] = 1'b0;
      frame_eob[port][buffer][index] = 1'b0;
      frame_eop[port][buffer][index] = region_eop[port][dest][address];
      frame_mty[port][buffer][index] = region_mty[port][dest][address];
      crc = crc_update(crc, region_data[port][dest][address]);
      index++;
    end
    for (int pad = 0; pad < pads; pad++) begin
      frame_data[port][buffer][index] = '0;
      frame_sob[port][buffer][index] = 1'b0;
      frame_eob[port][buffer][index] = 1'b0;
      frame_eop[port][buffer][index] = 1'b0;
      frame_mty[port][buffer][index] = '0;
      index++;
    end
    frame_data[port][buffer][index] = {480'd0, ~crc};
    frame_sob[port][buffer][index] = 1'b0;
    frame_eob[port][buffer][index] = 1'b1;
    frame_eop[port][buffer][index] = 1'b0;
    frame_mty[port][buffer][index] = '0;
    frame_first[port][buffer] = cycle + 5;
    frame_length[port][buffer] = index + 1;

    // the words leave used for the checks of cycle s+n+3, this being cycle s+2
    release_pending[port] = 1'b1;
    release_cycle[port] = cycle + longint'(words);
    release_dest[port] = dest;
    release_words[port] = words;
  endfunction

  // one cycle of a port's packer, drain and seal logic
  function automatic void port_step(int port, logic announce, logic [4:0] announce_slot, logic start,
                                    logic [4:0] start_slot);
    int used_then [NUM_DEST];
    int queue_then [NUM_DEST];
    int early_dest;
    int drained_dest;
    int admitted_dest;
    int committed_dest;
    logic take;
    logic transfer;

    for (int dest = 0; dest < NUM_DEST; dest++) begin
      used_then[dest] = used[port][dest];
      queue_then[dest] = queue_count[port][dest];
    end
    early_dest = -1;
    drained_dest = -1;
    admitted_dest = -1;
    committed_dest = -1;
    take = 1'b0;
    transfer = ig_tvalid[port] && (held_count[port] < 2);

    // drain of the oldest sealed burst
    if (start && start_slot[4] && int'(start_slot[3:0]) < NUM_DEST) begin
      if (queue_then[start_slot[3:0]] > 0) begin
        start_frame(port, int'(start_slot[3:0]));
        drained_dest = int'(start_slot[3:0]);
      end else begin
        case_count[10]++;
      end
    end

    // oldest held beat
    if (held_count[port] > 0) begin
      logic [511:0] data;
      logic [63:0] keep;
      logic [17:0] user;
      logic last;
      data = held_data[port][0];
      keep = held_keep[port][0];
      user = held_user[port][0];
      last = held_last[port][0];

      if (!in_packet[port]) begin
        int dest;
        int length;
        int words;
        dest = int'(user[3:0]);
        length = int'(user[17:4]);
        words = (length + 63) / 64;
        if (dest >= NUM_DEST) begin
          dest_errors[port] = dest_errors[port] + 1;
          admitted[port] = 1'b0;
          take = 1'b1;
        end else if (length == 0) begin
          length_errors[port] = length_errors[port] + 1;
          admitted[port] = 1'b0;
          take = 1'b1;
        end else if (words > payload[port]) begin
          oversize_errors[port] = oversize_errors[port] + 1;
          admitted[port] = 1'b0;
          take = 1'b1;
        end else begin
          logic seal_needed;
          seal_needed = (open_len[port][dest] > 0) && (open_len[port][dest] + words > payload[port]);
          if ((words <= R - used_then[dest]) && (!seal_needed || queue_then[dest] < QUEUE_DEPTH)) begin
            used[port][dest] = used[port][dest] + words;
            if (seal_needed) begin
              seal_open(port, dest);
              early_closes[port] = early_closes[port] + 1;
              early_dest = dest;
              case_count[0]++;
              if (drained_dest == dest) case_count[5]++;
            end
            admitted_dest = dest;
            admitted[port] = 1'b1;
            packet_good[port] = 1'b1;
            packet_dest[port] = dest;
            packet_words[port] = words;
            packet_length[port] = length;
            packet_start[port] = tail[port][dest];
            take = 1'b1;
          end else begin
            stall_cycles[port]++;
            if (words > R - used_then[dest]) case_count[6]++;
            else case_count[7]++;
          end
        end
        if (take) begin
          in_packet[port] = 1'b1;
          packet_beat[port] = 0;
        end
      end else begin
        take = 1'b1;
      end

      // store the beat and close the packet on tlast
      if (take) begin
        if (admitted[port]) begin
          int beat;
          int dest;
          int words;
          beat = packet_beat[port];
          dest = packet_dest[port];
          words = packet_words[port];
          if (beat < words) begin
            int address;
            address = (packet_start[port] + beat) % R;
            if (beat < words - 1) begin
              if (keep != {64{1'b1}}) packet_good[port] = 1'b0;
            end else begin
              if (keep != last_keep(packet_length[port])) packet_good[port] = 1'b0;
            end
            region_data[port][dest][address] = data & keep_mask(keep);
            region_eop[port][dest][address] = (beat == words - 1);
            region_mty[port][dest][address] = (beat == words - 1) ? 6'(64 * words - packet_length[port]) : 6'd0;
          end else begin
            packet_good[port] = 1'b0;
          end
          if (last) begin
            if (packet_good[port] && beat == words - 1) begin
              if (open_len[port][dest] == 0) open_start[port][dest] = packet_start[port];
              open_len[port][dest] = open_len[port][dest] + words;
              open_packets[port][dest] = open_packets[port][dest] + 1;
              tail[port][dest] = (packet_start[port] + words) % R;
              committed_dest = dest;
            end else begin
              used[port][dest] = used[port][dest] - words;
              length_errors[port] = length_errors[port] + 1;
              case_count[8]++;
            end
          end
        end
        packet_beat[port] = packet_beat[port] + 1;
        if (last) begin
          in_packet[port] = 1'b0;
          admitted[port] = 1'b0;
        end
      end
    end

    // announce seal
    if (announce && announce_slot[4] && int'(announce_slot[3:0]) < NUM_DEST) begin
      int dest;
      dest = int'(announce_slot[3:0]);
      if (queue_then[dest] == 0 && early_dest != dest && open_len[port][dest] > 0) begin
        seal_open(port, dest);
        case_count[1]++;
        if (committed_dest == dest) case_count[3]++;
        if (admitted_dest == dest && committed_dest != dest) case_count[4]++;
      end else if (queue_then[dest] == 0 && early_dest == dest) begin
        case_count[2]++;
      end
    end

    // release at the end of a drain
    if (release_pending[port] && release_cycle[port] == cycle) begin
      used[port][release_dest[port]] = used[port][release_dest[port]] - release_words[port];
      release_pending[port] = 1'b0;
    end

    for (int dest = 0; dest < NUM_DEST; dest++) begin
      if (used[port][dest] > max_used[port]) max_used[port] = used[port][dest];
      if (used[port][dest] < 0 || used[port][dest] > R) begin
        $display("MODEL ERROR cycle %0d port %0d dest %0d: used %0d", cycle, port, dest, used[port][dest]);
      end
    end

    // input buffer
    if (take) begin
      held_data[port][0] = held_data[port][1];
      held_keep[port][0] = held_keep[port][1];
      held_user[port][0] = held_user[port][1];
      held_last[port][0] = held_last[port][1];
      held_count[port] = held_count[port] - 1;
    end
    if (transfer) begin
      held_data[port][held_count[port]] = ig_tdata[port];
      held_keep[port][held_count[port]] = ig_tkeep[port];
      held_user[port][held_count[port]] = ig_tuser[port];
      held_last[port][held_count[port]] = ig_tlast[port];
      held_count[port] = held_count[port] + 1;
    end
  endfunction

  function automatic void advance(inout int entry, inout int slot_cycle);
    if (slot_cycle + 1 >= guard_cycles + window_cycles) begin
      slot_cycle = 0;
      entry = (entry + 1 >= schedule_length) ? 0 : entry + 1;
    end else begin
      slot_cycle = slot_cycle + 1;
    end
  endfunction

  // slot timer: running count, phase count and ts_sync
  function automatic void timer_step();
    logic running;
    int slot_last;
    int next_entry;
    int next_cycle;

    running = (timer_mode == TIMER_RUNNING) || (timer_mode == TIMER_FINISHING);
    top_announce = running && (run_cycle == 0);
    top_start = running && (run_cycle == guard_cycles);
    if (top_announce) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        slot_entry[port] = schedule[run_entry][port];
      end
    end

    announce_pipe = {announce_pipe[0], top_announce};
    start_pipe = {start_pipe[0], top_start};
    for (int port = 0; port < NUM_PORTS; port++) begin
      announce_entry[1][port] = announce_entry[0][port];
      announce_entry[0][port] = slot_entry[port];
      start_entry[1][port] = start_entry[0][port];
      start_entry[0][port] = slot_entry[port];
    end

    slot_last = guard_cycles + window_cycles - 1;
    case (timer_mode)
      TIMER_WAITING: begin
        if (sync_seen) begin
          timer_mode = TIMER_RUNNING;
          run_entry = 0;
          run_cycle = 0;
          phase_entry = 0;
          phase_cycle = 0;
        end
      end
      TIMER_RUNNING: begin
        next_entry = run_entry;
        next_cycle = run_cycle;
        advance(next_entry, next_cycle);
        if (sync_seen && !(next_entry == 0 && next_cycle == 0)) begin
          sync_mismatches = sync_mismatches + 1;
          phase_entry = 0;
          phase_cycle = 0;
          if (run_cycle == slot_last) begin
            run_entry = 0;
            run_cycle = 0;
          end else begin
            run_entry = next_entry;
            run_cycle = next_cycle;
            timer_mode = TIMER_FINISHING;
          end
        end else begin
          run_entry = next_entry;
          run_cycle = next_cycle;
          phase_entry = next_entry;
          phase_cycle = next_cycle;
        end
      end
      TIMER_FINISHING, TIMER_IDLE: begin
        if (timer_mode == TIMER_IDLE) case_count[11]++;
        next_entry = phase_entry;
        next_cycle = phase_cycle;
        if (sync_seen) begin
          sync_mismatches = sync_mismatches + 1;
          next_entry = 0;
          next_cycle = 0;
        end else begin
          advance(next_entry, next_cycle);
        end
        if (timer_mode == TIMER_FINISHING && run_cycle != slot_last) begin
          run_cycle = run_cycle + 1;
        end else if (next_cycle == 0) begin
          timer_mode = TIMER_RUNNING;
          run_entry = next_entry;
          run_cycle = 0;
        end else begin
          timer_mode = TIMER_IDLE;
        end
        phase_entry = next_entry;
        phase_cycle = next_cycle;
      end
      default: begin
      end
    endcase
    sync_seen = ts_sync;
  endfunction

  function automatic void step();
    logic announce;
    logic start;
    logic [4:0] announce_slot [NUM_PORTS];
    logic [4:0] start_slot [NUM_PORTS];

    announce = announce_pipe[1];
    start = start_pipe[1];
    for (int port = 0; port < NUM_PORTS; port++) begin
      announce_slot[port] = announce_entry[1][port];
      start_slot[port] = start_entry[1][port];
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_step(port, announce, announce_slot[port], start, start_slot[port]);
    end
    if (start) slot_sequence = slot_sequence + 1;
    timer_step();
  endfunction

  function automatic void drive_outputs();
    for (int port = 0; port < NUM_PORTS; port++) begin
      ig_tready[port] = !in_reset && (held_count[port] < 2);
      eg_data[port] = '0;
      eg_valid[port] = 1'b0;
      eg_sob[port] = 1'b0;
      eg_eob[port] = 1'b0;
      eg_eop[port] = 1'b0;
      eg_mty[port] = '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        longint index;
        index = cycle - frame_first[port][buffer];
        if (index >= 0 && index < longint'(frame_length[port][buffer])) begin
          eg_data[port] = frame_data[port][buffer][index];
          eg_valid[port] = 1'b1;
          eg_sob[port] = frame_sob[port][buffer][index];
          eg_eob[port] = frame_eob[port][buffer][index];
          eg_eop[port] = frame_eop[port][buffer][index];
          eg_mty[port] = frame_mty[port][buffer][index];
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (in_reset) begin
      reset_state();
      reset_registers();
    end else begin
      step();
    end
    reset_pipe = {reset_pipe[2:0], !rst_core_n};
    in_reset = reset_pipe[3];
    cycle = cycle + 1;
    drive_outputs();
  end

  // Register access as the ring sees it once the access has completed. Ranges apply to each register's
  // field. Status 1 (core in reset) is decided by the testbench, which knows when it applies the reset.
  function automatic void register_access(input logic write, input logic [3:0] unit, input logic [15:0] address,
                                          input logic [31:0] data, output logic [1:0] status,
                                          output logic [31:0] read_data);
    status = STATUS_OK;
    read_data = '0;
    if (unit > UNIT_TOP) begin
      status = STATUS_REJECT;
    end else if (unit == UNIT_TOP) begin
      if (address >= TOP_REG_SCHEDULE && address < TOP_REG_SCHEDULE + 16'(8 * SCHEDULE_ENTRIES)) begin
        int entry;
        int port;
        entry = int'(address - TOP_REG_SCHEDULE) / 8;
        port = int'(address - TOP_REG_SCHEDULE) % 8;
        if (write) begin
          if (int'(data[3:0]) >= NUM_DEST) status = STATUS_REJECT;
          else schedule[entry][port] = data[4:0];
        end else begin
          read_data = {27'd0, schedule[entry][port]};
        end
      end else if (address >= TOP_REG_PAD_WORDS && address < TOP_REG_PAD_WORDS + 16'(NUM_PORTS)) begin
        if (write) pad_words[address - TOP_REG_PAD_WORDS] = data;
        else read_data = pad_words[address - TOP_REG_PAD_WORDS];
      end else if (address >= TOP_REG_EARLY_CLOSES && address < TOP_REG_EARLY_CLOSES + 16'(NUM_PORTS)) begin
        if (write) early_closes[address - TOP_REG_EARLY_CLOSES] = data;
        else read_data = early_closes[address - TOP_REG_EARLY_CLOSES];
      end else begin
        case (address)
          TOP_REG_ID: begin
            if (write) status = STATUS_REJECT;
            else read_data = BLOCK_ID;
          end
          TOP_REG_CONTROL: begin
            if (write) begin
              if (data[0] && !timer_enable) timer_mode = TIMER_WAITING;
              if (!data[0]) timer_mode = TIMER_STOPPED;
              timer_enable = data[0];
            end else begin
              read_data = {31'd0, timer_enable};
            end
          end
          TOP_REG_SCHEDULE_LENGTH: begin
            if (write) begin
              if (timer_enable || data[6:0] < 1 || data[6:0] > SCHEDULE_ENTRIES) status = STATUS_REJECT;
              else schedule_length = int'(data[6:0]);
            end else begin
              read_data = 32'(schedule_length);
            end
          end
          TOP_REG_GUARD_CYCLES: begin
            if (write) begin
              if (timer_enable || data[7:0] < GUARD_MIN) status = STATUS_REJECT;
              else guard_cycles = int'(data[7:0]);
            end else begin
              read_data = 32'(guard_cycles);
            end
          end
          TOP_REG_WINDOW_CYCLES: begin
            if (write) begin
              if (timer_enable || data[11:0] < WINDOW_MIN) status = STATUS_REJECT;
              else window_cycles = int'(data[11:0]);
            end else begin
              read_data = 32'(window_cycles);
            end
          end
          TOP_REG_STATUS: begin
            if (write) status = STATUS_REJECT;
            else read_data = {30'd0, timer_mode == TIMER_FINISHING || timer_mode == TIMER_IDLE,
                              timer_mode == TIMER_RUNNING || timer_mode == TIMER_FINISHING ||
                              timer_mode == TIMER_IDLE};
          end
          TOP_REG_SYNC_MISMATCHES: begin
            if (write) sync_mismatches = data;
            else read_data = sync_mismatches;
          end
          default: status = STATUS_REJECT;
        endcase
      end
    end else begin
      case (address)
        PORT_REG_PAYLOAD: begin
          if (write) begin
            if (data[5:0] < PAYLOAD_MIN || data[5:0] > R) status = STATUS_REJECT;
            else payload[unit] = int'(data[5:0]);
          end else begin
            read_data = 32'(payload[unit]);
          end
        end
        PORT_REG_MIN_WORDS: begin
          if (write) begin
            if (data[5:0] > R) status = STATUS_REJECT;
            else min_words[unit] = int'(data[5:0]);
          end else begin
            read_data = 32'(min_words[unit]);
          end
        end
        PORT_REG_OVERSIZE_ERRORS: begin
          if (write) oversize_errors[unit] = data;
          else read_data = oversize_errors[unit];
        end
        PORT_REG_DEST_ERRORS: begin
          if (write) dest_errors[unit] = data;
          else read_data = dest_errors[unit];
        end
        PORT_REG_LENGTH_ERRORS: begin
          if (write) length_errors[unit] = data;
          else read_data = length_errors[unit];
        end
        PORT_REG_PORT_ID: begin
          if (write) status = STATUS_REJECT;
          else read_data = 32'(unit);
        end
        default: status = STATUS_REJECT;
      endcase
    end
    if (write) read_data = data;
  endfunction

endmodule
