// Reset synchronizer: asserts as soon as reset_in_n falls and releases on
// the second edge of clk after it rises. Both flops are the kit's
// asynchronous set/reset flop, whose only output is inverted: the first
// stage is preset high in reset and the second cleared low, so reset_out_n
// needs no inverter between the stages.
module fbc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  DFFASRHQNx1_ASAP7_75t_L first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(reset_in_n),
    .SETN  (1'b1),
    .QN    (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_L second (
    .CLK   (clk),
    .D     (first_stage),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .QN    (reset_out_n)
  );

endmodule
