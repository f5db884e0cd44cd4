// One flop of four behind a working clock gate: the gating check must reject it.
module gating_bad (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire tied_clk;
  wire high;
  wire buffered_clk;
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  TIEHIx1_ASAP7_75t_L tie (.H(high));
  ICGx2_ASAP7_75t_L open_gate (.CLK(clk), .ENA(high), .SE(scan_en), .GCLK(tied_clk));
  BUFx2_ASAP7_75t_L buffer (.A(clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_L gated (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L behind_tied (.CLK(tied_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L direct (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L buffered (.CLK(buffered_clk), .D(d[3]), .QN(q[3]));
endmodule
