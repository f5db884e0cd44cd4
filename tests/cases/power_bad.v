// Four flops on a clock that no gate stops, so the idle run still draws their clock power: the power check must reject it.
module power_bad (clk, d, q);
  input clk;
  input d;
  output [3:0] q;
  wire n;
  INVx1_ASAP7_75t_L inverter (.A(d), .Y(n));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(n), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(clk), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(clk), .D(q[2]), .QN(q[3]));
endmodule
