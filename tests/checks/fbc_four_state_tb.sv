`timescale 1ns/1ps
// Four-state run of fbc from an all-unknown start, for Icarus.
`ifndef DUT
`define DUT fbc
`endif

module fbc_four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.2;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic [255:0] pix_data = 'x;
  logic         out_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'bx;
  logic [3:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire          pix_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  `DUT dut (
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

  // Clocks, stopped low while running is 0
  bit clk_running = 1'b0;
  bit cfg_running = 1'b0;

  always begin
    #(CLK_PERIOD / 2.0);
    if (clk_running || clk) clk = !clk;
  end

  always begin
    #(CFG_PERIOD / 2.0);
    if (cfg_running || cfg_clk) cfg_clk = !cfg_clk;
  end

  // Bits are judged one at a time, since $isunknown of a concatenation is
  // unreliable in Icarus 13.
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Unknown samples of pix_ready, out_valid, out_last and cfg_ack
  string control_names [4] = '{"pix_ready", "out_valid", "out_last", "cfg_ack"};
  int unknown [4] = '{0, 0, 0, 0};
  int high_in_reset = 0;
  int samples = 0;
  longint beats = 0;
  bit watching = 1'b0;

  task automatic judge(int index, logic value);
    if (!known(value)) begin
      if (unknown[index] == 0) $display("unknown %s first at %0.3f ns", control_names[index], $realtime);
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      judge(0, pix_ready);
      judge(1, out_valid);
      judge(2, out_last);
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) judge(3, cfg_ack);
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) beats++;
  end

  // A handshake output that must be low while its reset is asserted
  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      $display("%s is %b at %0.3f ns with its reset asserted", name, value, $realtime);
      high_in_reset++;
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Minimum lengths of the interface specification, section Resets, with margin
  task automatic reset_both();
    #0.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (40) begin
        @(negedge clk);
        expect_low("pix_ready", pix_ready);
        expect_low("out_valid", out_valid);
      end
      repeat (8) begin
        @(negedge cfg_clk);
        expect_low("cfg_ack", cfg_ack);
      end
    join
    #0.3;
    rst_n = 1'b1;
    wait_cfg(1);
    #1.1;
    cfg_rst_n = 1'b1;
    wait_clk(8);
  endtask

  task automatic register_access(logic write, logic [3:0] address, logic [31:0] data);
    int cycles = 0;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && cycles < 40) begin
      @(negedge cfg_clk);
      cycles++;
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && cycles < 80) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cycles >= 40) $display("register access to %0d not acknowledged", address);
  endtask

  task automatic send_tile();
    int sent = 0;
    int waited = 0;
    while (sent < 256 && waited < 4000) begin
      @(negedge clk);
      pix_valid = 1'b1;
      for (int word = 0; word < 8; word++) pix_data[32 * word +: 32] = $urandom;
      @(posedge clk);
      if (pix_ready === 1'b1) sent++;
      waited++;
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_data = 'x;
    $display("%0d pixel beats sent", sent);
  endtask

  initial begin
    // Clocks stopped, every register unknown: each reset alone forces its handshake outputs low.
    #1.0;
    rst_n = 1'b0;
    #2.0;
    expect_low("pix_ready", pix_ready);
    expect_low("out_valid", out_valid);
    rst_n = 1'b1;
    #1.0;
    cfg_rst_n = 1'b0;
    #2.0;
    expect_low("cfg_ack", cfg_ack);
    cfg_rst_n = 1'b1;

    // Both resets with the clocks running, then traffic
    clk_running = 1'b1;
    cfg_running = 1'b1;
    wait_clk(4);
    reset_both();
    watching = 1'b1;
    wait_clk(64);
    register_access(1'b1, 4'd0, 32'h0000_0005);
    register_access(1'b0, 4'd0, 32'h0);
    register_access(1'b0, 4'd4, 32'h0);
    send_tile();
    while (beats < 16 && samples < 4000) wait_clk(1);

    // Core reset alone with both clocks stopped in mid-stream
    @(negedge clk);
    clk_running = 1'b0;
    cfg_running = 1'b0;
    #(CFG_PERIOD);
    rst_n = 1'b0;
    #1.0;
    expect_low("pix_ready", pix_ready);
    expect_low("out_valid", out_valid);
    clk_running = 1'b1;
    cfg_running = 1'b1;
    wait_clk(40);
    wait_cfg(4);
    rst_n = 1'b1;
    wait_clk(64);

    // Register-port reset alone, clocks stopped with an acknowledge high
    fork
      begin
        @(negedge cfg_clk);
        cfg_we = 1'b0;
        cfg_addr = 4'd0;
        cfg_req = 1'b1;
      end
      begin
        repeat (40) begin
          if (cfg_ack !== 1'b1) @(posedge cfg_clk);
        end
        if (cfg_ack !== 1'b1) $display("register read not acknowledged before the register-port reset");
      end
    join
    #0.2;
    clk_running = 1'b0;
    cfg_running = 1'b0;
    #(CFG_PERIOD);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #1.0;
    expect_low("cfg_ack", cfg_ack);
    clk_running = 1'b1;
    cfg_running = 1'b1;
    wait_cfg(8);
    cfg_rst_n = 1'b1;
    wait_clk(200);

    $display("%0d clk samples, %0d output beats", samples, beats);
    for (int index = 0; index < 4; index++) $display("RESULT unknown %s %0d", control_names[index], unknown[index]);
    $display("RESULT high_in_reset %0d", high_in_reset);
    $display("RESULT beats %0d", beats);
    $finish;
  end

endmodule
