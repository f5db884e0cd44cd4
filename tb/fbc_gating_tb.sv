// Clock gating of fbc against its power intent: an idle block stops its clocks.
module fbc_gating_tb;

  localparam int BLOCK_CYCLES = 64 / fbc_pkg::LANES;
  // A beat passes the input register into its SRAM, and a sent word frees its queue slot, well within these cycles.
  localparam int TRANSFER_ALLOWANCE = 4;
  // The minimum core reset of the specification, which covers the reset pipeline, the clock gates and a
  // counter snapshot on its way.
  localparam int SETTLE = 32;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pix_valid = 1'b0;
  wire          pix_ready;
  logic [255:0] pix_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [127:0] out_data;
  wire          out_last;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  wire          cfg_ack;
  logic         cfg_we = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire  [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  real period_ns = 0.9375;
  int seed = 1;
  int errors = 0;
  longint cyc = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d, %0.3f ns: %s", cyc, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(1.3);
    forever #(2.5) cfg_clk = !cfg_clk;
  end

  // Traffic
  bit quarter_load = 1'b0;
  bit feed = 1'b0;
  int ready_percent = 100;
  longint last_beat_edge = -1000;
  longint pixel_beats = 0;
  longint words_received = 0;

  always @(posedge clk) begin
    bit offer;
    cyc = cyc + 1;
    if (!rst_n) begin
      pixel_beats = 0;
      words_received = 0;
    end else begin
      if (pix_valid && pix_ready) begin
        pixel_beats++;
        last_beat_edge = cyc;
      end
      if (out_valid && out_ready && out_last) words_received++;
    end
    if (!(pix_valid && !pix_ready)) begin
      offer = feed && rst_n && (!quarter_load || cyc - last_beat_edge >= BLOCK_CYCLES - 1);
      pix_valid <= offer;
      pix_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // Idle cycles: no reset, register access, word or whole tile in flight for a while, and no pixel beat
  // in the last few cycles, so that a slow producer leaves idle cycles between its beats. Decided at the
  // falling edge, for the next rising edge.
  longint busy_edge = 0;
  bit quiet = 1'b0;
  longint quiet_cycles = 0;
  int gates = 0;
  longint gate_checks = 0;

  always @(negedge clk) begin
    if (!rst_n || !cfg_rst_n || cfg_req || cfg_ack || out_valid || words_received != (pixel_beats / 256) * 64)
      busy_edge = cyc;
    quiet = cyc - busy_edge >= SETTLE && cyc - last_beat_edge >= TRANSFER_ALLOWANCE && !(pix_valid && pix_ready);
    if (quiet) quiet_cycles++;
  end

  // Register port
  task automatic register_access(bit write, logic [3:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    do @(posedge cfg_clk); while (!cfg_ack);
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  // Waits
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_tiles(int count, bit slow);
    longint target = pixel_beats + 256 * count;
    quarter_load = slow;
    feed = 1'b1;
    while (pixel_beats < target) @(posedge clk);
    feed = 1'b0;
  endtask

  task automatic wait_drain();
    longint start = cyc;
    while (words_received != (pixel_beats / 256) * 64 || out_valid) begin
      @(posedge clk);
      if (cyc - start > 2000 * BLOCK_CYCLES) begin
        fail($sformatf("%0d of %0d words received", words_received, (pixel_beats / 256) * 64));
        return;
      end
    end
  endtask

  task automatic idle_period();
    longint first = quiet_cycles;
    wait_clk(200);
    if (quiet_cycles - first < 100) fail($sformatf("only %0d idle cycles in an idle period", quiet_cycles - first));
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    wait_clk(40);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic register_port_reset();
    cfg_rst_n = 1'b0;
    wait_clk(40);
    #(period_ns * 0.3);
    cfg_rst_n = 1'b1;
  endtask

  initial begin
    longint first_quiet;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(100_000.0);
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(0.77);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clk(40);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    idle_period();

    // quarter load, one beat every block period: the block path stops between tiles, the input stage between beats
    first_quiet = quiet_cycles;
    send_tiles(2, 1'b1);
    if (quiet_cycles - first_quiet < 500) fail($sformatf("only %0d idle cycles at quarter load", quiet_cycles - first_quiet));
    wait_drain();
    idle_period();

    // full load with a stalling receiver
    ready_percent = 70;
    send_tiles(3, 1'b0);
    wait_drain();
    ready_percent = 100;
    idle_period();

    // register accesses, counter reads included
    register_access(1'b1, 4'd0, 32'h9);
    for (int a = 0; a < 8; a++) register_access(1'b0, a[3:0], 32'b0);
    idle_period();
    send_tiles(1, 1'b0);
    wait_drain();
    idle_period();

    // core reset in mid-tile and mid-word, then the register-port reset
    quarter_load = 1'b0;
    feed = 1'b1;
    wait (words_received >= 10);
    @(posedge clk iff out_valid && !out_last);
    #(period_ns * 0.4);
    core_reset();
    feed = 1'b0;
    idle_period();
    register_port_reset();
    idle_period();

    $display("%0d clock gates, each checked in %0d idle cycles (%0d checks)", gates, quiet_cycles, gate_checks);
    if (gates == 0 || gate_checks < longint'(gates) * 1000) fail("too few clock gates checked while idle");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

// The power intent of the plan (section Pipeline and latency): every register stage sits behind a clock
// gate whose enable is the stage's valid, so that a stage holding no block draws no clock power. The idle
// and quarter-load power targets rest on it, so every gate is closed while the block is idle.
module fbc_gate_check (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  bit counted = 1'b0;

  always @(negedge clock) begin
    if (fbc_gating_tb.quiet) begin
      if (!counted) fbc_gating_tb.gates++;
      counted = 1'b1;
      fbc_gating_tb.gate_checks++;
      if (enable || test_enable) fbc_gating_tb.fail($sformatf("clock gate %m open while the block is idle"));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L fbc_gate_check gate_check (
  .clock      (CLK),
  .enable     (ENA),
  .test_enable(SE)
);
