// Packer: each slice of the word takes the candidate of the decided mode,
// steered by its own copy of the mode register.
module fbc_packer
  import fbc_pkg::*;
#(
  parameter int COPIES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 pack,
  input  logic [1:0]           mode [COPIES],
  input  logic [WORD_BITS-1:0] candidate [MODES],
  output logic [WORD_BITS-1:0] word
);

  localparam int SLICE_BITS = WORD_BITS / COPIES;

  logic pack_clock;

  fbc_clock_gate pack_gate (
    .clk        (clk),
    .enable     (pack || reset),
    .test_enable(scan_en),
    .gated_clk  (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    for (int s = 0; s < COPIES; s++) begin
      word[s * SLICE_BITS +: SLICE_BITS] <= candidate[mode[s]][s * SLICE_BITS +: SLICE_BITS];
    end
  end

endmodule
