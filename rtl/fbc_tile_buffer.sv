// Tile buffer: two sets of four SRAMs, each holding one tile. Row y of a
// tile lives in SRAM y mod 4 at address 8(y div 4) + (x div 4), so one read
// of a set's four SRAMs at the block index returns a whole 4x4 block. The
// read data passes only the set multiplexer on its way into the block
// register, since the SRAM access takes most of the cycle.
module fbc_tile_buffer
  import fbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       write_valid,
  input  logic                       write_set,
  input  logic [7:0]                 write_beat,
  input  logic [PIXEL_BEAT_BITS-1:0] write_data,
  input  logic                       read_enable,
  input  logic                       read_set,
  input  logic [5:0]                 read_address,
  output logic                       block_valid,
  output logic [BLOCK_BITS-1:0]      block_data
);

  localparam int GATE_BITS = 128;
  localparam int GATES = BLOCK_BITS / GATE_BITS;

  logic [5:0]           write_address;
  logic [BLOCK_BITS-1:0] read_data [2];
  logic                 fetch_valid;
  logic                 fetch_set;
  logic [GATES-1:0]     block_clock;

  assign write_address = {write_beat[7:5], write_beat[2:0]};

  // SRAMs
  for (genvar set = 0; set < 2; set++) begin : sets
    logic       set_write;
    logic       set_read;
    logic [5:0] address;

    assign set_write = write_valid & (write_set == set);
    assign set_read = read_enable & (read_set == set);
    assign address = set_write ? write_address : read_address;

    for (genvar row = 0; row < 4; row++) begin : rows
      logic row_write;

      assign row_write = set_write & (write_beat[4:3] == row);

      fbc_sram memory (
        .clk         (clk),
        .enable      (row_write | set_read),
        .write_enable(row_write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data[set][PIXEL_BEAT_BITS*row +: PIXEL_BEAT_BITS])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_set <= 1'b0;
      block_valid <= 1'b0;
    end
    else begin
      fetch_valid <= read_enable;
      fetch_set <= read_set;
      block_valid <= fetch_valid;
    end
  end

  // Block register
  for (genvar gate = 0; gate < GATES; gate++) begin : block
    fbc_clock_gate block_gate (
      .clk        (clk),
      .enable     (fetch_valid | reset),
      .test_enable(scan_en),
      .gated_clk  (block_clock[gate])
    );

    logic [GATE_BITS-1:0] group_data;

    always_ff @(posedge block_clock[gate]) begin
      group_data <= read_data[fetch_set][GATE_BITS*gate +: GATE_BITS];
    end

    assign block_data[GATE_BITS*gate +: GATE_BITS] = group_data;
  end

  // Reads and writes never meet in one set.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_valid && (read_set == write_set)));
    end
  end

endmodule
