// Scan shift through every chain of a stitched netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam int EXTRA_SHIFTS = 256;
  localparam int SHIFTS = MAX_LENGTH + EXTRA_SHIFTS;
  localparam int MAX_REPORTS = 20;

  // shift clock, 100 MHz on every clock pin
  logic clock = 1'b0;

  always #5 clock = ~clock;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_netlist dut (
    .clock(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic pattern [CHAINS][SHIFTS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reports = 0;

  // Bit t goes in before rising edge t+1, so after j edges a chain of L stages shows bit j-L at its
  // output, inverted once for each inverting stage.
  task automatic check_outputs(int edges);
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = edges;
      if (edges >= LENGTH[k]) begin
        expected = pattern[k][edges - LENGTH[k]] ^ INVERT[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          reports++;
          if (reports <= MAX_REPORTS) begin
            $error("chain %0d after %0d shifts: scan_out is %b, expected %b (bit %0d of the pattern)",
                   k, edges, scan_out[k], expected, edges - LENGTH[k]);
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    int flops;

    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
      for (int t = 0; t < SHIFTS; t++) pattern[k][t] = 1'($urandom_range(1));
    end

    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
    for (int edges = 1; edges <= SHIFTS; edges++) begin
      @(negedge clock);
      check_outputs(edges);
      if (edges < SHIFTS) begin
        for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][edges];
      end
    end

    failed = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d stages, %s, output %s, %0d of %0d bits wrong",
               k, LENGTH[k], INVERT[k] ? "inverting" : "not inverting",
               (first_known[k] < 0) ? "never known" : $sformatf("known after %0d shifts", first_known[k]),
               mismatches[k], compared[k]);
      if (mismatches[k] != 0 || compared[k] == 0) failed++;
      flops += LENGTH[k];
    end
    $display("scan shift: %s, %0d chains, %0d flops, %0d shifts, %0d chains failed",
             (failed == 0) ? "pass" : "fail", CHAINS, flops, SHIFTS, failed);
    $finish;
  end

endmodule
