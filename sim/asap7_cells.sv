// Behavioral models of the ASAP7 cells that the RTL instantiates, for the project's own simulations.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

// Clear (SETN low) wins over preset (RESETN low), as in the Liberty view. The
// output follows both pins by level, so a reset that is already low at time
// zero acts without an edge.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic stored;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      stored <= 1'b0;
    end
    else if (!RESETN) begin
      stored <= 1'b1;
    end
    else begin
      stored <= !D;
    end
  end

  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : stored);

endmodule
