// Shangqiu-BAG sizes and register map
package bag_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_DEST = 10;
  localparam int BUFFER_WORDS = 256;
  localparam int REGION_WORDS = BUFFER_WORDS / NUM_DEST;
  localparam int PAYLOAD_MIN = (REGION_WORDS + 1) / 2;
  localparam int QUEUE_DEPTH = 3;
  localparam int SCHEDULE_ENTRIES = 64;
  localparam int WINDOW_MIN = REGION_WORDS + 2;
  localparam int GUARD_MIN = 2;

  // scan chains
  localparam int PORT_CORE_CHAINS = 5;
  localparam int PORT_CHAINS = PORT_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + 1;
  localparam int SCAN_CHAINS = TOP_CHAINS + NUM_PORTS * PORT_CHAINS;

  // ring frame status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_REJECT = 2'd2;

  // ring units
  localparam logic [3:0] UNIT_TOP = 4'd8;

  // port partition registers
  localparam logic [15:0] PORT_REG_PAYLOAD = 16'h0000;
  localparam logic [15:0] PORT_REG_MIN_WORDS = 16'h0001;
  localparam logic [15:0] PORT_REG_OVERSIZE_ERRORS = 16'h0002;
  localparam logic [15:0] PORT_REG_DEST_ERRORS = 16'h0003;
  localparam logic [15:0] PORT_REG_LENGTH_ERRORS = 16'h0004;
  localparam logic [15:0] PORT_REG_PORT_ID = 16'h0005;

  // top registers
  localparam logic [15:0] TOP_REG_ID = 16'h0000;
  localparam logic [15:0] TOP_REG_CONTROL = 16'h0001;
  localparam logic [15:0] TOP_REG_SCHEDULE_LENGTH = 16'h0002;
  localparam logic [15:0] TOP_REG_GUARD_CYCLES = 16'h0003;
  localparam logic [15:0] TOP_REG_WINDOW_CYCLES = 16'h0004;
  localparam logic [15:0] TOP_REG_STATUS = 16'h0005;
  localparam logic [15:0] TOP_REG_SYNC_MISMATCHES = 16'h0006;
  localparam logic [15:0] TOP_REG_PAD_WORDS = 16'h0010;
  localparam logic [15:0] TOP_REG_EARLY_CLOSES = 16'h0018;
  localparam logic [15:0] TOP_REG_SCHEDULE = 16'h0200;

  localparam logic [31:0] BLOCK_ID = 32'hBA60_0001;

endpackage
