// Shangqiu-BAG top level: the shared spine logic and the eight port partitions
module bag_top
  import bag_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic [511:0] ig0_tdata,
  input  logic [63:0]  ig0_tkeep,
  input  logic [17:0]  ig0_tuser,
  input  logic         ig0_tvalid,
  input  logic         ig0_tlast,
  output logic         ig0_tready,

  input  logic [511:0] ig1_tdata,
  input  logic [63:0]  ig1_tkeep,
  input  logic [17:0]  ig1_tuser,
  input  logic         ig1_tvalid,
  input  logic         ig1_tlast,
  output logic         ig1_tready,

  input  logic [511:0] ig2_tdata,
  input  logic [63:0]  ig2_tkeep,
  input  logic [17:0]  ig2_tuser,
  input  logic         ig2_tvalid,
  input  logic         ig2_tlast,
  output logic         ig2_tready,

  input  logic [511:0] ig3_tdata,
  input  logic [63:0]  ig3_tkeep,
  input  logic [17:0]  ig3_tuser,
  input  logic         ig3_tvalid,
  input  logic         ig3_tlast,
  output logic         ig3_tready,

  input  logic [511:0] ig4_tdata,
  input  logic [63:0]  ig4_tkeep,
  input  logic [17:0]  ig4_tuser,
  input  logic         ig4_tvalid,
  input  logic         ig4_tlast,
  output logic         ig4_tready,

  input  logic [511:0] ig5_tdata,
  input  logic [63:0]  ig5_tkeep,
  input  logic [17:0]  ig5_tuser,
  input  logic         ig5_tvalid,
  input  logic         ig5_tlast,
  output logic         ig5_tready,

  input  logic [511:0] ig6_tdata,
  input  logic [63:0]  ig6_tkeep,
  input  logic [17:0]  ig6_tuser,
  input  logic         ig6_tvalid,
  input  logic         ig6_tlast,
  output logic         ig6_tready,

  input  logic [511:0] ig7_tdata,
  input  logic [63:0]  ig7_tkeep,
  input  logic [17:0]  ig7_tuser,
  input  logic         ig7_tvalid,
  input  logic         ig7_tlast,
  output logic         ig7_tready,

  output logic [511:0] eg0_data,
  output logic         eg0_valid,
  output logic         eg0_sob,
  output logic         eg0_eob,
  output logic         eg0_eop,
  output logic [5:0]   eg0_mty,

  output logic [511:0] eg1_data,
  output logic         eg1_valid,
  output logic         eg1_sob,
  output logic         eg1_eob,
  output logic         eg1_eop,
  output logic [5:0]   eg1_mty,

  output logic [511:0] eg2_data,
  output logic         eg2_valid,
  output logic         eg2_sob,
  output logic         eg2_eob,
  output logic         eg2_eop,
  output logic [5:0]   eg2_mty,

  output logic [511:0] eg3_data,
  output logic         eg3_valid,
  output logic         eg3_sob,
  output logic         eg3_eob,
  output logic         eg3_eop,
  output logic [5:0]   eg3_mty,

  output logic [511:0] eg4_data,
  output logic         eg4_valid,
  output logic         eg4_sob,
  output logic         eg4_eob,
  output logic         eg4_eop,
  output logic [5:0]   eg4_mty,

  output logic [511:0] eg5_data,
  output logic         eg5_valid,
  output logic         eg5_sob,
  output logic         eg5_eob,
  output logic         eg5_eop,
  output logic [5:0]   eg5_mty,

  output logic [511:0] eg6_data,
  output logic         eg6_valid,
  output logic         eg6_sob,
  output logic         eg6_eob,
  output logic         eg6_eop,
  output logic [5:0]   eg6_mty,

  output logic [511:0] eg7_data,
  output logic         eg7_valid,
  output logic         eg7_sob,
  output logic         eg7_eob,
  output logic         eg7_eop,
  output logic [5:0]   eg7_mty,

  input  logic         ts_sync,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                       core_reset_sync;
  logic                       core_reset;
  logic                       ring_reset_sync;
  logic                       ring_reset_stage3;
  logic                       ring_reset;

  logic                       slot_read;
  logic                       slot_restart;
  logic [5:0]                 next_entry;
  logic                       slot_start;
  logic                       timer_running;
  logic                       timer_realigning;
  logic                       sync_mismatch;
  logic                       timer_enable;
  logic [6:0]                 schedule_length;
  logic [7:0]                 guard_cycles;
  logic [11:0]                window_cycles;

  logic                       schedule_write;
  logic                       schedule_read;
  logic [5:0]                 schedule_entry;
  logic [2:0]                 schedule_port;
  logic [NUM_PORTS-1:0][4:0]  schedule_data;
  logic [NUM_PORTS-1:0]       entry_announce;
  logic [NUM_PORTS-1:0]       entry_valid;
  logic [NUM_PORTS-1:0][3:0]  entry_dest;

  logic [NUM_PORTS/2-1:0]     port_core_reset;
  logic [NUM_PORTS/2-1:0]     column_reset;
  logic [NUM_PORTS-1:0]       slot_announce;
  logic [NUM_PORTS/2-1:0]     slot_start_column;
  logic [NUM_PORTS-1:0]       slot_valid;
  logic [NUM_PORTS-1:0][3:0]  slot_dest;

  logic [NUM_PORTS-1:0]       pad_event;
  logic [NUM_PORTS-1:0]       early_close_event;
  logic [NUM_PORTS-1:0]       pad_write;
  logic [NUM_PORTS-1:0]       early_close_write;
  logic [NUM_PORTS-1:0]       pad_read;
  logic [NUM_PORTS-1:0]       early_close_read;
  logic [31:0]                register_write_data;
  logic [NUM_PORTS-1:0][31:0] counter_data;

  logic [NUM_PORTS:0][7:0]    ring_data;
  logic [NUM_PORTS:0]         ring_valid;

  // core reset
  // Stage 3 is the column register in each slot broadcast, which also holds stage 4 for its own column.
  // The west end's stage 4 follows column 0, which sits beside the timer.
  bag_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .reset(core_reset_sync)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= port_core_reset[0];
  end

  // ring reset
  bag_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .reset(ring_reset_sync)
  );

  always_ff @(posedge clk_ring) begin
    ring_reset_stage3 <= ring_reset_sync;
    ring_reset <= ring_reset_stage3;
  end

  // slot timing
  bag_slot_timer u_slot_timer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .ts_sync(ts_sync),
    .enable(timer_enable),
    .schedule_length(schedule_length),
    .guard_cycles(guard_cycles),
    .window_cycles(window_cycles),
    .slot_read(slot_read),
    .slot_restart(slot_restart),
    .next_entry(next_entry),
    .slot_start(slot_start),
    .running(timer_running),
    .realigning(timer_realigning),
    .mismatch(sync_mismatch)
  );

  bag_schedule u_schedule (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(schedule_write),
    .register_read(schedule_read),
    .register_entry(schedule_entry),
    .register_port(schedule_port),
    .write_data(register_write_data[4:0]),
    .slot_read(slot_read),
    .slot_restart(slot_restart),
    .next_entry(next_entry),
    .slot_announce(entry_announce),
    .slot_valid(entry_valid),
    .slot_dest(entry_dest),
    .register_data(schedule_data)
  );

  // column registers
  bag_slot_bcast u_bcast0 (
    .clk(clk_core),
    .core_reset_sync(core_reset_sync),
    .announce(entry_announce[1:0]),
    .slot_start_in(slot_start),
    .entry_valid(entry_valid[1:0]),
    .entry_dest(entry_dest[1:0]),
    .port_core_reset(port_core_reset[0]),
    .column_reset(column_reset[0]),
    .slot_announce(slot_announce[1:0]),
    .slot_start(slot_start_column[0]),
    .slot_valid(slot_valid[1:0]),
    .slot_dest(slot_dest[1:0])
  );

  bag_slot_bcast u_bcast1 (
    .clk(clk_core),
    .core_reset_sync(core_reset_sync),
    .announce(entry_announce[3:2]),
    .slot_start_in(slot_start),
    .entry_valid(entry_valid[3:2]),
    .entry_dest(entry_dest[3:2]),
    .port_core_reset(port_core_reset[1]),
    .column_reset(column_reset[1]),
    .slot_announce(slot_announce[3:2]),
    .slot_start(slot_start_column[1]),
    .slot_valid(slot_valid[3:2]),
    .slot_dest(slot_dest[3:2])
  );

  bag_slot_bcast u_bcast2 (
    .clk(clk_core),
    .core_reset_sync(core_reset_sync),
    .announce(entry_announce[5:4]),
    .slot_start_in(slot_start),
    .entry_valid(entry_valid[5:4]),
    .entry_dest(entry_dest[5:4]),
    .port_core_reset(port_core_reset[2]),
    .column_reset(column_reset[2]),
    .slot_announce(slot_announce[5:4]),
    .slot_start(slot_start_column[2]),
    .slot_valid(slot_valid[5:4]),
    .slot_dest(slot_dest[5:4])
  );

  bag_slot_bcast u_bcast3 (
    .clk(clk_core),
    .core_reset_sync(core_reset_sync),
    .announce(entry_announce[7:6]),
    .slot_start_in(slot_start),
    .entry_valid(entry_valid[7:6]),
    .entry_dest(entry_dest[7:6]),
    .port_core_reset(port_core_reset[3]),
    .column_reset(column_reset[3]),
    .slot_announce(slot_announce[7:6]),
    .slot_start(slot_start_column[3]),
    .slot_valid(slot_valid[7:6]),
    .slot_dest(slot_dest[7:6])
  );

  // ring station and top registers
  bag_ring_master u_ring_master (
    .clk_ring(clk_ring),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .port_ring_out_data(ring_data[0]),
    .port_ring_out_valid(ring_valid[0]),
    .port_ring_in_data(ring_data[NUM_PORTS]),
    .port_ring_in_valid(ring_valid[NUM_PORTS]),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .timer_enable(timer_enable),
    .schedule_length(schedule_length),
    .guard_cycles(guard_cycles),
    .window_cycles(window_cycles),
    .timer_running(timer_running),
    .timer_realigning(timer_realigning),
    .sync_mismatch(sync_mismatch),
    .schedule_write(schedule_write),
    .schedule_read(schedule_read),
    .schedule_entry(schedule_entry),
    .schedule_port(schedule_port),
    .schedule_data(schedule_data),
    .pad_write(pad_write),
    .early_close_write(early_close_write),
    .pad_read(pad_read),
    .early_close_read(early_close_read),
    .write_data(register_write_data),
    .counter_data(counter_data)
  );

  // event counters
  bag_counters u_counters0 (
    .clk(clk_core),
    .reset(column_reset[0]),
    .scan_en(scan_en),
    .pad_event(pad_event[0]),
    .early_close_event(early_close_event[0]),
    .pad_write(pad_write[0]),
    .early_close_write(early_close_write[0]),
    .pad_read(pad_read[0]),
    .early_close_read(early_close_read[0]),
    .write_data(register_write_data),
    .read_data(counter_data[0])
  );

  bag_counters u_counters1 (
    .clk(clk_core),
    .reset(column_reset[0]),
    .scan_en(scan_en),
    .pad_event(pad_event[1]),
    .early_close_event(early_close_event[1]),
    .pad_write(pad_write[1]),
    .early_close_write(early_close_write[1]),
    .pad_read(pad_read[1]),
    .early_close_read(early_close_read[1]),
    .write_data(register_write_data),
    .read_data(counter_data[1])
  );

  bag_counters u_counters2 (
    .clk(clk_core),
    .reset(column_reset[1]),
    .scan_en(scan_en),
    .pad_event(pad_event[2]),
    .early_close_event(early_close_event[2]),
    .pad_write(pad_write[2]),
    .early_close_write(early_close_write[2]),
    .pad_read(pad_read[2]),
    .early_close_read(early_close_read[2]),
    .write_data(register_write_data),
    .read_data(counter_data[2])
  );

  bag_counters u_counters3 (
    .clk(clk_core),
    .reset(column_reset[1]),
    .scan_en(scan_en),
    .pad_event(pad_event[3]),
    .early_close_event(early_close_event[3]),
    .pad_write(pad_write[3]),
    .early_close_write(early_close_write[3]),
    .pad_read(pad_read[3]),
    .early_close_read(early_close_read[3]),
    .write_data(register_write_data),
    .read_data(counter_data[3])
  );

  bag_counters u_counters4 (
    .clk(clk_core),
    .reset(column_reset[2]),
    .scan_en(scan_en),
    .pad_event(pad_event[4]),
    .early_close_event(early_close_event[4]),
    .pad_write(pad_write[4]),
    .early_close_write(early_close_write[4]),
    .pad_read(pad_read[4]),
    .early_close_read(early_close_read[4]),
    .write_data(register_write_data),
    .read_data(counter_data[4])
  );

  bag_counters u_counters5 (
    .clk(clk_core),
    .reset(column_reset[2]),
    .scan_en(scan_en),
    .pad_event(pad_event[5]),
    .early_close_event(early_close_event[5]),
    .pad_write(pad_write[5]),
    .early_close_write(early_close_write[5]),
    .pad_read(pad_read[5]),
    .early_close_read(early_close_read[5]),
    .write_data(register_write_data),
    .read_data(counter_data[5])
  );

  bag_counters u_counters6 (
    .clk(clk_core),
    .reset(column_reset[3]),
    .scan_en(scan_en),
    .pad_event(pad_event[6]),
    .early_close_event(early_close_event[6]),
    .pad_write(pad_write[6]),
    .early_close_write(early_close_write[6]),
    .pad_read(pad_read[6]),
    .early_close_read(early_close_read[6]),
    .write_data(register_write_data),
    .read_data(counter_data[6])
  );

  bag_counters u_counters7 (
    .clk(clk_core),
    .reset(column_reset[3]),
    .scan_en(scan_en),
    .pad_event(pad_event[7]),
    .early_close_event(early_close_event[7]),
    .pad_write(pad_write[7]),
    .early_close_write(early_close_write[7]),
    .pad_read(pad_read[7]),
    .early_close_read(early_close_read[7]),
    .write_data(register_write_data),
    .read_data(counter_data[7])
  );

  // port partitions
  bag_port u_port0 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[0]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd0),
    .ig_tdata(ig0_tdata),
    .ig_tkeep(ig0_tkeep),
    .ig_tuser(ig0_tuser),
    .ig_tvalid(ig0_tvalid),
    .ig_tlast(ig0_tlast),
    .ig_tready(ig0_tready),
    .eg_data(eg0_data),
    .eg_valid(eg0_valid),
    .eg_sob(eg0_sob),
    .eg_eob(eg0_eob),
    .eg_eop(eg0_eop),
    .eg_mty(eg0_mty),
    .slot_announce(slot_announce[0]),
    .slot_start(slot_start_column[0]),
    .slot_valid(slot_valid[0]),
    .slot_dest(slot_dest[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .pad_event(pad_event[0]),
    .early_close_event(early_close_event[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[10:5]),
    .scan_out(scan_out[10:5])
  );

  bag_port u_port1 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[0]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd1),
    .ig_tdata(ig1_tdata),
    .ig_tkeep(ig1_tkeep),
    .ig_tuser(ig1_tuser),
    .ig_tvalid(ig1_tvalid),
    .ig_tlast(ig1_tlast),
    .ig_tready(ig1_tready),
    .eg_data(eg1_data),
    .eg_valid(eg1_valid),
    .eg_sob(eg1_sob),
    .eg_eob(eg1_eob),
    .eg_eop(eg1_eop),
    .eg_mty(eg1_mty),
    .slot_announce(slot_announce[1]),
    .slot_start(slot_start_column[0]),
    .slot_valid(slot_valid[1]),
    .slot_dest(slot_dest[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .pad_event(pad_event[1]),
    .early_close_event(early_close_event[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[16:11]),
    .scan_out(scan_out[16:11])
  );

  bag_port u_port2 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[1]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd2),
    .ig_tdata(ig2_tdata),
    .ig_tkeep(ig2_tkeep),
    .ig_tuser(ig2_tuser),
    .ig_tvalid(ig2_tvalid),
    .ig_tlast(ig2_tlast),
    .ig_tready(ig2_tready),
    .eg_data(eg2_data),
    .eg_valid(eg2_valid),
    .eg_sob(eg2_sob),
    .eg_eob(eg2_eob),
    .eg_eop(eg2_eop),
    .eg_mty(eg2_mty),
    .slot_announce(slot_announce[2]),
    .slot_start(slot_start_column[1]),
    .slot_valid(slot_valid[2]),
    .slot_dest(slot_dest[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .pad_event(pad_event[2]),
    .early_close_event(early_close_event[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[22:17]),
    .scan_out(scan_out[22:17])
  );

  bag_port u_port3 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[1]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd3),
    .ig_tdata(ig3_tdata),
    .ig_tkeep(ig3_tkeep),
    .ig_tuser(ig3_tuser),
    .ig_tvalid(ig3_tvalid),
    .ig_tlast(ig3_tlast),
    .ig_tready(ig3_tready),
    .eg_data(eg3_data),
    .eg_valid(eg3_valid),
    .eg_sob(eg3_sob),
    .eg_eob(eg3_eob),
    .eg_eop(eg3_eop),
    .eg_mty(eg3_mty),
    .slot_announce(slot_announce[3]),
    .slot_start(slot_start_column[1]),
    .slot_valid(slot_valid[3]),
    .slot_dest(slot_dest[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .pad_event(pad_event[3]),
    .early_close_event(early_close_event[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[28:23]),
    .scan_out(scan_out[28:23])
  );

  bag_port u_port4 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[2]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd4),
    .ig_tdata(ig4_tdata),
    .ig_tkeep(ig4_tkeep),
    .ig_tuser(ig4_tuser),
    .ig_tvalid(ig4_tvalid),
    .ig_tlast(ig4_tlast),
    .ig_tready(ig4_tready),
    .eg_data(eg4_data),
    .eg_valid(eg4_valid),
    .eg_sob(eg4_sob),
    .eg_eob(eg4_eob),
    .eg_eop(eg4_eop),
    .eg_mty(eg4_mty),
    .slot_announce(slot_announce[4]),
    .slot_start(slot_start_column[2]),
    .slot_valid(slot_valid[4]),
    .slot_dest(slot_dest[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_valid(ring_valid[5]),
    .pad_event(pad_event[4]),
    .early_close_event(early_close_event[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[34:29]),
    .scan_out(scan_out[34:29])
  );

  bag_port u_port5 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[2]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd5),
    .ig_tdata(ig5_tdata),
    .ig_tkeep(ig5_tkeep),
    .ig_tuser(ig5_tuser),
    .ig_tvalid(ig5_tvalid),
    .ig_tlast(ig5_tlast),
    .ig_tready(ig5_tready),
    .eg_data(eg5_data),
    .eg_valid(eg5_valid),
    .eg_sob(eg5_sob),
    .eg_eob(eg5_eob),
    .eg_eop(eg5_eop),
    .eg_mty(eg5_mty),
    .slot_announce(slot_announce[5]),
    .slot_start(slot_start_column[2]),
    .slot_valid(slot_valid[5]),
    .slot_dest(slot_dest[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_valid(ring_valid[6]),
    .pad_event(pad_event[5]),
    .early_close_event(early_close_event[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[40:35]),
    .scan_out(scan_out[40:35])
  );

  bag_port u_port6 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[3]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd6),
    .ig_tdata(ig6_tdata),
    .ig_tkeep(ig6_tkeep),
    .ig_tuser(ig6_tuser),
    .ig_tvalid(ig6_tvalid),
    .ig_tlast(ig6_tlast),
    .ig_tready(ig6_tready),
    .eg_data(eg6_data),
    .eg_valid(eg6_valid),
    .eg_sob(eg6_sob),
    .eg_eob(eg6_eob),
    .eg_eop(eg6_eop),
    .eg_mty(eg6_mty),
    .slot_announce(slot_announce[6]),
    .slot_start(slot_start_column[3]),
    .slot_valid(slot_valid[6]),
    .slot_dest(slot_dest[6]),
    .ring_in_data(ring_data[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_valid(ring_valid[7]),
    .pad_event(pad_event[6]),
    .early_close_event(early_close_event[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[46:41]),
    .scan_out(scan_out[46:41])
  );

  bag_port u_port7 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_in(port_core_reset[3]),
    .ring_reset_in(ring_reset_stage3),
    .port_id(3'd7),
    .ig_tdata(ig7_tdata),
    .ig_tkeep(ig7_tkeep),
    .ig_tuser(ig7_tuser),
    .ig_tvalid(ig7_tvalid),
    .ig_tlast(ig7_tlast),
    .ig_tready(ig7_tready),
    .eg_data(eg7_data),
    .eg_valid(eg7_valid),
    .eg_sob(eg7_sob),
    .eg_eob(eg7_eob),
    .eg_eop(eg7_eop),
    .eg_mty(eg7_mty),
    .slot_announce(slot_announce[7]),
    .slot_start(slot_start_column[3]),
    .slot_valid(slot_valid[7]),
    .slot_dest(slot_dest[7]),
    .ring_in_data(ring_data[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_valid(ring_valid[8]),
    .pad_event(pad_event[7]),
    .early_close_event(early_close_event[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[52:47]),
    .scan_out(scan_out[52:47])
  );

  // the spine's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
