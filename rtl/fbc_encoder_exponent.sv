// Encoder of modes 0 and 1. Each lane rounds its sample's significand to six
// bits at a target exponent: the channel's E in mode 0, the channel and quad's
// max(Q, E - 3) in mode 1 (PER_QUAD). Rows enter the encoder's own input
// register, pass three lane stages, and leave their errors to the error tree
// and their codes to the code holder.
module fbc_encoder_exponent
  import fbc_pkg::*;
#(
  parameter bit PER_QUAD = 1'b1
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                row_valid,
  input  logic [2:0]                          row_step,
  input  logic [LANES*SAMPLE_BITS-1:0]        row,
  input  logic [4:0]                          target [4][4],
  output logic [ERROR_BITS-1:0]               error_total,
  output logic [BLOCK_SAMPLES*7-1:0]          fields
);

  logic                         stage_valid [4];
  logic [2:0]                   stage_step [4];
  logic                         stage_clock [4];
  logic [LANES*SAMPLE_BITS-1:0] samples;
  logic [1:0]                   row_quad [LANES/4];
  logic [1:0]                   quad [LANES/4];
  logic [LANES*7-1:0]           codes;
  logic [LANES*15-1:0]          errors;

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

  // Sample i = LANES * step + j of lane j is in channel i[1:0] and quad
  // {i[5], i[3]}. Each pixel's quad is registered with its samples, one copy
  // a pixel though several are equal, so the step doesn't fan out to every
  // target select.
  if (PER_QUAD) begin : quads
    always_comb begin
      for (int p = 0; p < LANES / 4; p++) begin
        automatic logic [5:0] index = 6'(LANES * row_step + 4 * p);
        row_quad[p] = {index[5], index[3]};
      end
    end

    (* keep *) always_ff @(posedge stage_clock[0]) begin
      quad <= row_quad;
    end
  end
  else begin : channels
    always_comb begin
      for (int p = 0; p < LANES / 4; p++) begin
        row_quad[p] = 2'd0;
        quad[p] = 2'd0;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [4:0] lane_target;

    assign lane_target = target[j % 4][quad[j / 4]];

    fbc_exponent_lane encode (
      .first_clock (stage_clock[1]),
      .second_clock(stage_clock[2]),
      .third_clock (stage_clock[3]),
      .sample      (samples[SAMPLE_BITS * j +: SAMPLE_BITS]),
      .target      (lane_target),
      .code        (codes[7 * j +: 7]),
      .error       (errors[15 * j +: 15])
    );
  end

  fbc_error_tree #(
    .WIDTH(15)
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
    .FIELD_BITS(7)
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
