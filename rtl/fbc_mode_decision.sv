// Mode decision: the smallest of the four registered error totals among the
// modes the mask allows, ties to the lower mode, into a registered mode in
// one cycle. Mode 3 is always allowed. The mode register is kept in several
// copies, one for each slice of the packer, to share out its fanout.
module fbc_mode_decision
  import fbc_pkg::*;
#(
  parameter int COPIES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  decide,
  input  logic [ERROR_BITS-1:0] error [MODES],
  input  logic [MODES-1:0]      mask,
  output logic [1:0]            mode [COPIES]
);

  logic [MODES-1:0] allowed;
  logic             ordered [MODES][MODES];
  logic [MODES-1:0] best;
  logic [1:0]       choice;
  logic             mode_clock;

  // error[i] <= error[j] for i < j
  for (genvar i = 0; i < MODES; i++) begin : row
    for (genvar j = 0; j < MODES; j++) begin : column
      if (i < j) begin : pair
        fbc_fast_compare #(
          .WIDTH(ERROR_BITS)
        ) compare (
          .first    (error[i]),
          .second   (error[j]),
          .not_above(ordered[i][j])
        );
      end
      else begin : unused
        assign ordered[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    allowed = {1'b1, mask[2:0]};
    for (int i = 0; i < MODES; i++) begin
      best[i] = allowed[i];
      for (int j = 0; j < MODES; j++) begin
        if (j > i) begin
          best[i] = best[i] && (!allowed[j] || ordered[i][j]);
        end
        if (j < i) begin
          best[i] = best[i] && (!allowed[j] || !ordered[j][i]);
        end
      end
    end
    choice = {best[2] || best[3], best[1] || best[3]};
  end

  fbc_clock_gate mode_gate (
    .clk        (clk),
    .enable     (decide || reset),
    .test_enable(scan_en),
    .gated_clk  (mode_clock)
  );

  // kept apart, or synthesis merges the copies into one register
  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic [1:0] mode_copy;

    (* keep *) always_ff @(posedge mode_clock) begin
      mode_copy <= choice;
    end

    assign mode[c] = mode_copy;
  end

endmodule
