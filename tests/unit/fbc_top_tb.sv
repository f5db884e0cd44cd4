// Unit bench of the control around the block path: stream timing, latency, queue and reset behaviour of fbc.
`timescale 1ns / 1ps

module fbc_top_tb;

  import fbc_pkg::*;

  localparam realtime CLOCK_PERIOD = 0.9375;
  localparam realtime CONFIG_PERIOD = 5.0;
  localparam int LATENCY = BLOCK_PATH_LATENCY + 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [255:0] pix_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_last;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_we = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fbc dut (.*);

  always #(CLOCK_PERIOD / 2) clk = !clk;
  always #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned beats_sent = 0;
  int unsigned words_sent = 0;
  int unsigned beats_in = 0;
  int unsigned tile_end_cycle [$];
  int unsigned first_beat_cycle [$];
  int unsigned ready_low_cycles = 0;
  int unsigned last_beat_cycle = 0;
  int unsigned latency_seen = 0;
  int unsigned beats_wanted = 0;
  int unsigned beats_offered = 0;
  bit          random_ready = 1'b0;
  bit          count_ready_low = 1'b0;
  bit          held_valid = 1'b0;
  logic [127:0] held_data;
  logic        held_last;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Pixel source and sink checks, sampled at each rising edge of clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (pix_valid && pix_ready) begin
        beats_in <= beats_in + 1;
        if (beats_in % 256 == 255) begin
          tile_end_cycle.push_back(cycle);
        end
      end
      if (count_ready_low && pix_valid && !pix_ready) begin
        ready_low_cycles <= ready_low_cycles + 1;
      end
      if (held_valid && (!out_valid || out_data !== held_data || out_last !== held_last)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      held_last <= out_last;
      if (out_valid && out_ready) begin
        if (out_last !== (beats_sent % 4 == 3)) begin
          fail("out_last on the wrong beat");
        end
        // With out_ready high, a tile's first beat went onto the port one edge earlier.
        if (beats_sent % 256 == 0) begin
          first_beat_cycle.push_back(cycle - 1);
        end
        beats_sent <= beats_sent + 1;
        last_beat_cycle <= cycle;
        if (out_last) begin
          words_sent <= words_sent + 1;
        end
      end
    end
    else begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    bit taken;
    taken = pix_valid && pix_ready;
    #0.1;
    if (taken || !pix_valid) begin
      if (beats_offered < beats_wanted) begin
        pix_valid <= 1'b1;
        beats_offered <= beats_offered + 1;
        for (int word = 0; word < 8; word++) begin
          pix_data[32*word +: 32] <= $urandom;
        end
      end
      else begin
        pix_valid <= 1'b0;
      end
    end
    if (random_ready) begin
      out_ready <= ($urandom % 3) != 0;
    end
    else begin
      out_ready <= 1'b1;
    end
  end

  // Register access from the host side, synchronous to cfg_clk
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data, output logic [31:0] result, output int unsigned cycles);
    @(posedge cfg_clk);
    #0.2;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!cfg_ack);
    result = cfg_rdata;
    #0.2;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack);
  endtask

  task automatic run_tiles(input int tiles);
    beats_wanted = beats_wanted + 256 * tiles;
    wait (beats_in == beats_wanted);
  endtask

  task automatic drain();
    wait (beats_sent == beats_in);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    logic [31:0] value;
    int unsigned cycles;
    int unsigned total;
    int unsigned span;

    #40;
    cfg_rst_n = 1'b1;
    #10;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Sustained stream
    count_ready_low = 1'b1;
    run_tiles(4);
    count_ready_low = 1'b0;
    drain();
    if (ready_low_cycles != 0) begin
      fail($sformatf("pix_ready low in %0d cycles of a sustained stream", ready_low_cycles));
    end
    if (words_sent != 4 * 64) begin
      fail($sformatf("%0d words for 4 tiles", words_sent));
    end
    for (int tile = 0; tile < 4; tile++) begin
      latency_seen = first_beat_cycle[tile] - (tile_end_cycle[tile] + 2);
      if (latency_seen != LATENCY) begin
        fail($sformatf("tile %0d latency %0d", tile, latency_seen));
      end
    end
    span = last_beat_cycle - first_beat_cycle[0];
    $display("FIGURE latency_cycles %0d", first_beat_cycle[0] - (tile_end_cycle[0] + 2));
    $display("FIGURE cycles_per_block %0.3f", real'(span) / real'(words_sent));
    if (span != 4 * words_sent) begin
      fail($sformatf("%0d cycles for %0d words", span, words_sent));
    end

    // Counters and mask register
    total = 0;
    for (int mode = 0; mode < 4; mode++) begin
      register_access(1'b0, 4'(4 + mode), '0, value, cycles);
      total += value;
      if (cycles > 8) begin
        fail($sformatf("counter read took %0d cycles", cycles));
      end
    end
    if (total != words_sent) begin
      fail($sformatf("counters sum to %0d for %0d words", total, words_sent));
    end
    register_access(1'b0, 4'd0, '0, value, cycles);
    if (value != 32'hF || cycles > 3) begin
      fail($sformatf("MODE_MASK reads %h after %0d cycles", value, cycles));
    end
    register_access(1'b1, 4'd0, 32'hFFFF_FFF2, value, cycles);
    if (cycles > 3) begin
      fail($sformatf("write took %0d cycles", cycles));
    end
    register_access(1'b0, 4'd0, '0, value, cycles);
    if (value != 32'hA) begin
      fail($sformatf("MODE_MASK reads %h after writing 2", value));
    end
    register_access(1'b0, 4'd9, '0, value, cycles);
    if (value != 32'h0) begin
      fail($sformatf("unlisted address reads %h", value));
    end

    // Back-pressure
    random_ready = 1'b1;
    run_tiles(3);
    drain();
    random_ready = 1'b0;
    if (words_sent != 7 * 64) begin
      fail($sformatf("%0d words after back-pressure", words_sent));
    end

    // Core reset in mid-traffic
    random_ready = 1'b1;
    beats_wanted = beats_wanted + 512;
    wait (beats_in % 256 == 100 && beats_sent > beats_in - 256);
    #0.3;
    rst_n = 1'b0;
    beats_wanted = beats_offered;
    pix_valid = 1'b0;
    #0.05;
    if (pix_ready || out_valid) begin
      fail("handshake outputs high at once after rst_n fell");
    end
    repeat (33) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    beats_wanted = 0;
    beats_offered = 0;
    beats_in = 0;
    beats_sent = 0;
    words_sent = 0;
    tile_end_cycle.delete();
    first_beat_cycle.delete();
    @(posedge clk);
    #0.1;
    if (out_data !== '0 || out_last !== 1'b0) begin
      fail("output beat not cleared by reset");
    end
    run_tiles(2);
    drain();
    random_ready = 1'b0;
    if (words_sent != 2 * 64) begin
      fail($sformatf("%0d words after reset", words_sent));
    end
    total = 0;
    for (int mode = 0; mode < 4; mode++) begin
      register_access(1'b0, 4'(4 + mode), '0, value, cycles);
      total += value;
    end
    if (total != words_sent) begin
      fail($sformatf("counters sum to %0d after reset, %0d words", total, words_sent));
    end
    register_access(1'b0, 4'd0, '0, value, cycles);
    if (value != 32'hA) begin
      fail($sformatf("MODE_MASK reads %h after a core reset", value));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
