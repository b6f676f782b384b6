// Rotating schedule. Every entry holds a valid bit and a destination for each port, behind its own
// clock gate. One read multiplexer serves the slot read at the announce and the register read, which
// waits while the announce register is high.
module bag_schedule
  import bag_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [5:0]                register_entry,
  input  logic [2:0]                register_port,
  input  logic [4:0]                write_data,
  input  logic                      announce,
  input  logic [5:0]                slot_entry,
  output logic [NUM_PORTS-1:0]      slot_valid,
  output logic [NUM_PORTS-1:0][3:0] slot_dest,
  output logic [4:0]                register_data
);

  logic [NUM_PORTS-1:0][4:0] entries [SCHEDULE_ENTRIES];
  logic [5:0]                read_entry;
  logic [NUM_PORTS-1:0][4:0] read_ports;

  // storage
  for (genvar e = 0; e < SCHEDULE_ENTRIES; e++) begin : g_entry
    logic                      load;
    logic                      entry_clk;
    logic [NUM_PORTS-1:0][4:0] stored;

    assign load = (write && register_entry == 6'(e)) || reset;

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
  assign read_entry = announce ? slot_entry : register_entry;
  assign read_ports = entries[read_entry];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign slot_valid[p] = read_ports[p][4];
    assign slot_dest[p] = read_ports[p][3:0];
  end

  assign register_data = read_ports[register_port];

endmodule
