// Four flops behind a clock gate whose enable follows the load, so power grows with the input rate: at one input beat in four the check must reject it.
module power_load_bad (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output [3:0] q;
  wire gated_clk;
  wire n;
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  INVx1_ASAP7_75t_L inverter (.A(d), .Y(n));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(gated_clk), .D(n), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(gated_clk), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(gated_clk), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L flop3 (.CLK(gated_clk), .D(q[2]), .QN(q[3]));
endmodule
