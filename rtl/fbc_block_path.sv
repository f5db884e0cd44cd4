// Datapath of one block. The block is copied into the encode register, and
// its rows (LANES samples each) are sent one a cycle through a shared row
// register to the four encoders, in time to meet the range analysis. The
// mode decision takes the four error totals, and the packer selects the
// chosen word while the encoders' code holders still hold it.
module fbc_block_path
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  block_valid,
  input  logic [BLOCK_BITS-1:0] block_data,
  input  logic [MODES-1:0]      block_mask,
  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word_data,
  output logic [1:0]            word_mode
);

  // Cycles after block_valid: encode register 1, range analysis 2 to 4,
  // encoder input registers 3, lane results 6, error totals 8 to 7 +
  // CYCLES_PER_BLOCK, then the mode, the packer and word_valid.
  localparam int ROW_BITS = LANES * SAMPLE_BITS;
  localparam int DECISION_CYCLE = BLOCK_PATH_LATENCY - 2;
  localparam int PACK_CYCLE = BLOCK_PATH_LATENCY - 1;
  localparam int HEADER_BITS = MODES + 80 + 32 + 20;
  localparam int HEADER_COPIES = (PACK_CYCLE - 4) / CYCLES_PER_BLOCK;
  localparam int MASK_COPY = (DECISION_CYCLE - 4) / CYCLES_PER_BLOCK;
  localparam int MODE_COPIES = 8;

  // Only 8 and 16 lanes divide a block into whole rows
  if (LANES != 8 && LANES != 16) begin : lanes_check
    lanes_must_be_8_or_16 unsupported ();
  end

  logic [BLOCK_PATH_LATENCY:1] block_stage;
  logic                        encode_clock;
  logic [BLOCK_BITS-1:0]       block_keys;
  logic [BLOCK_BITS-1:0]       encode;
  logic [MODES-1:0]            encode_mask;
  logic                        source_active;
  logic [2:0]                  source_step;
  logic                        row_clock;
  logic                        row_valid;
  logic [2:0]                  row_step;
  logic [ROW_BITS-1:0]         row;

  logic [4:0]                  exponent [4];
  logic [4:0]                  quad_exponent [4][4];
  logic [4:0]                  block_exponent [4][4];
  logic [15:0]                 base_key [4];
  logic [3:0]                  shift [4];
  logic [9:0]                  round_mask [4];
  logic [9:0]                  half [4];
  logic [19:0]                 header_exponents;
  logic [31:0]                 header_offsets;
  logic [79:0]                 header_bases;
  logic                        analysis_mask_clock;
  logic [MODES-1:0]            analysis_mask;
  logic [HEADER_BITS-1:0]      header [HEADER_COPIES + 1];

  logic [ERROR_BITS-1:0]       error_total [MODES];
  logic [BLOCK_SAMPLES*7-1:0]  block_fields;
  logic [BLOCK_SAMPLES*7-1:0]  quad_fields;
  logic [BLOCK_SAMPLES*6-1:0]  base_fields;
  logic [BLOCK_SAMPLES*7-1:0]  fallback_fields;
  logic [WORD_BITS-1:0]        candidate [MODES];
  logic [1:0]                  mode [MODE_COPIES];

  // Block in flight, by cycle after block_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      block_stage <= '0;
    end
    else begin
      block_stage <= {block_stage[BLOCK_PATH_LATENCY-1:1], block_valid};
    end
  end

  // A reset drops the word of its first cycle too
  assign word_valid = block_stage[BLOCK_PATH_LATENCY] && !reset;

  // Encode register
  fbc_clock_gate encode_gate (
    .clk        (clk),
    .enable     (block_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (encode_clock)
  );

  // The encode register holds each sample as its ordered key (the
  // sign-ordered value plus 32768, with -0 just below +0), which the range
  // analysis compares directly. The rows turn back into halves.
  always_comb begin
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      automatic logic [15:0] h = block_data[SAMPLE_BITS * i +: SAMPLE_BITS];
      block_keys[SAMPLE_BITS * i +: SAMPLE_BITS] = {!h[15], h[14:0] ^ {15{h[15]}}};
    end
  end

  always_ff @(posedge encode_clock) begin
    encode <= block_keys;
    encode_mask <= block_mask;
  end

  // Row sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      source_active <= 1'b0;
      source_step <= '0;
      row_valid <= 1'b0;
      row_step <= '0;
    end
    else begin
      if (block_valid) begin
        source_active <= 1'b1;
        source_step <= '0;
      end
      else if (source_active) begin
        source_active <= source_step != 3'(CYCLES_PER_BLOCK - 1);
        source_step <= source_step + 3'd1;
      end
      row_valid <= source_active;
      row_step <= source_step;
    end
  end

  fbc_clock_gate row_gate (
    .clk        (clk),
    .enable     (source_active || reset),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  // The row select is one-hot and kept in four copies, each for a quarter
  // of the row, so that it doesn't fan out to the whole row.
  for (genvar part = 0; part < 4; part++) begin : row_part
    localparam int PART_BITS = ROW_BITS / 4;

    logic [CYCLES_PER_BLOCK-1:0] select;
    logic [PART_BITS-1:0]        chosen;
    logic [PART_BITS-1:0]        chosen_samples;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        select <= '0;
      end
      else if (block_valid) begin
        select <= CYCLES_PER_BLOCK'(1);
      end
      else begin
        select <= select << 1;
      end
    end

    always_comb begin
      chosen = '0;
      for (int step = 0; step < CYCLES_PER_BLOCK; step++) begin
        chosen = chosen | ({PART_BITS{select[step]}} & encode[ROW_BITS * step + PART_BITS * part +: PART_BITS]);
      end
    end

    always_comb begin
      for (int n = 0; n < PART_BITS / SAMPLE_BITS; n++) begin
        automatic logic [15:0] key = chosen[SAMPLE_BITS * n +: SAMPLE_BITS];
        chosen_samples[SAMPLE_BITS * n +: SAMPLE_BITS] = {!key[15], key[14:0] ^ {15{!key[15]}}};
      end
    end

    always_ff @(posedge row_clock) begin
      row[PART_BITS * part +: PART_BITS] <= chosen_samples;
    end
  end

  // Range analysis
  fbc_range_analyzer analyzer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .block_valid     (block_stage[1]),
    .block_keys      (encode),
    .exponent        (exponent),
    .quad_exponent   (quad_exponent),
    .base_key        (base_key),
    .shift           (shift),
    .round_mask      (round_mask),
    .half            (half),
    .header_exponents(header_exponents),
    .header_offsets  (header_offsets),
    .header_bases    (header_bases)
  );

  // Mask, bases, offsets and exponents, carried until the decision and the packer
  fbc_clock_gate analysis_mask_gate (
    .clk        (clk),
    .enable     (block_stage[3] || reset),
    .test_enable(scan_en),
    .gated_clk  (analysis_mask_clock)
  );

  always_ff @(posedge analysis_mask_clock) begin
    analysis_mask <= encode_mask;
  end

  assign header[0] = {analysis_mask, header_bases, header_offsets, header_exponents};

  for (genvar k = 1; k <= HEADER_COPIES; k++) begin : header_copy
    logic                   header_clock;
    logic [HEADER_BITS-1:0] held;

    fbc_clock_gate gate (
      .clk        (clk),
      .enable     (block_stage[3 + k * CYCLES_PER_BLOCK] || reset),
      .test_enable(scan_en),
      .gated_clk  (header_clock)
    );

    always_ff @(posedge header_clock) begin
      held <= header[k - 1];
    end

    assign header[k] = held;
  end

  // Encoders
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < 4; q++) begin
        block_exponent[c][q] = exponent[c];
      end
    end
  end

  fbc_encoder_exponent #(
    .PER_QUAD(1'b0)
  ) block_encoder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_step   (row_step),
    .row        (row),
    .target     (block_exponent),
    .error_total(error_total[0]),
    .fields     (block_fields)
  );

  fbc_encoder_exponent quad_encoder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_step   (row_step),
    .row        (row),
    .target     (quad_exponent),
    .error_total(error_total[1]),
    .fields     (quad_fields)
  );

  fbc_encoder_base base_encoder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_step   (row_step),
    .row        (row),
    .base_key   (base_key),
    .shift      (shift),
    .round_mask (round_mask),
    .half       (half),
    .error_total(error_total[2]),
    .fields     (base_fields)
  );

  fbc_encoder_fallback fallback_encoder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_step   (row_step),
    .row        (row),
    .error_total(error_total[3]),
    .fields     (fallback_fields)
  );

  // Decision and packing
  fbc_mode_decision #(
    .COPIES(MODE_COPIES)
  ) decision (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .decide (block_stage[DECISION_CYCLE]),
    .error  (error_total),
    .mask   (header[MASK_COPY][HEADER_BITS-1 -: MODES]),
    .mode   (mode)
  );

  // Code-word layouts
  assign candidate[0] = {42'd0, block_fields, header[HEADER_COPIES][19:0], 2'd0};
  assign candidate[1] = {10'd0, quad_fields, header[HEADER_COPIES][51:0], 2'd1};
  assign candidate[2] = {46'd0, base_fields, header[HEADER_COPIES][131:52], 2'd2};
  assign candidate[3] = {62'd0, fallback_fields, 2'd3};

  fbc_packer #(
    .COPIES(MODE_COPIES)
  ) packer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .pack     (block_stage[PACK_CYCLE]),
    .mode     (mode),
    .candidate(candidate),
    .word     (word_data)
  );

  assign word_mode = word_data[1:0];

endmodule
