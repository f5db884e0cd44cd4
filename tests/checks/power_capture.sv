// Records every input of fbc through a bench run, and its outputs at each falling clk edge, for a replay.
module power_capture (
  input logic         clk,
  input logic         rst_n,
  input logic         pix_valid,
  input logic [255:0] pix_data,
  input logic         out_ready,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         cfg_req,
  input logic         cfg_we,
  input logic [3:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic         pix_ready,
  input logic         out_valid,
  input logic [127:0] out_data,
  input logic         out_last,
  input logic         cfg_ack,
  input logic [31:0]  cfg_rdata
);

  string file;
  int handle = 0;

  initial begin
    if ($value$plusargs("power_capture=%s", file)) handle = $fopen(file, "w");
  end

  always @(clk, rst_n, pix_valid, pix_data, out_ready, cfg_clk, cfg_rst_n, cfg_req, cfg_we, cfg_addr, cfg_wdata, scan_en, scan_in) begin
    if (handle != 0) begin
      $fwrite(handle, "I %0.4f %b %h %h %h %h\n", $realtime,
              {clk, rst_n, pix_valid, out_ready, cfg_clk, cfg_rst_n, cfg_req, cfg_we, scan_en},
              cfg_addr, scan_in, cfg_wdata, pix_data);
    end
  end

  // A little after the edge, once the bench has driven its inputs
  always @(negedge clk) begin
    #(0.01);
    if (handle != 0) begin
      $fwrite(handle, "O %0.4f %b %h %h\n", $realtime, {pix_ready, out_valid, out_last, cfg_ack}, cfg_rdata, out_data);
    end
  end

  final begin
    if (handle != 0) $fclose(handle);
  end

endmodule

bind fbc power_capture capture (.*);
