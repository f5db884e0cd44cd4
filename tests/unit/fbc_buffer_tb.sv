// Unit bench of the input stage, tile control and tile buffer: block contents, read timing, mask and credits.
`timescale 1ns / 1ps

module fbc_buffer_tb;

  import fbc_pkg::*;

  localparam int QUEUE_WORDS = 6;
  localparam int RETURN_DELAY = BLOCK_PATH_LATENCY + 6;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  reset_n = 1'b0;
  logic                  pix_valid = 1'b0;
  logic                  pix_ready;
  logic [255:0]          pix_data = '0;
  logic [1:0]            set_free_next;
  logic                  write_valid;
  logic                  write_set;
  logic [7:0]            write_beat;
  logic [255:0]          write_data;
  logic                  credit_return = 1'b0;
  logic [3:0]            core_mask = 4'hF;
  logic                  read_enable;
  logic                  read_set;
  logic [5:0]            read_address;
  logic [3:0]            applied_mask;
  logic                  block_valid;
  logic [BLOCK_BITS-1:0] block_data;

  fbc_input_stage input_stage (
    .clk          (clk),
    .reset        (reset),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .set_free_next(set_free_next),
    .write_valid  (write_valid),
    .write_set    (write_set),
    .write_beat   (write_beat),
    .write_data   (write_data)
  );

  fbc_tile_control #(
    .QUEUE_WORDS(QUEUE_WORDS)
  ) tile_control (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_set    (write_set),
    .write_beat   (write_beat),
    .credit_return(credit_return),
    .core_mask    (core_mask),
    .set_free_next(set_free_next),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .read_address (read_address),
    .applied_mask (applied_mask)
  );

  fbc_tile_buffer tile_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_set   (write_set),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_address(read_address),
    .block_valid (block_valid),
    .block_data  (block_data)
  );

  always #0.5 clk = !clk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned beats_wanted = 0;
  int unsigned beats_offered = 0;
  int unsigned beats_in = 0;
  int unsigned blocks_out = 0;
  int unsigned last_read = 0;
  int unsigned ready_low = 0;
  int unsigned stall_percent = 0;
  bit          sustained = 1'b0;
  logic [255:0] accepted [$];
  int unsigned tile_end [$];
  int unsigned read_edge [$];
  int unsigned credit_due [$];
  logic [3:0]  tile_mask [$];
  logic [3:0]  read_mask [$];
  logic [3:0]  block_mask_expected [$];

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [15:0] clamp(input logic [15:0] sample);
    if (sample[14:10] == 5'h1F) begin
      return {sample[15], 15'h7BFF};
    end
    return sample;
  endfunction

  function automatic logic [255:0] clamp_beat(input logic [255:0] beat);
    logic [255:0] result;
    for (int sample = 0; sample < 16; sample++) begin
      result[16*sample +: 16] = clamp(beat[16*sample +: 16]);
    end
    return result;
  endfunction

  // Checks at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (pix_valid && pix_ready) begin
        accepted.push_back(clamp_beat(pix_data));
        beats_in <= beats_in + 1;
        if (beats_in % 256 == 255) begin
          tile_end.push_back(cycle);
        end
      end
      if (sustained && pix_valid && !pix_ready) begin
        ready_low <= ready_low + 1;
      end
      if (read_enable) begin
        if (read_address == 6'd0) begin
          read_edge.push_back(cycle);
          tile_mask.push_back(core_mask);
        end
        if (last_read != 0 && cycle - last_read < CYCLES_PER_BLOCK) begin
          fail("block reads closer than CYCLES_PER_BLOCK");
        end
        if (sustained && last_read != 0 && cycle - last_read != CYCLES_PER_BLOCK) begin
          fail($sformatf("block read %0d cycles after the previous one in a sustained stream", cycle - last_read));
        end
        last_read <= cycle;
        credit_due.push_back(cycle + RETURN_DELAY);
      end
      if (block_valid) begin
        check_block();
      end
    end
  end

  // Credits return in order, at most one every four cycles, later under stalls
  int unsigned next_credit = 0;
  always @(posedge clk) begin
    #0.1;
    credit_return <= 1'b0;
    if (credit_due.size() != 0 && cycle + 1 >= credit_due[0] && cycle + 1 >= next_credit && !reset) begin
      if (($urandom % 100) >= stall_percent) begin
        credit_return <= 1'b1;
        void'(credit_due.pop_front());
        next_credit = cycle + 1 + 4;
      end
    end
  end

  task automatic check_block();
    int unsigned tile;
    int unsigned block;
    int unsigned row;
    int unsigned beat;
    logic [BLOCK_BITS-1:0] expected;
    tile = blocks_out / 64;
    block = blocks_out % 64;
    for (int y = 0; y < 4; y++) begin
      row = 4 * (block / 8) + y;
      beat = 256 * tile + 8 * row + block % 8;
      expected[256*y +: 256] = accepted[beat];
    end
    if (block_data !== expected) begin
      fail($sformatf("tile %0d block %0d holds the wrong pixels", tile, block));
    end
    if (applied_mask !== tile_mask[tile]) begin
      fail($sformatf("tile %0d block %0d mask %h, %h at its first read", tile, block, applied_mask, tile_mask[tile]));
    end
    blocks_out <= blocks_out + 1;
  endtask

  // Pixel source with some infinities and NaNs
  always @(posedge clk) begin
    bit taken;
    taken = pix_valid && pix_ready;
    #0.1;
    if (taken || !pix_valid) begin
      if (beats_offered < beats_wanted && (sustained || ($urandom % 4) != 0)) begin
        pix_valid <= 1'b1;
        beats_offered <= beats_offered + 1;
        for (int sample = 0; sample < 16; sample++) begin
          pix_data[16*sample +: 16] <= (($urandom % 8) == 0) ? {1'($urandom), 5'h1F, 10'($urandom)} : 16'($urandom);
        end
      end
      else begin
        pix_valid <= 1'b0;
      end
    end
  end

  // The mask changes at random points
  always @(posedge clk) begin
    #0.2;
    if (($urandom % 50) == 0) begin
      core_mask <= {1'b1, 3'($urandom)};
    end
  end

  task automatic run_tiles(input int tiles);
    beats_wanted = beats_wanted + 256 * tiles;
    wait (beats_in == beats_wanted);
    wait (blocks_out == beats_in / 4);
    repeat (30) @(posedge clk);
  endtask

  task automatic restart();
    accepted.delete();
    tile_end.delete();
    read_edge.delete();
    tile_mask.delete();
    credit_due.delete();
    beats_wanted = 0;
    beats_offered = 0;
    beats_in = 0;
    blocks_out = 0;
    last_read = 0;
    next_credit = 0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.3;
    reset_n = 1'b1;
    @(posedge clk);
    #0.3;
    reset = 1'b0;

    // Sustained stream: first read at T + 2, a read every four cycles, no bubble
    sustained = 1'b1;
    run_tiles(4);
    sustained = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      if (read_edge[tile] != tile_end[tile] + 2) begin
        fail($sformatf("tile %0d first read at T + %0d", tile, read_edge[tile] - tile_end[tile]));
      end
    end
    if (ready_low != 0) begin
      fail($sformatf("pix_ready low for %0d cycles of a sustained stream", ready_low));
    end
    $display("sustained: 4 tiles, first reads at T + 2");

    // Gaps in the input and credits held back
    stall_percent = 70;
    last_read = 0;
    run_tiles(5);
    stall_percent = 0;
    $display("stalls: %0d blocks checked", blocks_out);

    // Core reset in mid-tile, then a fresh start at a tile boundary
    beats_wanted = beats_wanted + 300;
    wait (beats_in >= beats_wanted - 130);
    #0.3;
    reset_n = 1'b0;
    #0.1;
    if (pix_ready) begin
      fail("pix_ready high after reset_n fell");
    end
    @(posedge clk);
    #0.3;
    reset = 1'b1;
    pix_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.3;
    reset_n = 1'b1;
    restart();
    @(posedge clk);
    #0.3;
    reset = 1'b0;
    run_tiles(3);
    $display("after reset: %0d blocks checked", blocks_out);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
