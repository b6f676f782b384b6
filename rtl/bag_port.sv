// Port partition: ingress, packer, burst buffer, framer and ring node
module bag_port
  import bag_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         core_reset_in,
  input  logic         ring_reset_in,
  input  logic [2:0]   port_id,

  input  logic [511:0] ig_tdata,
  input  logic [63:0]  ig_tkeep,
  input  logic [17:0]  ig_tuser,
  input  logic         ig_tvalid,
  input  logic         ig_tlast,
  output logic         ig_tready,

  output logic [511:0] eg_data,
  output logic         eg_valid,
  output logic         eg_sob,
  output logic         eg_eob,
  output logic         eg_eop,
  output logic [5:0]   eg_mty,

  input  logic         slot_announce,
  input  logic         slot_start,
  input  logic         slot_valid,
  input  logic [3:0]   slot_dest,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic         pad_event,
  output logic         early_close_event,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int COUNT_BITS = $clog2(REGION_WORDS + 1);

  // local resets, fourth stage of each reset pipeline
  logic core_reset;
  logic ring_reset;

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_in;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset <= ring_reset_in;
  end

  // partition input registers
  logic       announce;
  logic       start;
  logic       start_valid;
  logic [3:0] dest;
  logic [2:0] port_id_core;
  logic [2:0] port_id_ring;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      announce <= 1'b0;
      start <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      announce <= slot_announce;
      start <= slot_start;
      start_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    dest <= slot_dest;
    port_id_core <= port_id;
  end

  always_ff @(posedge clk_ring) begin
    port_id_ring <= port_id;
  end

  // ingress
  logic                head_valid;
  logic                head_first;
  logic                head_last;
  logic                head_store;
  logic                head_word_last;
  logic                head_keep_ok;
  logic [NUM_DEST-1:0] head_dest_select;
  logic                head_dest_error;
  logic                head_length_zero;
  logic [8:0]          head_words;
  logic [5:0]          head_empty_bytes;
  logic [511:0]        head_data;
  logic                head_take;

  bag_ingress u_ingress (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .tdata(ig_tdata),
    .tkeep(ig_tkeep),
    .tuser(ig_tuser),
    .tvalid(ig_tvalid),
    .tlast(ig_tlast),
    .tready(ig_tready),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_last(head_last),
    .head_store(head_store),
    .head_word_last(head_word_last),
    .head_keep_ok(head_keep_ok),
    .head_dest_select(head_dest_select),
    .head_dest_error(head_dest_error),
    .head_length_zero(head_length_zero),
    .head_words(head_words),
    .head_empty_bytes(head_empty_bytes),
    .head_data(head_data),
    .head_take(head_take)
  );

  // packer
  logic [5:0]            payload_words;
  logic [5:0]            min_words;
  logic                  claim;
  logic [7:0]            claim_address;
  logic [COUNT_BITS-1:0] claim_words;
  logic [COUNT_BITS-1:0] claim_packets;
  logic                  release_valid;
  logic [3:0]            release_dest;
  logic [COUNT_BITS-1:0] release_words;
  logic                  write_enable;
  logic [7:0]            write_address;
  logic [511:0]          write_data;
  logic [6:0]            write_tag;
  logic                  oversize_event;
  logic                  dest_error_event;
  logic                  length_error_event;

  bag_packer u_packer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_last(head_last),
    .head_store(head_store),
    .head_word_last(head_word_last),
    .head_keep_ok(head_keep_ok),
    .head_dest_select(head_dest_select),
    .head_dest_error(head_dest_error),
    .head_length_zero(head_length_zero),
    .head_words(head_words),
    .head_empty_bytes(head_empty_bytes),
    .head_data(head_data),
    .head_take(head_take),
    .payload_words(payload_words),
    .slot_announce(announce),
    .slot_start(start),
    .slot_valid(start_valid),
    .slot_dest(dest),
    .claim(claim),
    .claim_address(claim_address),
    .claim_words(claim_words),
    .claim_packets(claim_packets),
    .release_valid(release_valid),
    .release_dest(release_dest),
    .release_words(release_words),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_tag(write_tag),
    .oversize_event(oversize_event),
    .dest_error_event(dest_error_event),
    .length_error_event(length_error_event),
    .early_close_event(early_close_event)
  );

  // burst buffer
  logic         read_enable;
  logic [7:0]   read_address;
  logic [511:0] read_data;
  logic [6:0]   read_tag;

  bag_buffer u_buffer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_tag(write_tag),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .read_tag(read_tag)
  );

  // framer
  bag_framer u_framer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .port_id(port_id_core),
    .slot_start(start),
    .slot_dest(dest),
    .min_words(min_words),
    .claim(claim),
    .claim_address(claim_address),
    .claim_words(claim_words),
    .claim_packets(claim_packets),
    .release_valid(release_valid),
    .release_dest(release_dest),
    .release_words(release_words),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .read_tag(read_tag),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_sob(eg_sob),
    .eg_eob(eg_eob),
    .eg_eop(eg_eop),
    .eg_mty(eg_mty),
    .pad_event(pad_event)
  );

  // ring node and port registers
  bag_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .ring_reset(ring_reset),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .port_id_ring(port_id_ring),
    .port_id_core(port_id_core),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .payload_words(payload_words),
    .min_words(min_words),
    .oversize_event(oversize_event),
    .dest_error_event(dest_error_event),
    .length_error_event(length_error_event)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
