// Burst buffer: 256 words of 512 bits on two banks of eight 128 x 64 macros, plus the tag array in flops.
// Address bit 7 selects the bank and bits 6:0 the row. A read address in cycle c gives the macro output
// in c+1, where a registered copy of the address steers the banks and reads the tag array, and the
// read-data register shows the word in c+2.
module bag_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,
  input  logic [6:0]   write_tag,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data,
  output logic [6:0]   read_tag
);

  // bank enables
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [6:0] write_row;
  logic [6:0] read_row;

  assign write_row = write_address[6:0];
  assign read_row = read_address[6:0];
  assign bank_write[0] = write_enable & ~write_address[7];
  assign bank_write[1] = write_enable & write_address[7];
  assign bank_read[0] = read_enable & ~read_address[7];
  assign bank_read[1] = read_enable & read_address[7];

  // macros, data bits 64k+63:64k in macro k of each bank
  logic [511:0] bank0_data;
  logic [511:0] bank1_data;

  bag_sram_2p128x64 u_bank0_macro0 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[63:0]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[63:0])
  );

  bag_sram_2p128x64 u_bank0_macro1 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[127:64]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[127:64])
  );

  bag_sram_2p128x64 u_bank0_macro2 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[191:128]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[191:128])
  );

  bag_sram_2p128x64 u_bank0_macro3 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[255:192]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[255:192])
  );

  bag_sram_2p128x64 u_bank0_macro4 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[319:256]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[319:256])
  );

  bag_sram_2p128x64 u_bank0_macro5 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[383:320]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[383:320])
  );

  bag_sram_2p128x64 u_bank0_macro6 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[447:384]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[447:384])
  );

  bag_sram_2p128x64 u_bank0_macro7 (
    .clk(clk),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[511:448]),
    .read_enable(bank_read[0]),
    .read_address(read_row),
    .read_data(bank0_data[511:448])
  );

  bag_sram_2p128x64 u_bank1_macro0 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[63:0]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[63:0])
  );

  bag_sram_2p128x64 u_bank1_macro1 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[127:64]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[127:64])
  );

  bag_sram_2p128x64 u_bank1_macro2 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[191:128]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[191:128])
  );

  bag_sram_2p128x64 u_bank1_macro3 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[255:192]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[255:192])
  );

  bag_sram_2p128x64 u_bank1_macro4 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[319:256]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[319:256])
  );

  bag_sram_2p128x64 u_bank1_macro5 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[383:320]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[383:320])
  );

  bag_sram_2p128x64 u_bank1_macro6 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[447:384]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[447:384])
  );

  bag_sram_2p128x64 u_bank1_macro7 (
    .clk(clk),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[511:448]),
    .read_enable(bank_read[1]),
    .read_address(read_row),
    .read_data(bank1_data[511:448])
  );

  // tag array, one clock gate per word
  logic [6:0] tag_word [256];

  for (genvar w = 0; w < 256; w++) begin : gen_tag
    logic       load;
    logic       word_clock;
    logic [6:0] tag;

    assign load = (write_enable & (write_address == 8'(w))) | reset;

    bag_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      tag <= write_tag;
    end

    assign tag_word[w] = tag;
  end

  // macro output cycle
  logic [7:0] read_address_held;
  logic       read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_held <= read_address;
  end

  // read-data register after bank steering
  logic read_load;
  logic read_clock;

  assign read_load = read_pending | reset;

  bag_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_address_held[7] ? bank1_data : bank0_data;
    read_tag <= tag_word[read_address_held];
  end

endmodule
