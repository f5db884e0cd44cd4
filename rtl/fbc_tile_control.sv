// Tile-buffer control: tracks which of the two SRAM sets holds a complete
// tile and issues one block read every CYCLES_PER_BLOCK cycles, but only
// while the output queue has a word slot free for it (a credit), so nothing
// after the read ever stalls. A tile's first read is issued while its last
// beat is being written, so the read reaches the SRAMs on the next edge, and
// a set is free for writing from the cycle after its tile's last read, which
// set_free_next already counts when that read is issued in the same cycle.
module fbc_tile_control
  import fbc_pkg::*;
#(
  parameter int QUEUE_WORDS = 6
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       write_valid,
  input  logic       write_set,
  input  logic [7:0] write_beat,
  input  logic       credit_return,
  input  logic [3:0] core_mask,
  output logic [1:0] set_free_next,
  output logic       read_enable,
  output logic       read_set,
  output logic [5:0] read_address,
  output logic [3:0] applied_mask
);

  localparam int WAIT_BITS = $clog2(CYCLES_PER_BLOCK);
  localparam int CREDIT_BITS = $clog2(QUEUE_WORDS + 1);

  logic [1:0]             set_full;
  logic [1:0]             set_full_next;
  logic                   next_read_set;
  logic [5:0]             block;
  logic [WAIT_BITS-1:0]   wait_count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   completing;
  logic                   tile_ready;
  logic                   issue;
  logic                   last_issue;

  assign completing = write_valid & (write_beat == 8'd255);
  assign tile_ready = set_full[next_read_set] | (completing & (write_set == next_read_set));
  assign issue = tile_ready & (wait_count == '0) & (credits != '0) & !reset;
  assign last_issue = issue & (block == 6'd63);

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_full_next[set] = (set_full[set] & !(last_issue & (next_read_set == 1'(set)))) | (completing & (write_set == 1'(set)));
    end
  end

  assign set_free_next = ~set_full_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_full <= 2'b00;
      next_read_set <= 1'b0;
      block <= 6'd0;
      wait_count <= '0;
      credits <= CREDIT_BITS'(QUEUE_WORDS);
      read_enable <= 1'b0;
      read_set <= 1'b0;
      read_address <= 6'd0;
    end
    else begin
      set_full <= set_full_next;
      read_enable <= issue;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
      if (issue) begin
        block <= block + 6'd1;
        next_read_set <= next_read_set ^ last_issue;
        wait_count <= WAIT_BITS'(CYCLES_PER_BLOCK - 1);
        read_set <= next_read_set;
        read_address <= block;
      end
      else if (wait_count != '0) begin
        wait_count <= wait_count - WAIT_BITS'(1);
      end
    end
  end

  // The applied mask changes only at a tile's first block read.
  always_ff @(posedge clk) begin
    if (reset) begin
      applied_mask <= 4'hF;
    end
    else if (read_enable && (read_address == 6'd0)) begin
      applied_mask <= core_mask;
    end
  end

  // No beat lands in a set whose tile waits to be read, and no credit comes back unreserved.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!write_valid || !set_full[write_set]);
      assert (!credit_return || issue || (credits != CREDIT_BITS'(QUEUE_WORDS)));
    end
  end

endmodule
