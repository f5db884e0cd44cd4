// One flop behind twelve buffers, one straight on the clock pin: the clock-tree check must reject the skew.
module clock_tree_bad (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [12:0] delayed;
  assign delayed[0] = clk;
  BUFx2_ASAP7_75t_L stage1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_L stage2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_L stage3 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_L stage4 (.A(delayed[3]), .Y(delayed[4]));
  BUFx2_ASAP7_75t_L stage5 (.A(delayed[4]), .Y(delayed[5]));
  BUFx2_ASAP7_75t_L stage6 (.A(delayed[5]), .Y(delayed[6]));
  BUFx2_ASAP7_75t_L stage7 (.A(delayed[6]), .Y(delayed[7]));
  BUFx2_ASAP7_75t_L stage8 (.A(delayed[7]), .Y(delayed[8]));
  BUFx2_ASAP7_75t_L stage9 (.A(delayed[8]), .Y(delayed[9]));
  BUFx2_ASAP7_75t_L stage10 (.A(delayed[9]), .Y(delayed[10]));
  BUFx2_ASAP7_75t_L stage11 (.A(delayed[10]), .Y(delayed[11]));
  BUFx2_ASAP7_75t_L stage12 (.A(delayed[11]), .Y(delayed[12]));
  DFFHQNx1_ASAP7_75t_L near (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L far (.CLK(delayed[12]), .D(d[1]), .QN(q[1]));
endmodule
