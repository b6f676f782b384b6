// Rotating schedule. Every entry holds a valid bit and a destination for each port, behind its own
// clock gate. The read multiplexer, steered by a one-hot select register, keeps an upcoming register
// equal to the entry that the next slot reads, and lends itself to a register read for one cycle at a
// time. The slot read in the cycle before slot cycle 0 then only picks the upcoming register, or entry 0
// after a ts_sync pulse, into registers that the column registers copy.
module bag_schedule
  import bag_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic                      register_read,
  input  logic [5:0]                register_entry,
  input  logic [2:0]                register_port,
  input  logic [4:0]                write_data,
  input  logic                      slot_read,
  input  logic                      slot_restart,
  input  logic [5:0]                next_entry,
  output logic [NUM_PORTS-1:0]      slot_announce,
  output logic [NUM_PORTS-1:0]      slot_valid,
  output logic [NUM_PORTS-1:0][3:0] slot_dest,
  output logic [NUM_PORTS-1:0][4:0] register_data
);

  logic [NUM_PORTS-1:0][4:0]   entries [SCHEDULE_ENTRIES];
  logic [SCHEDULE_ENTRIES-1:0] register_select;
  logic [SCHEDULE_ENTRIES-1:0] read_select;
  logic [5:0]                  read_entry;
  logic                        register_turn;
  logic [NUM_PORTS-1:0][4:0]   read_ports;
  logic [NUM_PORTS-1:0]        write_upcoming;
  logic [NUM_PORTS-1:0][4:0]   upcoming;
  logic [NUM_PORTS-1:0][4:0]   slot_ports;
  logic                        slot_clk;

  // storage
  assign register_select = SCHEDULE_ENTRIES'(1) << register_entry;

  for (genvar e = 0; e < SCHEDULE_ENTRIES; e++) begin : g_entry
    logic                      load;
    logic                      entry_clk;
    logic [NUM_PORTS-1:0][4:0] stored;

    assign load = (write && register_select[e]) || reset;

    bag_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (reset) begin
          stored[p] <= '0;
        end else if (register_port == 3'(p)) begin
          stored[p] <= write_data;
        end
      end
    end

    assign entries[e] = stored;
  end

  // shared read
  // The select register follows the next entry one cycle late, and takes the register entry for the
  // one cycle after a register read is asked for. Each of its lines drives one row of gates, so the
  // multiplexer starts from registers without a decoder and its buffer tree.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= SCHEDULE_ENTRIES'(1);
      read_entry <= '0;
      register_turn <= 1'b0;
    end else begin
      read_select <= register_read ? register_select : SCHEDULE_ENTRIES'(1) << next_entry;
      read_entry <= register_read ? register_entry : next_entry;
      register_turn <= register_read;
    end
  end

  always_comb begin
    read_ports = '0;
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      read_ports = read_ports | ({NUM_PORTS * 5{read_select[e]}} & entries[e]);
    end
  end

  // upcoming entry
  // A write that lands on the entry being read is taken straight into the register, so the register
  // equals the stored entry as it stands at the start of each cycle. No write can land while a register
  // read holds the multiplexer, because both belong to one ring access.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_upcoming
    assign write_upcoming[p] = write && register_entry == read_entry && register_port == 3'(p);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        upcoming[p] <= '0;
      end else if (write_upcoming[p]) begin
        upcoming[p] <= write_data;
      end else if (!register_turn) begin
        upcoming[p] <= read_ports[p];
      end
    end
  end

  // slot read, held for the slot
  assign slot_ports = slot_restart ? entries[0] : upcoming;

  bag_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_read || reset),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        slot_valid[p] <= 1'b0;
        slot_dest[p] <= '0;
      end else begin
        slot_valid[p] <= slot_ports[p][4];
        slot_dest[p] <= slot_ports[p][3:0];
      end
    end
  end

  // announce for the ports that the entry names, high in slot cycle 0
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset) begin
        slot_announce[p] <= 1'b0;
      end else begin
        slot_announce[p] <= slot_read && slot_ports[p][4];
      end
    end
  end

  // register read, the whole entry, for the ring master to pick the port from
  always_ff @(posedge clk) begin
    if (reset) begin
      register_data <= '0;
    end else if (register_turn) begin
      register_data <= read_ports;
    end
  end

  // checks
  // The next entry changes at a slot cycle 0 and is read at the end of the slot, at least 35 cycles
  // later, so the upcoming register has caught up by then.
  upcoming_is_current: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (slot_read && !slot_restart) |-> upcoming == entries[next_entry]);

endmodule
