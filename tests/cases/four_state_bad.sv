// Ports of fbc, with pix_ready from a flop that no reset clears: the four-state check must reject it.
module four_state_bad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready;
  end

  assign pix_ready = ready & rst_n;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
