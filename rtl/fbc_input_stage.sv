// Input stage: takes pixel beats, clamps infinities and NaNs to the largest
// finite value of their sign and registers each beat with its beat number
// and tile-buffer set, to be written one edge later. pix_ready comes from a
// register decided a cycle ahead from the free space the tile control
// reports, and the synchronized reset forces it low at once.
module fbc_input_stage
  import fbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       pix_valid,
  output logic                       pix_ready,
  input  logic [PIXEL_BEAT_BITS-1:0] pix_data,
  input  logic [1:0]                 set_free_next,
  output logic                       write_valid,
  output logic                       write_set,
  output logic [7:0]                 write_beat,
  output logic [PIXEL_BEAT_BITS-1:0] write_data
);

  localparam int GATE_BITS = 128;
  localparam int GATES = PIXEL_BEAT_BITS / GATE_BITS;
  localparam int SAMPLES = PIXEL_BEAT_BITS / SAMPLE_BITS;

  logic                       ready_register;
  logic                       accept;
  logic                       tile_end;
  logic                       fill_set;
  logic                       fill_set_next;
  logic [7:0]                 beat;
  logic                       control_clock;
  logic [GATES-1:0]           data_clock;
  logic [PIXEL_BEAT_BITS-1:0] clamped;

  assign pix_ready = ready_register & reset_n;
  assign accept = pix_valid & pix_ready;
  assign tile_end = accept & (beat == 8'd255);
  assign fill_set_next = fill_set ^ tile_end;

  // Clamp
  always_comb begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      if (pix_data[SAMPLE_BITS*sample+10 +: 5] == 5'h1F) begin
        clamped[SAMPLE_BITS*sample +: SAMPLE_BITS] = {pix_data[SAMPLE_BITS*sample+15], 15'h7BFF};
      end
      else begin
        clamped[SAMPLE_BITS*sample +: SAMPLE_BITS] = pix_data[SAMPLE_BITS*sample +: SAMPLE_BITS];
      end
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      ready_register <= set_free_next[fill_set_next];
      write_valid <= accept;
    end
  end

  // Beat and set counters
  fbc_clock_gate control_gate (
    .clk        (clk),
    .enable     (accept | reset),
    .test_enable(scan_en),
    .gated_clk  (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      beat <= 8'd0;
      fill_set <= 1'b0;
      write_beat <= 8'd0;
      write_set <= 1'b0;
    end
    else begin
      beat <= beat + 8'd1;
      fill_set <= fill_set_next;
      write_beat <= beat;
      write_set <= fill_set;
    end
  end

  // Pixel register
  for (genvar gate = 0; gate < GATES; gate++) begin : pixel
    fbc_clock_gate data_gate (
      .clk        (clk),
      .enable     (accept | reset),
      .test_enable(scan_en),
      .gated_clk  (data_clock[gate])
    );

    logic [GATE_BITS-1:0] group_data;

    always_ff @(posedge data_clock[gate]) begin
      group_data <= clamped[GATE_BITS*gate +: GATE_BITS];
    end

    assign write_data[GATE_BITS*gate +: GATE_BITS] = group_data;
  end

endmodule
