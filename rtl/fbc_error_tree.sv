// Error accumulation of one encoder: the lane errors of a row are summed in
// groups of four, and the group sums of every row of the block are added into
// the block's total, which holds from the last row until the next block starts.
// Both stages reduce their operands in carry-save form and end in fast
// adders. The first row of a block is summed apart from the running total
// and selected at the end, so the first-row flag has the whole cycle to fan
// out.
module fbc_error_tree
  import fbc_pkg::*;
#(
  parameter int WIDTH = 15
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   lane_valid,
  input  logic                   lane_first,
  input  logic [LANES*WIDTH-1:0] lane_errors,
  output logic [ERROR_BITS-1:0]  total
);

  localparam int GROUPS = LANES / 4;
  localparam int GROUP_WIDTH = WIDTH + 2;

  function automatic logic [ERROR_BITS-1:0] save_sum(input logic [ERROR_BITS-1:0] first,
                                                     input logic [ERROR_BITS-1:0] second,
                                                     input logic [ERROR_BITS-1:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [ERROR_BITS-1:0] save_carry(input logic [ERROR_BITS-1:0] first,
                                                       input logic [ERROR_BITS-1:0] second,
                                                       input logic [ERROR_BITS-1:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic                   group_valid;
  logic                   group_first;
  logic                   group_clock;
  logic                   total_clock;
  logic [ERROR_BITS-1:0]  group_save_sum [GROUPS];
  logic [ERROR_BITS-1:0]  group_save_carry [GROUPS];
  logic [GROUP_WIDTH-1:0] group_next [GROUPS];
  logic [GROUP_WIDTH-1:0] group_sum [GROUPS];
  logic [ERROR_BITS-1:0]  total_save_sum;
  logic [ERROR_BITS-1:0]  total_save_carry;
  logic [ERROR_BITS-1:0]  started;
  logic [ERROR_BITS-1:0]  continued;

  // Control, kept apart from the other encoders' copies
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
    end
    else begin
      group_valid <= lane_valid;
      group_first <= lane_first;
    end
  end

  fbc_clock_gate group_gate (
    .clk        (clk),
    .enable     (lane_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (group_clock)
  );

  fbc_clock_gate total_gate (
    .clk        (clk),
    .enable     (group_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (total_clock)
  );

  // Groups of four lanes
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_save_sum[g] = ERROR_BITS'(lane_errors[4 * g * WIDTH +: WIDTH]);
      group_save_carry[g] = ERROR_BITS'(lane_errors[(4 * g + 1) * WIDTH +: WIDTH]);
      for (int n = 2; n < 4; n++) begin
        automatic logic [ERROR_BITS-1:0] error = ERROR_BITS'(lane_errors[(4 * g + n) * WIDTH +: WIDTH]);
        automatic logic [ERROR_BITS-1:0] sum = save_sum(group_save_sum[g], group_save_carry[g], error);
        group_save_carry[g] = save_carry(group_save_sum[g], group_save_carry[g], error);
        group_save_sum[g] = sum;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    fbc_fast_adder #(
      .WIDTH(GROUP_WIDTH)
    ) adder (
      .first (group_save_sum[g][GROUP_WIDTH-1:0]),
      .second(group_save_carry[g][GROUP_WIDTH-1:0]),
      .sum   (group_next[g])
    );
  end

  always_ff @(posedge group_clock) begin
    group_sum <= group_next;
  end

  // Block total
  always_comb begin
    total_save_sum = ERROR_BITS'(group_sum[0]);
    total_save_carry = ERROR_BITS'(group_sum[1]);
    for (int g = 2; g < GROUPS; g++) begin
      automatic logic [ERROR_BITS-1:0] sum = save_sum(total_save_sum, total_save_carry, ERROR_BITS'(group_sum[g]));
      total_save_carry = save_carry(total_save_sum, total_save_carry, ERROR_BITS'(group_sum[g]));
      total_save_sum = sum;
    end
  end

  fbc_fast_adder #(
    .WIDTH(ERROR_BITS)
  ) started_adder (
    .first (total_save_sum),
    .second(total_save_carry),
    .sum   (started)
  );

  fbc_fast_adder #(
    .WIDTH(ERROR_BITS)
  ) continued_adder (
    .first (save_sum(total_save_sum, total_save_carry, total)),
    .second(save_carry(total_save_sum, total_save_carry, total)),
    .sum   (continued)
  );

  always_ff @(posedge total_clock) begin
    total <= group_first ? started : continued;
  end

endmodule
