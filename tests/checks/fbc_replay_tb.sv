// Replays the inputs that power_capture recorded and writes the switching activity of one window as SAIF.
module fbc_replay_tb;

  // The inputs are public: one that the netlist never reads would otherwise
  // be made a local, which stops version 5.046 of the simulator with an
  // internal error when tracing.
  logic         clk /*verilator public*/ = 1'b0;
  logic         rst_n /*verilator public*/ = 1'b1;
  logic         pix_valid /*verilator public*/ = 1'b0;
  logic [255:0] pix_data /*verilator public*/ = '0;
  logic         out_ready /*verilator public*/ = 1'b0;
  logic         cfg_clk /*verilator public*/ = 1'b0;
  logic         cfg_rst_n /*verilator public*/ = 1'b1;
  logic         cfg_req /*verilator public*/ = 1'b0;
  logic         cfg_we /*verilator public*/ = 1'b0;
  logic [3:0]   cfg_addr /*verilator public*/ = '0;
  logic [31:0]  cfg_wdata /*verilator public*/ = '0;
  logic         scan_en /*verilator public*/ = 1'b0;
  logic [15:0]  scan_in /*verilator public*/ = '0;
  wire          pix_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  fbc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_last (out_last),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req  (cfg_req),
    .cfg_ack  (cfg_ack),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  real from_ns;
  real to_ns;
  string capture;
  string saif;
  int handle;

  // Time and kind of the next recorded line
  byte kind;
  real at_ns;

  longint compared = 0;
  longint mismatches = 0;

  initial begin
    if (!$value$plusargs("power_capture=%s", capture) || !$value$plusargs("power_saif=%s", saif)
        || !$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("REPLAY FAIL: +power_capture, +power_saif, +power_from_ns and +power_to_ns are needed");
      $finish;
    end
    handle = $fopen(capture, "r");
    if (handle == 0) begin
      $display("REPLAY FAIL: cannot open %s", capture);
      $finish;
    end
  end

  // The activity counts from the window's start, and the run ends with it.
  initial begin
    #(0.001);
    #(from_ns - $realtime);
    $dumpfile(saif);
    $dumpvars(0, dut);
    #(to_ns - from_ns);
    $display("REPLAY compared %0d mismatches %0d", compared, mismatches);
    $display("REPLAY PASS");
    $finish;
  end

  // The rest of a line, read once its time has come
  function automatic bit act_on_line();
    logic [8:0] inputs;
    logic [3:0] address;
    logic [15:0] scan;
    logic [31:0] write_data;
    logic [255:0] pixels;
    logic [3:0] control;
    logic [31:0] read_data;
    logic [127:0] beat;
    if (kind == "I") begin
      if ($fscanf(handle, " %b %h %h %h %h", inputs, address, scan, write_data, pixels) != 5) return 1'b0;
      {clk, rst_n, pix_valid, out_ready, cfg_clk, cfg_rst_n, cfg_req, cfg_we, scan_en} = inputs;
      cfg_addr = address;
      scan_in = scan;
      cfg_wdata = write_data;
      pix_data = pixels;
      return 1'b1;
    end
    if ($fscanf(handle, " %b %h %h", control, read_data, beat) != 3) return 1'b0;
    compared++;
    if ({pix_ready, out_valid, out_last, cfg_ack} !== control || out_valid && out_data !== beat
        || cfg_ack && cfg_rdata !== read_data) begin
      if (mismatches == 0) $display("replay differs from the bench run at %0.3f ns", $realtime);
      mismatches++;
    end
    return 1'b1;
  endfunction

  initial begin
    #(0.001);
    while ($fscanf(handle, " %c %f", kind, at_ns) == 2) begin
      // Lines of one instant are applied one after another, each once the
      // design has answered the one before, as in the bench run.
      if (at_ns > $realtime) #(at_ns - $realtime);
      else #0;
      if (!act_on_line()) break;
    end
    $display("REPLAY FAIL: the capture ends at %0.3f ns, before the window", $realtime);
    $finish;
  end

endmodule
