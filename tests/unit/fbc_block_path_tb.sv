// Unit testbench of fbc_block_path against the reference model's vectors.
`timescale 1ns / 1ps

module fbc_block_path_tb;
  import fbc_pkg::*;

  localparam int MAX_BEATS = 2048;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_ISSUED = 4096;
  localparam int DECISION_CYCLE = BLOCK_PATH_LATENCY - 2;
  localparam int PACK_CYCLE = BLOCK_PATH_LATENCY - 1;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  block_valid = 1'b0;
  logic [BLOCK_BITS-1:0] block_data = '0;
  logic [MODES-1:0]      block_mask = 4'hF;
  logic                  word_valid;
  logic [WORD_BITS-1:0]  word_data;
  logic [1:0]            word_mode;

  fbc_block_path dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .block_valid(block_valid),
    .block_data (block_data),
    .block_mask (block_mask),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_mode  (word_mode)
  );

  always #0.5 clk = !clk;

  logic [255:0]         pixels [MAX_BEATS];
  logic [WORD_BITS-1:0] words [4 * MAX_BLOCKS];
  logic [95:0]          errors [MAX_BLOCKS];

  // Issued blocks, in order
  logic [WORD_BITS-1:0]  expected_word [MAX_ISSUED][MODES];
  logic [ERROR_BITS-1:0] expected_error [MAX_ISSUED][MODES];
  logic [1:0]            expected_mode [MAX_ISSUED];
  int                    issue_cycle [MAX_ISSUED];
  bit                    dropped [MAX_ISSUED];
  int                    issued = 0;
  int                    completed = 0;
  int                    checked_words = 0;
  int                    checked_candidates = 0;
  int                    failures = 0;
  int                    cycle = 0;
  int                    mode_count [MODES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [15:0] clamp(input logic [15:0] h);
    if (h[14:10] == 5'd31) begin
      return {h[15], 15'h7BFF};
    end
    return h;
  endfunction

  function automatic logic [1:0] choose(input logic [ERROR_BITS-1:0] error [MODES], input logic [3:0] mask);
    logic [1:0] best;
    best = 2'd3;
    for (int m = 2; m >= 0; m--) begin
      if (mask[m] && error[m] <= error[best]) begin
        best = 2'(m);
      end
    end
    return best;
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Checks in the cycles the datapath holds each result
  always @(negedge clk) begin
    for (int n = completed; n < issued; n++) begin
      if (!dropped[n] && cycle == issue_cycle[n] + DECISION_CYCLE) begin
        for (int m = 0; m < MODES; m++) begin
          if (dut.error_total[m] !== expected_error[n][m]) begin
            fail($sformatf("block %0d mode %0d error %0d, expected %0d", n, m, dut.error_total[m], expected_error[n][m]));
          end
        end
      end
      if (!dropped[n] && cycle == issue_cycle[n] + PACK_CYCLE) begin
        for (int m = 0; m < MODES; m++) begin
          checked_candidates++;
          if (dut.candidate[m] !== expected_word[n][m]) begin
            fail($sformatf("block %0d mode %0d word\n  got      %h\n  expected %h", n, m, dut.candidate[m], expected_word[n][m]));
          end
        end
      end
    end
    if (reset && word_valid) begin
      fail("word_valid during reset");
    end
    if (!reset && word_valid) begin
      while (completed < issued && dropped[completed]) begin
        completed++;
      end
      if (completed == issued) begin
        fail("word_valid with no block in flight");
      end
      else begin
        if (cycle != issue_cycle[completed] + BLOCK_PATH_LATENCY) begin
          fail($sformatf("block %0d word after %0d cycles", completed, cycle - issue_cycle[completed]));
        end
        if (word_mode !== expected_mode[completed] || word_data[1:0] !== expected_mode[completed]) begin
          fail($sformatf("block %0d mode %0d, expected %0d", completed, word_mode, expected_mode[completed]));
        end
        if (word_data !== expected_word[completed][expected_mode[completed]]) begin
          fail($sformatf("block %0d word\n  got      %h\n  expected %h", completed, word_data, expected_word[completed][expected_mode[completed]]));
        end
        mode_count[word_mode]++;
        checked_words++;
        completed++;
      end
    end
    else if (!reset) begin
      for (int n = completed; n < issued; n++) begin
        if (!dropped[n] && cycle == issue_cycle[n] + BLOCK_PATH_LATENCY) begin
          fail($sformatf("block %0d word missing", n));
        end
      end
    end
  end

  // One block of a tile, from the pixel beats
  task automatic issue(input int tile, input int number, input int block_index, input logic [3:0] mask);
    logic [ERROR_BITS-1:0] error [MODES];
    for (int y = 0; y < 4; y++) begin
      logic [255:0] beat;
      beat = pixels[256 * tile + 8 * (4 * (number / 8) + y) + number % 8];
      for (int s = 0; s < 16; s++) begin
        block_data[256 * y + 16 * s +: 16] = clamp(beat[16 * s +: 16]);
      end
    end
    for (int m = 0; m < MODES; m++) begin
      expected_word[issued][m] = words[4 * block_index + m];
      error[m] = errors[block_index][24 * m +: ERROR_BITS];
      expected_error[issued][m] = error[m];
    end
    expected_mode[issued] = choose(error, mask);
    issue_cycle[issued] = cycle;
    dropped[issued] = 1'b0;
    issued++;
    block_mask = mask;
    block_valid = 1'b1;
    @(negedge clk);
    block_valid = 1'b0;
    block_data = '0;
  endtask

  // gap: largest number of extra idle cycles between blocks; reset_at: block
  // index at which a reset cuts in, or -1
  task automatic run_case(input string name, input bit random_mask, input int gap, input int reset_at);
    int blocks;
    int file;
    string line;
    blocks = 0;
    file = $fopen({"tests/cases/", name, ".errors.hex"}, "r");
    if (file == 0) begin
      fail({"no vectors for ", name});
    end
    else begin
      while ($fgets(line, file) > 0) begin
        blocks++;
      end
      $fclose(file);
    end
    if (blocks > MAX_BLOCKS || blocks % 64 != 0) begin
      fail($sformatf("%s has %0d blocks", name, blocks));
      blocks = 0;
    end
    $readmemh({"tests/cases/", name, ".pixels.hex"}, pixels, 0, 4 * blocks - 1);
    $readmemh({"tests/cases/", name, ".words.hex"}, words, 0, 4 * blocks - 1);
    $readmemh({"tests/cases/", name, ".errors.hex"}, errors, 0, blocks - 1);
    for (int n = 0; n < blocks; n++) begin
      logic [3:0] mask;
      mask = random_mask ? {1'b1, 3'($urandom)} : 4'hF;
      if (n == reset_at) begin
        repeat ($urandom_range(0, CYCLES_PER_BLOCK + 8)) @(negedge clk);
        reset = 1'b1;
        for (int k = completed; k < issued; k++) begin
          dropped[k] = 1'b1;
        end
        repeat (3) @(negedge clk);
        reset = 1'b0;
      end
      issue(n / 64, n % 64, n, mask);
      repeat (CYCLES_PER_BLOCK - 1) @(negedge clk);
      if (gap > 0 && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, gap)) @(negedge clk);
      end
    end
    repeat (BLOCK_PATH_LATENCY + 2) @(negedge clk);
    $display("case %s: %0d blocks", name, blocks);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fork
      begin
        repeat (200000) @(negedge clk);
        fail("watchdog");
        $finish;
      end
    join_none
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    run_case("workload", 1'b0, 0, -1);
    run_case("edges", 1'b1, 0, -1);
    run_case("alternating", 1'b1, 0, 100);
    run_case("distinct", 1'b1, 5, -1);
    run_case("workload", 1'b1, 3, 200);
    $display("words %0d, candidates %0d, modes %0d %0d %0d %0d", checked_words, checked_candidates,
             mode_count[0], mode_count[1], mode_count[2], mode_count[3]);
    if (failures == 0 && checked_words > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
