module names_bad (clk,
    data,
    out);
 input clk;
 input data;
 output [1:0] out;

 wire \out[1] ;
 wire \stage.q ;
 wire stage_q;

 DFFHQNx1_ASAP7_75t_L \stage.q  (.CLK(clk),
    .D(data),
    .QN(stage_q));
 INVx1_ASAP7_75t_L inverter (.A(stage_q),
    .Y(\out[1] ));
 BUFx2_ASAP7_75t_L driver (.A(\out[1] ),
    .Y(out[1]));
 TIELOx1_ASAP7_75t_L tie (.L(out[0]));
endmodule
