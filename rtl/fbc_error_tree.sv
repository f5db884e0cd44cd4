// Error accumulation of one encoder: the lane errors of a row are summed in
// groups of four, and the group sums of every row of the block are added into
// the block's total, which holds from the last row until the next block starts.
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

  logic                   group_valid;
  logic                   group_first;
  logic                   group_clock;
  logic                   total_clock;
  logic [GROUP_WIDTH-1:0] group_next [GROUPS];
  logic [GROUP_WIDTH-1:0] group_sum [GROUPS];
  logic [ERROR_BITS-1:0]  total_next;

  always_ff @(posedge clk) begin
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
      group_next[g] = '0;
      for (int n = 0; n < 4; n++) begin
        group_next[g] = group_next[g] + GROUP_WIDTH'(lane_errors[(4 * g + n) * WIDTH +: WIDTH]);
      end
    end
  end

  always_ff @(posedge group_clock) begin
    group_sum <= group_next;
  end

  // Block total
  always_comb begin
    total_next = group_first ? '0 : total;
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + ERROR_BITS'(group_sum[g]);
    end
  end

  always_ff @(posedge total_clock) begin
    total <= total_next;
  end

endmodule
