// Self-checking top-level testbench of fbc, written from the interface specification.
module fbc_tb;

  localparam int MAX_TILES = 32;
  localparam longint NEVER = 64'sd1 << 60;
  localparam int FULL = 0;
  localparam int QUARTER = 1;
  localparam int RANDOM = 2;
  localparam int HIGH = 0;
  localparam int PATTERN = 1;
  localparam int LOW = 3;

  // Throughput and latency of the specification
  localparam int BLOCK_CYCLES = 64 / fbc_pkg::LANES;
  localparam int LATENCY = 12 + BLOCK_CYCLES;
  // The specification sets no edge for pix_ready's first rise after a core reset; the bench allows four from the pin.
  localparam int READY_SETTLE = 4;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pix_valid = 1'b0;
  wire          pix_ready;
  logic [255:0] pix_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_last;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  wire          cfg_ack;
  logic         cfg_we = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire  [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fbc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_last (out_last),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req  (cfg_req),
    .cfg_ack  (cfg_ack),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.9375;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 1.3;
  bit clk_run = 1'b1;
  bit cfg_run = 1'b1;
  bit checks_on = 1'b0;
  int errors = 0;
  longint words_checked = 0;
  longint beats_checked = 0;
  longint register_checks = 0;

  // Random numbers from the seed alone, so that a reseeded simulator repeats the run
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s: cycle %0d, %0.3f ns: %s", test_name, cyc, $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, %0d words checked", words_checked);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks
  longint cyc = 0;
  longint cfg_cyc = 0;
  real clk_start_ns = 0.0;
  real cfg_next_edge_ns = 0.0;
  event clk_edge;
  event cfg_edge;

  task automatic run_clk();
    longint half = 0;
    clk_start_ns = $realtime;
    forever begin
      half++;
      #(clk_start_ns + half * period_ns / 2.0 - $realtime);
      if (clk || clk_run) clk = !clk;
    end
  endtask

  // The configuration clock drifts by a picosecond a cycle, so its phase sweeps the core clock.
  task automatic run_cfg_clk();
    longint half = 0;
    real start;
    #(cfg_phase_ns);
    start = $realtime;
    forever begin
      half++;
      cfg_next_edge_ns = start + half * cfg_period_ns / 2.0;
      #(cfg_next_edge_ns - $realtime);
      if (cfg_clk || cfg_run) cfg_clk = !cfg_clk;
    end
  endtask

  function automatic bit near_clk_edge(real t);
    real phase;
    phase = (t - clk_start_ns) - $floor((t - clk_start_ns) / (period_ns / 2.0)) * (period_ns / 2.0);
    return phase < 0.03 || phase > period_ns / 2.0 - 0.03;
  endfunction

  // Case vectors
  string case_name;
  logic [255:0] pix_mem [MAX_TILES*256];
  logic [511:0] word_mem [MAX_TILES*256];
  logic [95:0] err_mem [MAX_TILES*64];
  int case_tiles = 0;

  task automatic load_case(string name);
    int blocks;
    case_name = name;
    for (int i = 0; i < MAX_TILES * 64; i++) err_mem[i] = '1;
    for (int i = 0; i < MAX_TILES * 256; i++) begin
      pix_mem[i] = {8{32'hDEAD_BEEF}};
      word_mem[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".pixels.hex"}, pix_mem);
    $readmemh({"tests/cases/", name, ".words.hex"}, word_mem);
    $readmemh({"tests/cases/", name, ".errors.hex"}, err_mem);
    blocks = 0;
    while (blocks < MAX_TILES * 64 && err_mem[blocks] != '1) blocks++;
    case_tiles = blocks / 64;
    if (blocks == 0 || blocks % 64 != 0) fail($sformatf("case %s: %0d blocks, not whole tiles", name, blocks));
    if (case_tiles * 256 < MAX_TILES * 256 && pix_mem[case_tiles * 256] != {8{32'hDEAD_BEEF}})
      fail($sformatf("case %s: more pixel beats than %0d tiles", name, case_tiles));
    if (case_tiles > 0 && pix_mem[case_tiles * 256 - 1] == {8{32'hDEAD_BEEF}})
      fail($sformatf("case %s: fewer pixel beats than %0d tiles", name, case_tiles));
    for (int b = 0; b < blocks; b++) begin
      for (int m = 0; m < 4; m++)
        if (word_mem[4 * b + m][1:0] != m[1:0]) fail($sformatf("case %s: block %0d word %0d has mode bits %0d", name, b, m, word_mem[4 * b + m][1:0]));
      for (int m = 0; m < 4; m++)
        if (err_mem[b][24 * m + 22 +: 2] != 0) fail($sformatf("case %s: block %0d error %0d over 22 bits", name, b, m));
    end
    $display("case %s: %0d tiles", name, case_tiles);
  endtask

  // Mode decision of the specification: smallest error among allowed modes, ties to the lower mode
  function automatic int choose_mode(int case_block, logic [3:0] mask);
    int best = 3;
    for (int m = 2; m >= 0; m--)
      if (mask[m] && err_mem[case_block][24 * m +: 24] <= err_mem[case_block][24 * best +: 24]) best = m;
    return best;
  endfunction

  // Tiles and blocks sent, in stream order
  typedef struct {
    int case_tile;
    longint last_edge;
    int epoch;
    longint first_offer;
    logic [7:0] alive;
    bit resolved;
    longint read_low;
    int serial;
  } tile_record_t;

  tile_record_t tiles[$];
  longint block_offer[$];
  int block_mode[$];
  int expected[$];
  int epoch = 0;
  longint epoch_start[$];
  longint epoch_end[$];

  // Block reads follow the rule of the specification while no queue slot is short. The bench knows the
  // reads exactly from a reset or a drained stream until the receiver first stalls; each stall starts a
  // new serial, and a tile is predicted only while the serial it was given at its last beat still holds.
  bit schedule_known = 1'b1;
  int stall_serial = 0;
  longint chain_last_read = -NEVER;
  longint bound_last_read = -NEVER;
  longint reads_predicted = 0;

  function automatic int case_block(int gid);
    return tiles[gid / 64].case_tile * 64 + gid % 64;
  endfunction

  function automatic logic [511:0] expected_word(int gid, int mask_index);
    int cb = case_block(gid);
    return word_mem[4 * cb + choose_mode(cb, {1'b1, mask_index[2:0]})];
  endfunction

  // Mode mask history: each value with the edges of its request and acknowledge
  typedef struct {
    logic [3:0] value;
    longint req_edge;
    longint ack_edge;
  } mask_event_t;

  mask_event_t mask_events[$];
  logic [3:0] register_mask = 4'hF;

  function automatic logic [7:0] masks_possible(longint low, longint high);
    logic [7:0] result = '0;
    longint superseded = NEVER;
    for (int k = mask_events.size() - 1; k >= 0; k--) begin
      if (mask_events[k].req_edge <= high && superseded > low && mask_events[k].req_edge < superseded)
        result[mask_events[k].value[2:0]] = 1'b1;
      if (mask_events[k].ack_edge != NEVER && mask_events[k].ack_edge + 9 < superseded)
        superseded = mask_events[k].ack_edge + 9;
    end
    return result;
  endfunction

  function automatic string mask_list(logic [7:0] set);
    string text = "";
    for (int i = 0; i < 8; i++)
      if (set[i]) text = {text, $sformatf(" %h", 4'h8 | i[3:0])};
    return text;
  endfunction

  // Producer
  int send_queue[$];
  bit feed_on = 1'b0;
  int feed_next = 0;
  int producer_rate = FULL;
  int producer_interval = BLOCK_CYCLES;
  int producer_probability = 100;
  bit producer_valid_in_reset = 1'b1;
  int producer_tile = -1;
  int producer_beat = 0;
  bit producer_abort = 1'b0;
  longint last_input_edge = -100;
  longint beats_accepted = 0;
  longint input_stalls = 0;
  int tiles_started = 0;
  int tiles_completed = 0;
  longint last_tile_start_edge = 0;

  // Receiver
  int ready_mode = HIGH;
  int ready_probability = 100;
  bit ready_pattern[$];
  int ready_index = 0;
  int beat_index = 0;
  logic [127:0] last_sent_data = '0;
  logic last_sent_last = 1'b0;
  longint first_output_edge = -1;
  bit measure_latency = 1'b0;
  int latency_max = -1;
  int latency_min = 1000;
  int latency_tiles = 0;
  longint words_per_mode[4];
  int last_word_mode = -1;
  longint mode_changes = 0;
  longint edges_since_release = 1000;
  longint cfg_edges_since_release = 1000;

  // Core monitor, producer and receiver
  task automatic monitor_core();
    if (!checks_on) return;
    if (!rst_n) begin
      if (pix_ready) fail("pix_ready high while rst_n is low");
      if (out_valid) fail("out_valid high while rst_n is low");
      return;
    end
    edges_since_release++;
    if (edges_since_release <= 2 && (pix_ready || out_valid))
      fail($sformatf("port ready or valid %0d edges after rst_n rose, before the release takes effect", edges_since_release));
    if (pix_valid && !pix_ready) input_stalls++;
    if (out_valid && !out_ready) begin
      stall_serial++;
      schedule_known = 1'b0;
    end
    check_pix_ready();
    if (!out_valid) begin
      if (out_data !== last_sent_data || out_last !== last_sent_last)
        fail($sformatf("out_data/out_last changed while out_valid is low: %h/%b, last beat sent %h/%b",
                       out_data, out_last, last_sent_data, last_sent_last));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("out_valid with no word expected, out_data %h", out_data));
      if (out_ready) begin
        last_sent_data = out_data;
        last_sent_last = out_last;
      end
      return;
    end
    check_beat();
  endtask

  // A set takes a new tile's first beat at the edge of its last block read or later (the beat is
  // written in the cycle after). Mid-tile the beat goes to the set already being filled.
  task automatic check_pix_ready();
    int held_low = 0;
    int held_high = 0;
    if (edges_since_release <= READY_SETTLE) return;
    for (int t = tiles.size() - 1; t >= 0 && t >= tiles.size() - 3; t--) begin
      longint last_read = tiles[t].read_low + 63 * BLOCK_CYCLES;
      longint last_read_high = NEVER;
      if (tiles[t].epoch != epoch) break;
      if (predicted(t)) last_read_high = last_read;
      else if (block_offer[t * 64 + 63] != NEVER) last_read_high = block_offer[t * 64 + 63] - 1 - LATENCY;
      if (last_read > cyc) held_low++;
      if (last_read_high > cyc) held_high++;
    end
    if (producer_beat > 0) held_high = 0;
    if (pix_ready && producer_beat == 0 && held_low >= 2)
      fail($sformatf("pix_ready high for a new tile while both sets hold tiles not yet read"));
    if (!pix_ready && held_high < 2)
      fail($sformatf("pix_ready low with room in the tile buffer (beat %0d of the tile, %0d sets held)", producer_beat, held_high));
  endtask

  task automatic check_beat();
    int gid = expected[0];
    int tile = gid / 64;
    int block = gid % 64;
    logic [7:0] alive;
    logic [7:0] matching = '0;
    if (block_offer[gid] == NEVER) begin
      block_offer[gid] = cyc;
      block_mode[gid] = out_data[1:0];
      if (block == 0) first_offer(tile);
      else check_block_offer(gid);
    end
    if (!out_ready) return;
    alive = tiles[tile].alive;
    for (int i = 0; i < 8; i++)
      if (alive[i]) begin
        logic [511:0] word = expected_word(gid, i);
        if (word[128 * beat_index +: 128] == out_data) matching[i] = 1'b1;
      end
    if (matching == 0) begin
      int first = 0;
      logic [511:0] word;
      while (first < 7 && !alive[first]) first++;
      word = expected_word(gid, first);
      fail($sformatf("tile %0d (case tile %0d) block %0d beat %0d: expected %h (mask %h, mode %0d), seen %h; masks possible:%s",
                     tile, tiles[tile].case_tile, block, beat_index, word[128 * beat_index +: 128], 4'h8 | first[3:0],
                     word[1:0], out_data, mask_list(alive)));
    end else begin
      tiles[tile].alive = matching;
    end
    if (out_last !== (beat_index == 3)) fail($sformatf("out_last %b on beat %0d of block %0d", out_last, beat_index, block));
    beats_checked++;
    last_sent_data = out_data;
    last_sent_last = out_last;
    if (first_output_edge < 0) first_output_edge = cyc;
    beat_index++;
    if (beat_index == 4) begin
      beat_index = 0;
      void'(expected.pop_front());
      words_checked++;
      words_per_mode[block_mode[gid]]++;
      if (block_mode[gid] != last_word_mode) mode_changes++;
      last_word_mode = block_mode[gid];
    end
  endtask

  function automatic bit predicted(int tile);
    return tiles[tile].serial >= 0 && tiles[tile].serial == stall_serial;
  endfunction

  // out_valid rises at edge R + LATENCY, so the bench samples it high first at the edge after.
  // A tile's first read is the predicted one, or lies between the rule's earliest read and the
  // first offer less the latency.
  task automatic first_offer(int tile);
    longint read_low = tiles[tile].read_low;
    longint read_high = cyc - 1 - LATENCY;
    int latency = int'(cyc - 1 - read_low);
    bit exact = predicted(tile);
    if (exact) read_high = read_low;
    if (read_high < read_low) read_high = read_low;
    tiles[tile].first_offer = cyc;
    tiles[tile].alive = masks_possible(read_low, read_high);
    tiles[tile].resolved = 1'b1;
    if (exact) reads_predicted++;
    if (exact ? latency != LATENCY : latency < LATENCY)
      fail($sformatf("tile %0d: first word offered at edge %0d, %0d cycles after its %s first read at edge %0d, not %0d",
                     tile, cyc, latency, exact ? "predicted" : "earliest", read_low, LATENCY));
    if (measure_latency) begin
      if (!exact) fail($sformatf("tile %0d: first read not predicted with out_ready high", tile));
      latency_tiles++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endtask

  // Every block is read no earlier than the rule allows, and exactly then while the reads are predicted.
  task automatic check_block_offer(int gid);
    int tile = gid / 64;
    longint read = tiles[tile].read_low + BLOCK_CYCLES * (gid % 64);
    if (cyc - 1 - read < LATENCY)
      fail($sformatf("tile %0d block %0d offered at edge %0d, before the earliest read at edge %0d plus %0d",
                     tile, gid % 64, cyc, read, LATENCY));
    else if (predicted(tile) && cyc - 1 - read != LATENCY)
      fail($sformatf("tile %0d block %0d offered at edge %0d, expected at edge %0d (read at edge %0d)",
                     tile, gid % 64, cyc, read + LATENCY + 1, read));
  endtask

  task automatic complete_tile();
    tile_record_t record;
    record.case_tile = producer_tile;
    record.last_edge = cyc;
    record.epoch = epoch;
    record.first_offer = NEVER;
    record.alive = '0;
    record.resolved = 1'b0;
    record.read_low = cyc + 2;
    if (bound_last_read + BLOCK_CYCLES > record.read_low) record.read_low = bound_last_read + BLOCK_CYCLES;
    record.serial = -1;
    if (schedule_known) begin
      longint predicted = cyc + 2;
      if (chain_last_read + BLOCK_CYCLES > predicted) predicted = chain_last_read + BLOCK_CYCLES;
      chain_last_read = predicted + 63 * BLOCK_CYCLES;
      record.read_low = predicted;
      record.serial = stall_serial;
    end
    bound_last_read = record.read_low + 63 * BLOCK_CYCLES;
    tiles.push_back(record);
    for (int n = 0; n < 64; n++) begin
      expected.push_back((tiles.size() - 1) * 64 + n);
      block_offer.push_back(NEVER);
      block_mode.push_back(-1);
    end
    tiles_completed++;
  endtask

  task automatic drive_producer();
    bit offer;
    if (!rst_n || producer_abort) begin
      if (producer_beat != 0 || producer_abort) begin
        producer_tile = -1;
        producer_beat = 0;
      end
      producer_abort = 1'b0;
    end else if (pix_valid && pix_ready) begin
      beats_accepted++;
      last_input_edge = cyc;
      if (producer_beat == 0) begin
        tiles_started++;
        last_tile_start_edge = cyc;
      end
      producer_beat++;
      if (producer_beat == 256) begin
        complete_tile();
        producer_tile = -1;
        producer_beat = 0;
      end
    end
    if (pix_valid && !pix_ready && rst_n && producer_tile >= 0) return;
    if (producer_tile < 0) begin
      if (send_queue.size() == 0 && feed_on) begin
        send_queue.push_back(feed_next);
        feed_next = (feed_next + 1) % case_tiles;
      end
      if (send_queue.size() > 0) producer_tile = send_queue.pop_front();
    end
    offer = producer_tile >= 0 && (rst_n || producer_valid_in_reset);
    case (producer_rate)
      QUARTER: offer = offer && cyc - last_input_edge >= producer_interval - 1;
      RANDOM: offer = offer && rnd_range(0, 99) < producer_probability;
      default: ;
    endcase
    pix_valid <= offer;
    if (offer) pix_data <= pix_mem[producer_tile * 256 + producer_beat];
    else pix_data <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endtask

  task automatic drive_receiver();
    bit ready;
    case (ready_mode)
      PATTERN: begin
        ready = ready_pattern[ready_index % ready_pattern.size()];
        ready_index++;
      end
      RANDOM: ready = rnd_range(0, 99) < ready_probability;
      LOW: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    out_ready <= ready;
  endtask

  // A drained stream leaves the queue empty, so reads follow the rule again.
  always @(posedge clk) begin
    cyc = cyc + 1;
    monitor_core();
    drive_producer();
    drive_receiver();
    if (rst_n && !schedule_known && expected.size() == 0 && !out_valid) begin
      schedule_known = 1'b1;
      chain_last_read = -NEVER;
    end
    ->clk_edge;
  end

  // Core reset at the pin
  longint core_reset_fall_edge = -1;
  longint core_reset_rise_edge = -1;
  longint core_reset_rise_cfg = -1000;
  int core_resets = 0;

  always @(negedge rst_n) begin
    if (checks_on) begin
      epoch_end[epoch] = cyc + 1;
      epoch++;
      epoch_start.push_back(cyc + 1);
      epoch_end.push_back(NEVER);
    end
    expected.delete();
    schedule_known = 1'b1;
    chain_last_read = -NEVER;
    bound_last_read = -NEVER;
    beat_index = 0;
    last_sent_data = '0;
    last_sent_last = 1'b0;
    producer_abort = 1'b1;
    core_reset_fall_edge = cyc;
    core_resets++;
    #0.001;
    if (checks_on && (pix_ready || out_valid)) fail("pix_ready or out_valid still high once rst_n has fallen");
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
    core_reset_rise_edge = cyc;
    core_reset_rise_cfg = cfg_cyc;
  end

  // Register-port reset at the pin
  longint cfg_reset_rise_cfg = -1000;
  int cfg_resets = 0;

  always @(negedge cfg_rst_n) begin
    register_mask = 4'hF;
    cfg_resets++;
    #0.001;
    if (checks_on && cfg_ack) fail("cfg_ack still high once cfg_rst_n has fallen");
  end

  always @(posedge cfg_rst_n) begin
    int index;
    mask_event_t reset_value;
    cfg_edges_since_release = 0;
    cfg_reset_rise_cfg = cfg_cyc;
    reset_value.value = 4'hF;
    reset_value.req_edge = cyc;
    reset_value.ack_edge = NEVER;
    mask_events.push_back(reset_value);
    index = mask_events.size() - 1;
    #(4.0 * cfg_period_ns);
    mask_events[index].ack_edge = cyc;
  end

  // Register-port host: commands queue up and are served in order on cfg_clk
  typedef struct {
    bit we;
    logic [3:0] addr;
    logic [31:0] wdata;
  } command_t;

  command_t commands[$];
  int commands_posted = 0;
  int commands_done = 0;
  bit last_dropped = 1'b0;
  logic [31:0] last_rdata = '0;
  int host_state = 0;
  command_t current;
  longint req_edge = 0;
  longint req_cfg = 0;
  int req_core_resets = 0;
  int req_cfg_resets = 0;
  int mask_event_index = -1;
  int ack_cycles_max_fast = 0;
  int ack_cycles_max_counter = 0;
  int reads_in_core_reset = 0;
  event cfg_req_raised;
  event cfg_ack_seen;

  task automatic host_start();
    current = commands.pop_front();
    cfg_req <= 1'b1;
    cfg_we <= current.we;
    cfg_addr <= current.addr;
    cfg_wdata <= current.wdata;
    req_edge = cyc;
    req_cfg = cfg_cyc;
    req_core_resets = core_resets;
    req_cfg_resets = cfg_resets;
    mask_event_index = -1;
    if (current.we && current.addr == 0) begin
      mask_event_t written;
      written.value = current.wdata[3:0] | 4'h8;
      written.req_edge = cyc;
      written.ack_edge = NEVER;
      mask_events.push_back(written);
      mask_event_index = mask_events.size() - 1;
    end
    host_state = 1;
    ->cfg_req_raised;
  endtask

  task automatic host_finish(bit dropped);
    last_dropped = dropped;
    commands_done++;
    host_state = 0;
  endtask

  always @(posedge cfg_clk) begin
    cfg_cyc = cfg_cyc + 1;
    if (checks_on) begin
      if (!cfg_rst_n && cfg_ack) fail("cfg_ack high while cfg_rst_n is low");
      if (cfg_rst_n) begin
        cfg_edges_since_release++;
        if (cfg_edges_since_release <= 2 && cfg_ack)
          fail($sformatf("cfg_ack %0d edges after cfg_rst_n rose, before the release takes effect", cfg_edges_since_release));
      end
    end
    case (host_state)
      1: begin
        if (!cfg_rst_n || cfg_resets != req_cfg_resets) begin
          cfg_req <= 1'b0;
          host_finish(1'b1);
        end else if (cfg_ack) begin
          cfg_req <= 1'b0;
          last_rdata = cfg_rdata;
          if (mask_event_index >= 0) mask_events[mask_event_index].ack_edge = cyc;
          check_access();
          host_state = 2;
          ->cfg_ack_seen;
        end else if (cfg_cyc - req_cfg > 400) begin
          fail($sformatf("no cfg_ack within 400 cfg_clk cycles for %s of address %0d", current.we ? "write" : "read", current.addr));
          cfg_req <= 1'b0;
          host_finish(1'b1);
        end
      end
      2: begin
        if (!cfg_rst_n || !cfg_ack) host_finish(1'b0);
        else if (cfg_cyc - req_cfg > 800) begin
          fail("cfg_ack stays high after cfg_req fell");
          host_finish(1'b0);
        end
      end
      default: ;
    endcase
    if (host_state == 0 && commands.size() > 0 && cfg_rst_n) host_start();
    ->cfg_edge;
  end

  task automatic check_access();
    int cycles = int'(cfg_cyc - req_cfg - 1);
    bit counter = !current.we && current.addr >= 4 && current.addr <= 7;
    bit port_settled = req_cfg - cfg_reset_rise_cfg >= 3;
    bit core_settled = core_resets == req_core_resets && rst_n && req_cfg - core_reset_rise_cfg >= 2;
    register_checks++;
    if (!counter) begin
      if (port_settled && cycles > 3)
        fail($sformatf("%s of address %0d took %0d cfg_clk cycles, more than 3", current.we ? "write" : "read", current.addr, cycles));
      if (!port_settled && cycles > 6)
        fail($sformatf("%s of address %0d just after a register-port reset took %0d cfg_clk cycles", current.we ? "write" : "read", current.addr, cycles));
      if (cycles > ack_cycles_max_fast) ack_cycles_max_fast = cycles;
    end else if (port_settled && core_settled) begin
      if (cycles > 8) fail($sformatf("counter read took %0d cfg_clk cycles, more than 8", cycles));
      if (cycles > ack_cycles_max_counter) ack_cycles_max_counter = cycles;
    end else if (rst_n && core_reset_rise_cfg >= req_cfg - 2 && cfg_cyc - 1 - core_reset_rise_cfg > 10) begin
      fail($sformatf("counter read acknowledged %0d cfg_clk cycles after rst_n rose, more than 10", cfg_cyc - 1 - core_reset_rise_cfg));
    end
    if (current.we) begin
      if (current.addr == 0) register_mask = current.wdata[3:0] | 4'h8;
    end else if (current.addr == 0) begin
      if (cfg_rdata !== {28'b0, register_mask}) fail($sformatf("MODE_MASK read %h, expected %h", cfg_rdata, register_mask));
    end else if (counter) begin
      check_counter(current.addr - 4, cfg_rdata, req_edge, cyc, !rst_n && core_resets == req_core_resets + 1);
    end else if (cfg_rdata !== 32'b0) begin
      fail($sformatf("read of unlisted address %0d gave %h", current.addr, cfg_rdata));
    end
  endtask

  // A counter read returns a value held at some edge between request and acknowledge. Within a reset
  // epoch the count lies between the words already offered and the blocks that could have been read.
  // A read that waits for the core completes only after rst_n rises, so one acknowledged while rst_n
  // is low had its acknowledge on the way when the reset fell, and returns a count from before it.
  function automatic bit mode_possible(int gid, int mode, longint high);
    int tile = gid / 64;
    logic [7:0] set;
    if (block_mode[gid] >= 0) return block_mode[gid] == mode;
    set = tiles[tile].resolved ? tiles[tile].alive : masks_possible(tiles[tile].read_low, high);
    for (int i = 0; i < 8; i++)
      if (set[i] && choose_mode(case_block(gid), {1'b1, i[2:0]}) == mode) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counter(int mode, logic [31:0] value, longint window_low, longint window_high, bit before_reset);
    string ranges = "";
    string when = "";
    if (before_reset) reads_in_core_reset++;
    for (int e = 0; e <= (before_reset ? epoch - 1 : epoch); e++) begin
      longint low = window_low > epoch_start[e] ? window_low : epoch_start[e];
      longint high = window_high < epoch_end[e] ? window_high : epoch_end[e];
      longint count_low = 0;
      longint count_high = 0;
      if (low > high) continue;
      for (int t = 0; t < tiles.size(); t++) begin
        if (tiles[t].epoch != e) continue;
        for (int n = 0; n < 64; n++) begin
          int gid = t * 64 + n;
          if (block_mode[gid] == mode && block_offer[gid] - 1 <= low) count_low++;
          if (tiles[t].read_low + BLOCK_CYCLES * n <= high && mode_possible(gid, mode, high)) count_high++;
        end
      end
      if (value >= count_low && value <= count_high) return;
      ranges = {ranges, $sformatf(" [%0d, %0d]", count_low, count_high)};
    end
    if (before_reset) when = " before the core reset that it completed in";
    fail($sformatf("BLOCK_COUNT_%0d read %0d, outside the counts held during the read%s:%s", mode, value, when, ranges));
  endtask

  task automatic cfg_post(bit we, logic [3:0] addr, logic [31:0] wdata);
    command_t command;
    command.we = we;
    command.addr = addr;
    command.wdata = wdata;
    commands.push_back(command);
    commands_posted++;
  endtask

  task automatic cfg_wait();
    longint start = cfg_cyc;
    while (commands_done < commands_posted) begin
      @(cfg_edge);
      if (cfg_cyc - start > 2000) begin
        fail("register access never completed");
        commands.delete();
        commands_done = commands_posted;
      end
    end
  endtask

  task automatic cfg_write(logic [3:0] addr, logic [31:0] wdata);
    cfg_post(1'b1, addr, wdata);
    cfg_wait();
  endtask

  task automatic cfg_read(logic [3:0] addr, output logic [31:0] rdata);
    cfg_post(1'b0, addr, 32'b0);
    cfg_wait();
    rdata = last_rdata;
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 16; a++) cfg_post(1'b0, a[3:0], 32'b0);
    cfg_wait();
  endtask

`ifdef FBC_TB_MASK_PROBE
  // Load enable of the core's mask, which may change only at clk edges. The net exists only in the RTL,
  // and sign-off's bench, which also runs on flattened mutants and on netlists, may not reach inside the
  // design. So only the project's own RTL build for the fault r23_mask_load_under_config_reset defines
  // FBC_TB_MASK_PROBE, and runs +test=mask_reset with it.
  real clk_rise_ns = -1.0;
  int mask_load_changes = 0;

  always @(posedge clk) clk_rise_ns = $realtime;

  always @(dut.mask_receiver.announce) begin
    if (checks_on) begin
      mask_load_changes++;
      mask_load_on_edge: assert ($realtime == clk_rise_ns)
        else fail($sformatf("load enable of the core's mask changed to %b at %0.3f ns, between clk edges", dut.mask_receiver.announce, $realtime));
    end
  end
`endif

  // Protocol assertions
  property stable_until_taken(logic valid, logic ready, logic [255:0] data);
    @(posedge clk) disable iff (!rst_n || !checks_on) valid && !ready |=> valid && $stable(data);
  endproperty

  out_stable: assert property (stable_until_taken(out_valid, out_ready, {out_last, out_data}))
    else fail("out_valid fell or out_data/out_last changed before the beat was taken");
  pix_stable: assert property (stable_until_taken(pix_valid, pix_ready, pix_data))
    else fail("bench: pix_valid or pix_data changed before the beat was taken");
  core_reset_quiet: assert property (@(posedge clk) disable iff (!checks_on) !rst_n |-> !pix_ready && !out_valid)
    else fail("transfer offered while rst_n is low");
  cfg_reset_quiet: assert property (@(posedge cfg_clk) disable iff (!checks_on) !cfg_rst_n |-> !cfg_ack)
    else fail("cfg_ack while cfg_rst_n is low");
  ack_after_req: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on) $rose(cfg_ack) |-> cfg_req)
    else fail("cfg_ack rose without cfg_req");
  ack_holds: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on) cfg_ack && cfg_req |=> cfg_ack)
    else fail("cfg_ack fell while cfg_req was high");
  req_stable: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on)
                               cfg_req && !cfg_ack |=> cfg_req && $stable({cfg_we, cfg_addr, cfg_wdata}))
    else fail("bench: cfg request changed before cfg_ack");
  rdata_stable: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on)
                                 cfg_ack && $past(cfg_ack) && !cfg_we |-> $stable(cfg_rdata))
    else fail("cfg_rdata changed while cfg_ack was high");

  // Waits
  task automatic wait_clk(int n);
    repeat (n) @(clk_edge);
  endtask

  task automatic wait_cfg(int n);
    repeat (n) @(cfg_edge);
  endtask

  task automatic wait_drain(int limit);
    int quiet = 0;
    longint start = cyc;
    while (quiet < 40) begin
      @(clk_edge);
      if (send_queue.size() == 0 && producer_tile < 0 && expected.size() == 0 && !out_valid) quiet++;
      else quiet = 0;
      if (cyc - start > limit) begin
        fail($sformatf("stream did not drain within %0d cycles: %0d words outstanding, producer tile %0d beat %0d",
                       limit, expected.size() / 4, producer_tile, producer_beat));
        return;
      end
    end
  endtask

  task automatic wait_tiles_completed(int count, int limit);
    longint start = cyc;
    while (tiles_completed < count) begin
      @(clk_edge);
      if (cyc - start > limit) begin
        fail($sformatf("only %0d of %0d tiles were taken within %0d cycles", tiles_completed, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_tiles_started(int count, int limit);
    longint start = cyc;
    while (tiles_started < count) begin
      @(clk_edge);
      if (cyc - start > limit) begin
        fail($sformatf("only %0d of %0d tiles were started within %0d cycles", tiles_started, count, limit));
        return;
      end
    end
  endtask

  // Waits until a tile whose first read follows the given edge by at least nine cycles has been offered.
  task automatic wait_tile_read_after(longint edge_index, int limit);
    longint start = cyc;
    forever begin
      for (int t = tiles.size() - 1; t >= 0; t--)
        if (tiles[t].resolved && tiles[t].epoch == epoch && tiles[t].read_low >= edge_index + 9) return;
      @(clk_edge);
      if (cyc - start > limit) begin
        fail($sformatf("no tile read within %0d cycles after edge %0d", limit, edge_index));
        return;
      end
    end
  endtask

  task automatic send_tiles(int first, int count);
    for (int i = 0; i < count; i++) send_queue.push_back((first + i) % case_tiles);
  endtask

  function automatic longint last_mask_ack();
    longint latest = 0;
    foreach (mask_events[k])
      if (mask_events[k].ack_edge != NEVER && mask_events[k].ack_edge > latest) latest = mask_events[k].ack_edge;
    return latest;
  endfunction

  // Resets: each held for the minimum length of the specification and released off the clock edges
  task automatic release_core_reset();
    @(clk_edge);
    #(period_ns * (0.2 + 0.6 * rnd_range(0, 99) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic hold_core_reset();
    real fall = $realtime;
    longint clk_fall = cyc;
    longint cfg_fall = cfg_cyc;
    while ($realtime - fall < 32.0 * period_ns || cyc - clk_fall < 32 || cfg_cyc - cfg_fall < 4) @(clk_edge);
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    hold_core_reset();
    release_core_reset();
  endtask

  task automatic hold_cfg_reset();
    real fall = $realtime;
    longint clk_fall = cyc;
    longint cfg_fall = cfg_cyc;
    while ($realtime - fall < 4.0 * cfg_period_ns || cfg_cyc - cfg_fall < 4 || cyc - clk_fall < 8) @(cfg_edge);
  endtask

  task automatic release_cfg_reset();
    real wait_ns;
    @(cfg_edge);
    wait_ns = cfg_period_ns * (0.2 + 0.6 * rnd_range(0, 99) / 100.0);
    #(wait_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_now();
    cfg_rst_n = 1'b0;
    hold_cfg_reset();
    release_cfg_reset();
  endtask

  task automatic both_resets_now();
    real fall;
    longint clk_fall;
    longint cfg_fall;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fall = $realtime;
    clk_fall = cyc;
    cfg_fall = cfg_cyc;
    while ($realtime - fall < 32.0 * period_ns || cyc - clk_fall < 32 || cfg_cyc - cfg_fall < 4) @(clk_edge);
    #(period_ns * 0.3);
    while (near_clk_edge($realtime) || cfg_next_edge_ns - $realtime < 0.05) #(0.07);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Mid-cycle point for a reset to fall
  task automatic mid_clk();
    @(clk_edge);
    #(period_ns * (0.2 + 0.6 * rnd_range(0, 99) / 100.0));
  endtask

  // Tests
  // Edge time, for power windows in runs whose clock never stops
  function automatic real edge_ns(longint edge_index);
    return $realtime - (cyc - edge_index) * period_ns;
  endfunction

  task automatic test_workload();
    logic [31:0] value;
    real input_cycles;
    real output_cycles;
    real cycles_per_block;
    int first_tile = tiles.size();
    int last_tile;
    measure_latency = 1'b1;
    send_tiles(0, case_tiles);
    wait_tiles_completed(case_tiles / 2, 300 * BLOCK_CYCLES * case_tiles);
    for (int a = 4; a < 8; a++) cfg_read(a[3:0], value);
    wait_drain(300 * BLOCK_CYCLES * case_tiles);
    measure_latency = 1'b0;
    read_all_registers();
    if (tiles.size() - first_tile != case_tiles || case_tiles < 5) begin
      fail("not every tile was sent, or too few tiles for a steady state");
      return;
    end
    // Steady state from the third tile, the first whose beats wait for a free set
    last_tile = tiles.size() - 1;
    input_cycles = real'(tiles[last_tile].last_edge - tiles[first_tile + 2].last_edge) / ((case_tiles - 3) * 64);
    output_cycles = real'(tiles[last_tile].first_offer - tiles[first_tile + 2].first_offer) / ((case_tiles - 3) * 64);
    cycles_per_block = input_cycles > output_cycles ? input_cycles : output_cycles;
    if (input_cycles != BLOCK_CYCLES || output_cycles != BLOCK_CYCLES)
      fail($sformatf("input %0.3f and output %0.3f cycles a block, not the %0d of %0d lanes",
                     input_cycles, output_cycles, BLOCK_CYCLES, fbc_pkg::LANES));
    $display("input %0.3f and output %0.3f cycles a block, latency %0d to %0d cycles over %0d tiles, %0d first reads predicted",
             input_cycles, output_cycles, latency_min, latency_max, latency_tiles, reads_predicted);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
    $display("FIGURE lanes %0d", fbc_pkg::LANES);
    $display("FIGURE latency_cycles %0d", latency_max);
    // Power window: whole tile periods of the steady state, from one tile's first word to another's
    $display("FIGURE load_start_ns %0.1f", edge_ns(tiles[first_tile + 2].first_offer));
    $display("FIGURE load_end_ns %0.1f", edge_ns(tiles[last_tile].first_offer));
  endtask

  // One beat every `interval` cycles. At BLOCK_CYCLES a block's four beats take four block periods, a quarter of
  // the block path's full load. At 4 it is a quarter of the input port's rate, which at 8 lanes is half load.
  task automatic test_quarter(int interval);
    int first_tile = tiles.size();
    real cycles_per_beat;
    producer_rate = QUARTER;
    producer_interval = interval;
    measure_latency = 1'b1;
    send_tiles(0, 4);
    wait_drain(1200 * BLOCK_CYCLES * 4);
    if (input_stalls != 0) fail($sformatf("pix_ready was low in %0d cycles at one beat in %0d", input_stalls, interval));
    if (tiles.size() - first_tile != 4) begin
      fail("not every tile was sent");
      return;
    end
    cycles_per_beat = real'(tiles[first_tile + 3].last_edge - tiles[first_tile + 1].last_edge) / 512;
    if (cycles_per_beat != interval) fail($sformatf("%0.3f cycles a beat, not %0d", cycles_per_beat, interval));
    $display("input %0.2f cycles a beat", cycles_per_beat);
    $display("FIGURE load_start_ns %0.1f", edge_ns(tiles[first_tile + 1].first_offer));
    $display("FIGURE load_end_ns %0.1f", edge_ns(tiles[first_tile + 3].first_offer));
    measure_latency = 1'b0;
    read_all_registers();
  endtask

  task automatic test_idle();
    longint not_ready = 0;
    real idle_start_ns;
    wait_clk(16);
    idle_start_ns = $realtime;
    for (int i = 0; i < 1500; i++) begin
      @(clk_edge);
      if (!pix_ready) not_ready++;
      if (out_valid) fail("out_valid while idle");
      if (i == 600) read_all_registers();
    end
    if (not_ready != 0) fail($sformatf("pix_ready low in %0d idle cycles with an empty buffer", not_ready));
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    send_tiles(0, 1);
    wait_drain(400 + 64 * BLOCK_CYCLES);
    read_all_registers();
    wait_clk(200);
    if (out_valid) fail("out_valid after the stream drained");
  endtask

  task automatic test_backpressure();
    longint accepted;
    // 1, 0, 1, 1 repeating
    ready_pattern = '{1'b1, 1'b0, 1'b1, 1'b1};
    ready_mode = PATTERN;
    send_tiles(0, 2);
    wait_drain(3000);
    // alternating
    ready_pattern = '{1'b1, 1'b0};
    ready_index = 0;
    send_tiles(2, 2);
    wait_drain(3000);
    // random ready and random gaps in the input
    ready_mode = RANDOM;
    ready_probability = rnd_range(30, 80);
    producer_rate = RANDOM;
    producer_probability = rnd_range(50, 95);
    send_tiles(4, 2);
    wait_drain(6000);
    // receiver stopped: one tile read and one waiting fill the buffer
    ready_mode = LOW;
    producer_rate = FULL;
    wait_clk(4);
    accepted = beats_accepted;
    send_tiles(6, 4);
    wait_clk(1500);
    if (!out_valid) fail("no beat offered while the receiver is stopped");
    if (beats_accepted - accepted > 512)
      fail($sformatf("%0d beats taken with the receiver stopped, more than the two tiles the buffer holds", beats_accepted - accepted));
    $display("%0d beats taken with the receiver stopped", beats_accepted - accepted);
    ready_mode = RANDOM;
    ready_probability = 90;
    wait_drain(8000);
  endtask

  // Writes a mask in mid-tile, after the first read of the tile before, so that the tile being sent is the first to use it.
  task automatic write_mask_for_next_tile(logic [3:0] mask, int tile_number);
    wait_tiles_started(tile_number, 128 * BLOCK_CYCLES * (tile_number - tiles_started + 1));
    while (tiles.size() > 0 && cyc <= tiles[tiles.size() - 1].read_low) @(clk_edge);
    wait_clk(6);
    cfg_write(4'd0, {rnd()} & 32'hFFFF_FFF0 | mask);
  endtask

  // First read of the tile now being sent, at full rate with the reads predicted
  function automatic longint next_first_read();
    longint read = last_tile_start_edge + 257;
    if (chain_last_read + BLOCK_CYCLES > read) read = chain_last_read + BLOCK_CYCLES;
    return read;
  endfunction

  task automatic run_mask_schedule(int count, logic [3:0] masks[]);
    int base = tiles_started;
    cfg_write(4'd0, {28'b0, masks[0]});
    send_tiles(0, count * masks.size());
    for (int p = 1; p < masks.size(); p++) write_mask_for_next_tile(masks[p], base + p * count + 1);
    wait_drain(2000 * count * masks.size());
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [3:0] masks[8];
    logic [7:0] definite = 0;
    longint offsets[] = '{4, 8, 12, 16, 20, 24, 28, 36, 48, 64, 128, 200};
    // reset values, unlisted addresses and read-only counters
    read_all_registers();
    for (int a = 1; a < 16; a++) cfg_write(a[3:0], rnd());
    read_all_registers();
    // all blocks in one mode
    cfg_write(4'd0, 32'hFFFF_FFF0);
    read_all_registers();
    send_tiles(0, 2);
    wait_drain(2000);
    read_all_registers();
    if (words_per_mode[3] != 128) fail($sformatf("mask 8 gave %0d words in mode 3 of 128", words_per_mode[3]));
    // every mask written in mid-tile at offsets from the tile's last beat, with counters read during the stream
    for (int i = 0; i < 8; i++) masks[i] = 4'h8 | i[3:0];
    for (int i = 7; i > 0; i--) begin
      int j = rnd_range(0, i);
      logic [3:0] swap = masks[i];
      masks[i] = masks[j];
      masks[j] = swap;
    end
    feed_on = 1'b1;
    for (int i = 0; i < offsets.size(); i++) begin
      int target = tiles_started + 1;
      longint read;
      wait_tiles_started(target, 300 * BLOCK_CYCLES);
      read = next_first_read();
      while (cyc < read - offsets[i] - 16) @(clk_edge);
      cfg_write(4'd0, (rnd() & 32'hFFFF_FFF0) | (masks[i % 8] & {rnd_range(0, 1) == 1, 3'b111}));
      cfg_read(4'd0, value);
      cfg_read(4'(4 + rnd_range(0, 3)), value);
      cfg_read(4'(4 + rnd_range(0, 3)), value);
    end
    // counter reads racing block completion
    for (int i = 0; i < 24; i++) cfg_post(1'b0, 4'(4 + i % 4), 32'b0);
    cfg_wait();
    feed_on = 1'b0;
    wait_drain(3000);
    read_all_registers();
    foreach (tiles[t]) if (tiles[t].resolved && $countones(tiles[t].alive) == 1) definite |= tiles[t].alive;
    $display("tiles with a single possible mask used masks%s", mask_list(definite));
  endtask

  task automatic keep_traffic(int rate, int ready);
    producer_rate = rate;
    producer_probability = 90;
    ready_mode = ready;
    ready_probability = 85;
    feed_on = 1'b1;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int first_tile;
    // core reset alone in mid-tile and mid-word, with a written mask that the next tile must use
    cfg_write(4'd0, 32'h9);
    keep_traffic(RANDOM, RANDOM);
    wait_tiles_completed(tiles_completed + 2, 3000);
    wait_clk(rnd_range(10, 100));
    while (beat_index != 2 || !pix_valid || !pix_ready) @(clk_edge);
    #(period_ns * 0.4);
    first_tile = tiles.size();
    rst_n = 1'b0;
    cfg_post(1'b0, 4'd4, 32'b0);
    hold_core_reset();
    release_core_reset();
    cfg_read(4'd5, value);
    cfg_read(4'd0, value);
    wait_tiles_completed(tiles_completed + 2, 4000);
    wait_tile_read_after(core_reset_rise_edge, 2000);
    if (tiles.size() > first_tile && tiles[first_tile].alive != 8'h02)
      fail($sformatf("first tile after a core reset: possible masks%s, expected 9", mask_list(tiles[first_tile].alive)));

    // core reset with the receiver stopped in mid-word
    while (beat_index != 1) @(clk_edge);
    ready_mode = LOW;
    wait_clk(3);
    mid_clk();
    core_reset_now();
    ready_mode = RANDOM;
    wait_tiles_completed(tiles_completed + 1, 3000);

    // core reset with the clock stopped
    wait_clk(rnd_range(50, 300));
    clk_run = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b0;
    #(2.0 * period_ns);
    clk_run = 1'b1;
    hold_core_reset();
    release_core_reset();

    // register-port reset with the configuration clock stopped while cfg_ack is high
    cfg_post(1'b0, 4'd0, 32'b0);
    @(cfg_ack_seen);
    cfg_run = 1'b0;
    #(1.0);
    cfg_rst_n = 1'b0;
    #(cfg_period_ns);
    cfg_run = 1'b1;
    hold_cfg_reset();
    release_cfg_reset();
    cfg_wait();

    // register-port reset alone after one mask write and after two, so that the toggle has either value:
    // tiles whose first read falls while cfg_rst_n is low keep the applied mask
    for (int writes = 1; writes <= 2; writes++) begin
      longint fall_edge;
      longint rise_edge;
      int checked = 0;
      both_resets_now();
      repeat (writes) cfg_write(4'd0, 32'hA);
      keep_traffic(FULL, HIGH);
      wait_tiles_completed(tiles_completed + 2, 300 * BLOCK_CYCLES);
      mid_clk();
      cfg_rst_n = 1'b0;
      fall_edge = cyc;
      cfg_post(1'b0, 4'd0, 32'b0);
      wait_clk(100 * BLOCK_CYCLES);
      hold_cfg_reset();
      release_cfg_reset();
      rise_edge = cyc;
      cfg_read(4'd0, value);
      wait_tile_read_after(last_mask_ack(), 300 * BLOCK_CYCLES);
      foreach (tiles[t])
        if (tiles[t].epoch == epoch && predicted(t) && tiles[t].read_low > fall_edge && tiles[t].read_low <= rise_edge) begin
          checked++;
          if (tiles[t].alive != 8'h04)
            fail($sformatf("tile %0d, first read at edge %0d while cfg_rst_n was low (edges %0d to %0d): possible masks%s, expected a",
                           t, tiles[t].read_low, fall_edge + 1, rise_edge, mask_list(tiles[t].alive)));
        end
      if (checked == 0) fail("no tile had its first read predicted during the register-port reset");
      $display("%0d tiles read during the register-port reset kept mask a", checked);
    end

    // both resets together, with accesses in the first cycle after
    cfg_write(4'd0, 32'hB);
    wait_tile_read_after(last_mask_ack(), 3000);
    mid_clk();
    cfg_post(1'b0, 4'd6, 32'b0);
    both_resets_now();
    cfg_post(1'b0, 4'd0, 32'b0);
    cfg_post(1'b0, 4'd7, 32'b0);
    cfg_wait();
    wait_tile_read_after(last_mask_ack(), 3000);

    // core reset swept across a counter read, one clk cycle at a time
    keep_traffic(FULL, HIGH);
    for (int k = 0; k < 48; k++) begin
      wait_tiles_completed(tiles_completed + 1, 3000);
      wait_clk(40);
      fork
        begin
          cfg_post(1'b0, 4'(4 + k % 4), 32'b0);
          cfg_wait();
        end
        begin
          @(cfg_req_raised);
          #(k * period_ns + 0.3);
          rst_n = 1'b0;
          hold_core_reset();
          release_core_reset();
        end
      join
    end

    // core reset swept across a mask write
    for (int k = 0; k < 30; k++) begin
      logic [3:0] mask = 4'h8 | 4'(rnd_range(0, 7));
      wait_tiles_completed(tiles_completed + 1, 3000);
      fork
        cfg_write(4'd0, {28'b0, mask});
        begin
          @(cfg_req_raised);
          #(k * period_ns + 0.3);
          rst_n = 1'b0;
          hold_core_reset();
          release_core_reset();
        end
      join
      wait_tile_read_after(last_mask_ack(), 3000);
    end

    // register-port reset swept across a counter read and across a mask write; the host restarts the access
    for (int k = 0; k < 48; k++) begin
      bit write = k % 3 == 0;
      logic [3:0] mask = 4'h8 | 4'(rnd_range(0, 7));
      wait_clk(rnd_range(20, 60));
      fork
        begin
          if (write) cfg_post(1'b1, 4'd0, {28'b0, mask});
          else cfg_post(1'b0, 4'(4 + k % 4), 32'b0);
          cfg_wait();
          if (last_dropped) begin
            if (write) cfg_post(1'b1, 4'd0, {28'b0, mask});
            else cfg_post(1'b0, 4'(4 + k % 4), 32'b0);
            cfg_wait();
          end
        end
        begin
          @(cfg_req_raised);
          #(k * period_ns + 0.3);
          cfg_rst_n = 1'b0;
          hold_cfg_reset();
          release_cfg_reset();
        end
      join
      cfg_read(4'd0, value);
      if (write) wait_tile_read_after(last_mask_ack(), 3000);
    end

    // random resets in random traffic with random register accesses
    keep_traffic(RANDOM, RANDOM);
    for (int i = 0; i < 8; i++) begin
      int kind = rnd_range(0, 2);
      fork
        begin
          repeat (rnd_range(2, 6)) begin
            if (rnd_range(0, 2) == 0) cfg_post(1'b1, 4'd0, rnd());
            else cfg_post(1'b0, 4'(rnd_range(0, 15)), 32'b0);
          end
          cfg_wait();
        end
        begin
          wait_clk(rnd_range(20, 600));
          mid_clk();
          if (kind == 0) core_reset_now();
          else if (kind == 1) cfg_reset_now();
          else both_resets_now();
        end
      join
    end
    feed_on = 1'b0;
    ready_mode = HIGH;
    wait_drain(4000);
    read_all_registers();
    $display("%0d counter reads acknowledged while rst_n was low", reads_in_core_reset);
    if (reads_in_core_reset == 0) fail("no counter read was acknowledged during a core reset");
  endtask

  // Register-port reset swept across the announcement of a mask write. Each write changes every mask bit,
  // and cfg_rst_n falls at one of twelve points in a clk cycle, over the eight cycles after cfg_ack rises.
  // Tiles first read while cfg_rst_n is low must use the old or the new mask, whole.
  localparam int SWEEP_POINTS = 12;
  localparam int SWEEP_CYCLES = 8;

  task automatic test_mask_reset();
    int count = SWEEP_POINTS * SWEEP_CYCLES;
    longint fall_edges[] = new[count];
    longint rise_edges[] = new[count];
    logic [3:0] old_masks[] = new[count];
    logic [3:0] new_masks[] = new[count];
    int old_kept = 0;
    int new_taken = 0;
    int either = 0;
    logic [31:0] value;
    keep_traffic(FULL, HIGH);
    wait_tiles_completed(tiles_completed + 1, 300 * BLOCK_CYCLES);
    for (int k = 0; k < count; k++) begin
      old_masks[k] = 4'h8 | 4'(rnd_range(0, 7));
      new_masks[k] = old_masks[k] ^ 4'h7;
      cfg_write(4'd0, {28'b0, old_masks[k]});
      wait_clk(10);
      fork
        cfg_write(4'd0, {28'b0, new_masks[k]});
        begin
          @(posedge cfg_ack);
          @(posedge clk);
          #((k + 0.5) * period_ns / SWEEP_POINTS);
          cfg_rst_n = 1'b0;
          fall_edges[k] = cyc;
        end
      join
      hold_cfg_reset();
      while (cyc - fall_edges[k] < 64 * BLOCK_CYCLES + 40) @(cfg_edge);
      release_cfg_reset();
      rise_edges[k] = cyc;
      cfg_read(4'd0, value);
    end
    feed_on = 1'b0;
    wait_drain(2000 * BLOCK_CYCLES);

    for (int k = 0; k < count; k++) begin
      logic [7:0] allowed = '0;
      int checked = 0;
      allowed[old_masks[k][2:0]] = 1'b1;
      allowed[new_masks[k][2:0]] = 1'b1;
      foreach (tiles[t])
        if (tiles[t].epoch == epoch && predicted(t) && tiles[t].read_low > fall_edges[k] && tiles[t].read_low < rise_edges[k]) begin
          checked++;
          if (tiles[t].alive == 0 || (tiles[t].alive & ~allowed) != 0)
            fail($sformatf("tile %0d, first read at edge %0d while cfg_rst_n was low (edges %0d to %0d): possible masks%s, expected %h or %h",
                           t, tiles[t].read_low, fall_edges[k] + 1, rise_edges[k], mask_list(tiles[t].alive), old_masks[k], new_masks[k]));
          else if (tiles[t].alive == (allowed & ~(8'h1 << new_masks[k][2:0]))) old_kept++;
          else if (tiles[t].alive == (allowed & ~(8'h1 << old_masks[k][2:0]))) new_taken++;
          else either++;
        end
      if (checked == 0) fail($sformatf("sweep point %0d: no tile had its first read predicted while cfg_rst_n was low", k));
    end
    $display("%0d tiles read during register-port resets kept the old mask, %0d took the new one, %0d fit both", old_kept, new_taken, either);
    if (old_kept == 0 || new_taken == 0) fail("the sweep did not straddle the load of the new mask");
`ifdef FBC_TB_MASK_PROBE
    $display("%0d changes of the mask's load enable, each at a clk edge", mask_load_changes);
    if (mask_load_changes == 0) fail("the probe saw no change of the mask's load enable");
`endif
  endtask

  task automatic test_case_masks(int passes);
    logic [3:0] masks[] = '{4'hF, 4'h8, 4'h9, 4'hA, 4'hC, 4'hB, 4'hD, 4'hE};
    logic [3:0] schedule[];
    measure_latency = 1'b1;
    schedule = new[passes];
    for (int i = 0; i < passes; i++) schedule[i] = masks[i];
    run_mask_schedule(case_tiles, schedule);
    measure_latency = 1'b0;
    read_all_registers();
  endtask

  // Format edge cases, then blocks whose best two errors lie within 8, where a wrong carry in an error sum changes the mode
  task automatic test_edges();
    test_case_masks(8);
    load_case("near_ties");
    test_case_masks(8);
  endtask

  task automatic test_alternating();
    test_case_masks(1);
    ready_mode = RANDOM;
    ready_probability = 70;
    send_tiles(0, case_tiles);
    wait_drain(2000 * case_tiles);
    $display("%0d mode changes between consecutive words", mode_changes);
    if (mode_changes < words_checked * 9 / 10) fail("consecutive blocks seldom changed mode, so the run does not test code holding");
  endtask

  // Main
  initial begin
    int watchdog_us = 100;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(rnd());
    cfg_phase_ns = 0.1234 + 4.7 * (rnd() % 1000) / 1000.0;
    cfg_period_ns = (seed % 2 == 1) ? 5.001 : 4.999;
    epoch_start.push_back(0);
    epoch_end.push_back(NEVER);
    for (int m = 0; m < 4; m++) words_per_mode[m] = 0;
    begin
      mask_event_t initial_mask;
      initial_mask.value = 4'hF;
      initial_mask.req_edge = -NEVER;
      initial_mask.ack_edge = -NEVER;
      mask_events.push_back(initial_mask);
    end
    case (test_name)
      "edges", "alternating", "distinct": load_case(test_name);
      default: load_case("workload");
    endcase
    case (test_name)
      "resets", "registers", "mask_reset": watchdog_us = 400;
      default: ;
    endcase
    $display("test %s, seed %0d, clk %0.4f ns, cfg_clk %0.3f ns at %0.3f ns", test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns);
    fork
      run_clk();
      run_cfg_clk();
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR: %s: watchdog after %0d us, %0d words checked", test_name, watchdog_us, words_checked);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // first reset from an unknown state
    #(0.77);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clk(40);
    wait_cfg(6);
    mid_clk();
    checks_on = 1'b1;
    epoch_end[0] = cyc + 1;
    epoch = 1;
    epoch_start.push_back(cyc + 1);
    epoch_end.push_back(NEVER);
    rst_n = 1'b1;
    #(0.4 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    wait_clk(4);

    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter(BLOCK_CYCLES);
      "quarter_input": test_quarter(4);
      "idle": test_idle();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "mask_reset": test_mask_reset();
      "edges": test_edges();
      "alternating": test_alternating();
      "distinct": test_case_masks(5);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);

    $display("%0d words checked (%0d beats; modes 0 to 3: %0d %0d %0d %0d), %0d register accesses checked, %0d core and %0d register-port resets",
             words_checked, beats_checked, words_per_mode[0], words_per_mode[1], words_per_mode[2], words_per_mode[3],
             register_checks, core_resets, cfg_resets);
    $display("register acknowledge within %0d cfg_clk cycles, counter reads within %0d", ack_cycles_max_fast, ack_cycles_max_counter);
    $display("%0d of %0d tiles had their first read predicted and checked to the edge", reads_predicted, tiles.size());
    if (words_checked == 0) fail("no word was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
