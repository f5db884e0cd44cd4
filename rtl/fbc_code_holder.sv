// Code holding of one encoder. A row's codes are ready several cycles before
// the block's mode, while the next block's rows follow every cycle, so each
// row's codes are carried two cycles beside the error accumulation and then
// written into that row's segment. All segments then hold the same block in
// the cycle the packer selects its word.
module fbc_code_holder
  import fbc_pkg::*;
#(
  parameter int FIELD_BITS = 7
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                code_valid,
  input  logic [2:0]                          code_step,
  input  logic [LANES*FIELD_BITS-1:0]         codes,
  output logic [BLOCK_SAMPLES*FIELD_BITS-1:0] fields
);

  localparam int SEGMENT_BITS = LANES * FIELD_BITS;

  logic                    first_valid;
  logic                    second_valid;
  logic [2:0]              first_step;
  logic [2:0]              second_step;
  logic                    first_clock;
  logic                    second_clock;
  logic [SEGMENT_BITS-1:0] first_carry;
  logic [SEGMENT_BITS-1:0] second_carry;

  // Control, kept apart from the other encoders' copies
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      first_step <= '0;
      second_step <= '0;
    end
    else begin
      first_valid <= code_valid;
      second_valid <= first_valid;
      first_step <= code_step;
      second_step <= first_step;
    end
  end

  fbc_clock_gate first_gate (
    .clk        (clk),
    .enable     (code_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (first_clock)
  );

  fbc_clock_gate second_gate (
    .clk        (clk),
    .enable     (first_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_carry <= codes;
  end

  always_ff @(posedge second_clock) begin
    second_carry <= first_carry;
  end

  // Row segments
  for (genvar step = 0; step < CYCLES_PER_BLOCK; step++) begin : segment
    logic                    segment_clock;
    logic [SEGMENT_BITS-1:0] held;

    fbc_clock_gate gate (
      .clk        (clk),
      .enable     ((second_valid && second_step == 3'(step)) || reset),
      .test_enable(scan_en),
      .gated_clk  (segment_clock)
    );

    always_ff @(posedge segment_clock) begin
      held <= second_carry;
    end

    assign fields[step * SEGMENT_BITS +: SEGMENT_BITS] = held;
  end

endmodule
