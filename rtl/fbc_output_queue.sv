// Output queue: holds code words from the block path and hands them to the
// beat buffer one 128-bit beat at a time, lowest bits first. A beat moves
// whenever the beat buffer's registered state shows room, so the queue never
// looks at out_ready. Each word's slot was reserved by the reader when the
// block was read, and its credit returns as the fourth beat leaves.
module fbc_output_queue
  import fbc_pkg::*;
#(
  parameter int WORDS = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 space,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_last,
  output logic                 credit_return
);

  localparam int POINTER_BITS = $clog2(WORDS);
  localparam int OCCUPANCY_BITS = $clog2(WORDS + 1);
  localparam int GATE_BITS = 128;
  localparam int GATES = WORD_BITS / GATE_BITS;

  logic [WORD_BITS-1:0]    slots [WORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [OCCUPANCY_BITS-1:0] count;
  logic [1:0]              beat;

  assign beat_valid = (count != '0) & space;
  assign beat_data = slots[read_pointer][BEAT_BITS*beat +: BEAT_BITS];
  assign beat_last = (beat == 2'd3);
  assign credit_return = beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat <= 2'd0;
    end
    else begin
      if (word_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(WORDS - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
      if (credit_return) begin
        read_pointer <= (read_pointer == POINTER_BITS'(WORDS - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      count <= count + OCCUPANCY_BITS'(word_valid) - OCCUPANCY_BITS'(credit_return);
    end
  end

  // Word slots
  for (genvar slot = 0; slot < WORDS; slot++) begin : storage
    logic             slot_write;
    logic [GATES-1:0] slot_clock;

    assign slot_write = word_valid & (write_pointer == slot);

    for (genvar gate = 0; gate < GATES; gate++) begin : group
      fbc_clock_gate slot_gate (
        .clk        (clk),
        .enable     (slot_write | reset),
        .test_enable(scan_en),
        .gated_clk  (slot_clock[gate])
      );

      logic [GATE_BITS-1:0] group_data;

      always_ff @(posedge slot_clock[gate]) begin
        group_data <= word_data[GATE_BITS*gate +: GATE_BITS];
      end

      assign slots[slot][GATE_BITS*gate +: GATE_BITS] = group_data;
    end
  end

  // Every word arrives with a slot reserved for it.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!word_valid || credit_return || (count != OCCUPANCY_BITS'(WORDS)));
    end
  end

endmodule
