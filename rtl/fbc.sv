// Saltpeter-FBC top: pixel beats are written into a two-set tile buffer,
// each complete tile is read one 4x4 block at a time into the block path,
// and the chosen code words leave through the output queue and beat buffer
// as four 128-bit beats. The register port on cfg_clk holds the mode mask
// and reads the per-mode block counters of the core across the two clocks.
module fbc
  import fbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pix_valid,
  output logic                       pix_ready,
  input  logic [PIXEL_BEAT_BITS-1:0] pix_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [BEAT_BITS-1:0]       out_data,
  output logic                       out_last,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,
  input  logic                       cfg_req,
  output logic                       cfg_ack,
  input  logic                       cfg_we,
  input  logic [3:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // Cycles from a block's SRAM read to its first beat: one into the block
  // register, the block path, one into the queue and one into the beat buffer.
  localparam int LATENCY = 1 + BLOCK_PATH_LATENCY + 2;

  // A word slot is held from the read until its fourth beat leaves the
  // queue, plus the credit register, and a block is read every
  // CYCLES_PER_BLOCK cycles.
  localparam int CREDIT_REGISTERS = 1;
  localparam int SLOT_CYCLES = LATENCY + 4 + CREDIT_REGISTERS;
  localparam int QUEUE_WORDS = (SLOT_CYCLES + CYCLES_PER_BLOCK - 1) / CYCLES_PER_BLOCK;

  logic                       core_reset_n;
  logic                       core_reset;
  logic                       config_reset_n;
  logic                       core_reset_config_n;
  logic                       config_reset_core_n;

  logic [1:0]                 set_free_next;
  logic                       write_valid;
  logic                       write_set;
  logic [7:0]                 write_beat;
  logic [PIXEL_BEAT_BITS-1:0] write_data;
  logic                       read_enable;
  logic                       read_set;
  logic [5:0]                 read_address;
  logic                       block_valid;
  logic [BLOCK_BITS-1:0]      block_data;
  logic [3:0]                 block_mask;
  logic [3:0]                 core_mask;
  logic                       word_valid;
  logic [WORD_BITS-1:0]       word_data;
  logic [1:0]                 word_mode;
  logic                       space;
  logic                       beat_valid;
  logic [BEAT_BITS-1:0]       beat_data;
  logic                       beat_last;
  logic                       credit_return;
  logic [MODES*COUNT_BITS-1:0]  counts;
  logic                       mask_toggle;
  logic [2:0]                 mask;
  logic                       counter_request;
  logic [1:0]                 counter_select;
  logic                       counter_acknowledge;
  logic [COUNT_BITS-1:0]      snapshot;

  assign scan_out = '0;

  // Resets
  fbc_reset_sync core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_reset_n)
  );

  // Pipeline register for the fanout of the core reset
  always_ff @(posedge clk) begin
    core_reset <= !core_reset_n;
  end

  fbc_reset_sync config_reset_sync (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .reset_out_n(config_reset_n)
  );

  fbc_reset_sync core_reset_config_sync (
    .clk        (cfg_clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_reset_config_n)
  );

  fbc_reset_sync config_reset_core_sync (
    .clk        (clk),
    .reset_in_n (cfg_rst_n),
    .reset_out_n(config_reset_core_n)
  );

  // Pixel input and tile buffer
  fbc_input_stage input_stage (
    .clk          (clk),
    .reset        (core_reset),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .set_free_next(set_free_next),
    .write_valid  (write_valid),
    .write_set    (write_set),
    .write_beat   (write_beat),
    .write_data   (write_data)
  );

  fbc_tile_control #(
    .QUEUE_WORDS(QUEUE_WORDS)
  ) tile_control (
    .clk          (clk),
    .reset        (core_reset),
    .write_valid  (write_valid),
    .write_set    (write_set),
    .write_beat   (write_beat),
    .credit_return(credit_return),
    .core_mask    (core_mask),
    .set_free_next(set_free_next),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .read_address (read_address),
    .applied_mask (block_mask)
  );

  fbc_tile_buffer tile_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_set   (write_set),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_address(read_address),
    .block_valid (block_valid),
    .block_data  (block_data)
  );

  // Block path
  fbc_block_path block_path (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .block_valid(block_valid),
    .block_data (block_data),
    .block_mask (block_mask),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_mode  (word_mode)
  );

  // Code-word output
  fbc_output_queue #(
    .WORDS(QUEUE_WORDS)
  ) output_queue (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .space        (space),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .credit_return(credit_return)
  );

  fbc_beat_buffer beat_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_last (beat_last),
    .space     (space),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  // Counters and register port
  fbc_counters counters (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .word_mode (word_mode),
    .counts    (counts)
  );

  fbc_counter_snapshot counter_snapshot (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .request    (counter_request),
    .select     (counter_select),
    .counts     (counts),
    .acknowledge(counter_acknowledge),
    .snapshot   (snapshot)
  );

  fbc_mask_receiver mask_receiver (
    .clk           (clk),
    .reset         (core_reset),
    .config_reset_n(config_reset_core_n),
    .toggle        (mask_toggle),
    .mask          (mask),
    .core_mask     (core_mask)
  );

  fbc_register_port register_port (
    .cfg_clk            (cfg_clk),
    .reset_n            (config_reset_n),
    .core_reset_n       (core_reset_config_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .mask_toggle        (mask_toggle),
    .mask               (mask),
    .counter_request    (counter_request),
    .counter_select     (counter_select),
    .counter_acknowledge(counter_acknowledge),
    .snapshot           (snapshot)
  );

endmodule
