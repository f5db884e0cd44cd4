`timescale 1ns/1ps
// Scan shift through every chain of a gate netlist, for Icarus.
`ifndef DUT
`define DUT fbc
`endif

module fbc_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int MARGIN = 64;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: the tester drives both clocks in phase and holds the resets
  // inactive. Functional inputs are left open, since a shift never reads them.
  `DUT dut (
    .clk      (clk),
    .cfg_clk  (clk),
    .rst_n    (rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2.0) clk = !clk;

  int lengths [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int cycles = 0;

  int value;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no +length%0d", chain);
        $finish;
      end
      lengths[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("no +inversions%0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (lengths[chain] + MARGIN > cycles) cycles = lengths[chain] + MARGIN;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    if (cycles > MAX_BITS) begin
      $display("chains of %0d flops are longer than the bench holds", cycles - MARGIN);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) pattern[chain][bit_index] = $urandom;
    end

    // Bit t goes in before edge t and, through a chain of n flops, shows on
    // scan_out from edge t + n - 1 on, inverted once for each inversion on the way.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inversions[chain][0])) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: scan_out is %b in cycle %0d, %b expected", chain, scan_out[chain], cycle,
                       pattern[chain][cycle - lengths[chain]] ^ inversions[chain][0]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain %0d length %0d compared %0d mismatches %0d", chain, lengths[chain], compared[chain],
               mismatches[chain]);
    end
    $finish;
  end

endmodule
