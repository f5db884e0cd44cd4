// Encoder of mode 2. Each lane codes its sample's sign-ordered value as a
// six-bit offset from the channel's base, rounded at the channel's shift. Rows
// enter the encoder's own input register, pass three lane stages, and leave
// their errors to the error tree and their codes to the code holder.
module fbc_encoder_base
  import fbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                row_valid,
  input  logic [2:0]                          row_step,
  input  logic [LANES*SAMPLE_BITS-1:0]        row,
  input  logic [15:0]                         base_key [4],
  input  logic [3:0]                          shift [4],
  input  logic [9:0]                          round_mask [4],
  input  logic [9:0]                          half [4],
  output logic [ERROR_BITS-1:0]               error_total,
  output logic [BLOCK_SAMPLES*6-1:0]          fields
);

  logic                         stage_valid [4];
  logic [2:0]                   stage_step [4];
  logic                         stage_clock [4];
  logic [LANES*SAMPLE_BITS-1:0] samples;
  logic [LANES*6-1:0]           codes;
  logic [LANES*10-1:0]          errors;

  // Stage 0 is the input register, stages 1 to 3 the lanes. Each encoder
  // keeps its own control flops, which synthesis would otherwise merge
  // across the encoders into one with the fanout of all.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 4; s++) begin
        stage_valid[s] <= 1'b0;
        stage_step[s] <= '0;
      end
    end
    else begin
      stage_valid[0] <= row_valid;
      stage_step[0] <= row_step;
      for (int s = 1; s < 4; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_step[s] <= stage_step[s - 1];
      end
    end
  end

  fbc_clock_gate input_gate (
    .clk        (clk),
    .enable     (row_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (stage_clock[0])
  );

  for (genvar s = 1; s < 4; s++) begin : lane_stage
    fbc_clock_gate gate (
      .clk        (clk),
      .enable     (stage_valid[s - 1] || reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[s])
    );
  end

  always_ff @(posedge stage_clock[0]) begin
    samples <= row;
  end

  // Lane j codes a sample of channel j % 4
  for (genvar j = 0; j < LANES; j++) begin : lane
    fbc_base_lane encode (
      .first_clock (stage_clock[1]),
      .second_clock(stage_clock[2]),
      .third_clock (stage_clock[3]),
      .sample      (samples[SAMPLE_BITS * j +: SAMPLE_BITS]),
      .base_key    (base_key[j % 4]),
      .shift       (shift[j % 4]),
      .round_mask  (round_mask[j % 4]),
      .half        (half[j % 4]),
      .code        (codes[6 * j +: 6]),
      .error       (errors[10 * j +: 10])
    );
  end

  fbc_error_tree #(
    .WIDTH(10)
  ) error_tree (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lane_valid (stage_valid[3]),
    .lane_first (stage_step[3] == 3'd0),
    .lane_errors(errors),
    .total      (error_total)
  );

  fbc_code_holder #(
    .FIELD_BITS(6)
  ) code_holder (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .code_valid(stage_valid[3]),
    .code_step (stage_step[3]),
    .codes     (codes),
    .fields    (fields)
  );

endmodule
