// Two-flop synchronizer for one bit entering the domain of clk.
module fbc_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
  end

  always_ff @(posedge clk) begin
    data_out <= first_stage;
  end

endmodule
