// Unit bench of the output queue and beat buffer: beat order, the valid/ready rules under back-pressure, credits and reset.
`timescale 1ns / 1ps

module fbc_output_tb;

  import fbc_pkg::*;

  localparam int WORDS = 6;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 reset_n = 1'b0;
  logic                 word_valid = 1'b0;
  logic [WORD_BITS-1:0] word_data = '0;
  logic                 space;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_last;
  logic                 credit_return;
  logic                 out_ready = 1'b0;
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic                 out_last;

  fbc_output_queue #(
    .WORDS(WORDS)
  ) output_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .space        (space),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .credit_return(credit_return)
  );

  fbc_beat_buffer beat_buffer (
    .clk       (clk),
    .reset     (reset),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_last (beat_last),
    .space     (space),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  always #0.5 clk = !clk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned credits = WORDS;
  int unsigned words_wanted = 0;
  int unsigned words_in = 0;
  int unsigned beats_out = 0;
  int unsigned ready_mode = 0;
  int unsigned ready_step = 0;
  int unsigned word_cycle [$];
  logic [BEAT_BITS-1:0] expected [$];
  logic [BEAT_BITS-1:0] last_sent = '0;
  logic                 last_sent_last = 1'b0;
  bit                   was_valid = 1'b0;
  bit                   was_taken = 1'b0;
  logic [BEAT_BITS-1:0] was_data;
  logic                 was_last;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Port rules and beat order, sampled at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n && !reset) begin
      if (was_valid && !was_taken && (!out_valid || out_data !== was_data || out_last !== was_last)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      if (!out_valid && (out_data !== last_sent || out_last !== last_sent_last)) begin
        fail("idle port does not hold the last beat sent");
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0 || out_data !== expected[0]) begin
          fail("beat out of order");
        end
        else begin
          void'(expected.pop_front());
        end
        if (out_last !== (beats_out % 4 == 3)) begin
          fail("out_last on the wrong beat");
        end
        last_sent <= out_data;
        last_sent_last <= out_last;
        beats_out <= beats_out + 1;
      end
      if (credit_return) begin
        credits <= credits + 1;
      end
    end
    was_valid <= out_valid;
    was_taken <= out_valid && out_ready;
    was_data <= out_data;
    was_last <= out_last;
  end

  // Word source: one word at most every four cycles, only with a credit
  int unsigned next_word = 0;
  always @(posedge clk) begin
    bit credit_back;
    credit_back = credit_return;
    #0.1;
    word_valid <= 1'b0;
    if (!reset && words_in < words_wanted && cycle >= next_word && credits + int'(credit_back) > 0) begin
      word_valid <= 1'b1;
      for (int part = 0; part < WORD_BITS / 32; part++) begin
        word_data[32*part +: 32] <= $urandom;
      end
      credits = credits - 1;
      words_in <= words_in + 1;
      word_cycle.push_back(cycle);
      next_word = cycle + 4 + (($urandom % 3 == 0) ? $urandom % 6 : 0);
    end
  end

  always @(posedge clk) begin
    if (word_valid && !reset) begin
      for (int beat = 0; beat < 4; beat++) begin
        expected.push_back(word_data[BEAT_BITS*beat +: BEAT_BITS]);
      end
    end
  end

  // Ready patterns: always, 1 0 1 1, alternating, random
  always @(posedge clk) begin
    #0.2;
    ready_step <= ready_step + 1;
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= (ready_step % 4) != 1;
      2: out_ready <= ready_step[0];
      default: out_ready <= ($urandom % 3) != 0;
    endcase
  end

  task automatic run_words(input int words);
    words_wanted = words_wanted + words;
    wait (words_in == words_wanted);
    wait (expected.size() == 0);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int unsigned rise;
    repeat (4) @(posedge clk);
    #0.3;
    reset_n = 1'b1;
    @(posedge clk);
    #0.3;
    reset = 1'b0;

    // The first beat is offered two edges after the word arrives
    words_wanted = 1;
    wait (word_valid);
    @(posedge clk);
    rise = cycle;
    @(posedge clk);
    #0.1;
    if (!out_valid || out_data !== expected[0]) begin
      fail("first beat not on the port two edges after its word");
    end
    run_words(0);

    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      run_words(40);
      if (credits != WORDS) begin
        fail($sformatf("%0d credits after draining", credits));
      end
      $display("ready pattern %0d: %0d beats", mode, beats_out);
    end

    // Reset with a word half sent and the port stalled
    ready_mode = 3;
    words_wanted = words_wanted + 8;
    wait (beats_out % 4 == 2 && out_valid && !out_ready);
    #0.3;
    reset_n = 1'b0;
    #0.1;
    if (out_valid) begin
      fail("out_valid high after reset_n fell");
    end
    @(posedge clk);
    #0.1;
    if (out_data !== '0 || out_last !== 1'b0) begin
      fail("beat registers not cleared by reset");
    end
    #0.2;
    reset = 1'b1;
    words_wanted = words_in;
    repeat (3) @(posedge clk);
    #0.3;
    reset_n = 1'b1;
    expected.delete();
    credits = WORDS;
    last_sent = '0;
    last_sent_last = 1'b0;
    beats_out = 0;
    @(posedge clk);
    #0.3;
    reset = 1'b0;
    run_words(30);
    if (credits != WORDS) begin
      fail($sformatf("%0d credits after the reset", credits));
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
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
