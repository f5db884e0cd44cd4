// Per-mode block counters, 32 bits and wrapping, each behind its own clock gate.
module fbc_counters
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  word_valid,
  input  logic [1:0]            word_mode,
  output logic [MODES*COUNT_BITS-1:0] counts
);

  for (genvar mode = 0; mode < MODES; mode++) begin : counter
    logic                  count_clock;
    logic [COUNT_BITS-1:0] count;

    fbc_clock_gate count_gate (
      .clk        (clk),
      .enable     ((word_valid & (word_mode == 2'(mode))) | reset),
      .test_enable(scan_en),
      .gated_clk  (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= '0;
      end
      else begin
        count <= count + COUNT_BITS'(1);
      end
    end

    assign counts[COUNT_BITS*mode +: COUNT_BITS] = count;
  end

endmodule
