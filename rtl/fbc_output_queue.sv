// Output queue: holds code words from the block path and hands them to the
// beat buffer one 128-bit beat at a time, lowest bits first. A beat moves
// whenever the beat buffer's registered state shows room, so the queue never
// looks at out_ready. Each word's slot was reserved by the reader when the
// block was read, and its credit returns as the fourth beat leaves. The
// head beat is chosen by a one-hot register over every beat of every slot,
// so that each select bit drives only one beat's worth of the multiplexer.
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
  localparam int WORD_BEATS = WORD_BITS / BEAT_BITS;
  localparam int BEATS = WORDS * WORD_BEATS;
  localparam logic [BEATS-1:0] LAST_BEATS = {WORDS{1'b1, (WORD_BEATS - 1)'(0)}};
  localparam int OCCUPANCY_BITS = $clog2(WORDS + 1);
  localparam int GATE_BITS = 128;
  localparam int GATES = WORD_BITS / GATE_BITS;

  logic [WORD_BITS-1:0]    slots [WORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [OCCUPANCY_BITS-1:0] count;
  logic [BEATS-1:0]        head;

  assign beat_valid = (count != '0) & space;
  assign beat_last = |(head & LAST_BEATS);
  assign credit_return = beat_valid & beat_last;

  // Head beat
  always_comb begin
    beat_data = '0;
    for (int index = 0; index < BEATS; index++) begin
      beat_data = beat_data | (slots[index / WORD_BEATS][BEAT_BITS*(index % WORD_BEATS) +: BEAT_BITS] & {BEAT_BITS{head[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      count <= '0;
      head <= BEATS'(1);
    end
    else begin
      if (word_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(WORDS - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (beat_valid) begin
        head <= {head[BEATS-2:0], head[BEATS-1]};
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
