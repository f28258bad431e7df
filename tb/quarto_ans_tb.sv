// ----------------------------------------------------------------------
// quarto_ans_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module quarto_ans_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int  TOKEN_DEPTH     = 65536;
  localparam int  EXPECTED_DEPTH  = 24576;
  localparam int  INDEX_DEPTH     = 128;
  localparam int  INDEX_MAGIC     = 32'h51414E53;
  localparam int  SYNC_PATTERN    = 32'h4A584C54;
  localparam int  MAX_TILES       = (INDEX_DEPTH - 4) / 2;

  localparam real OUT_PERIOD_NS   = 1.25;
  localparam real OUT_PHASE_NS    = 0.317;

  // Inputs change 50 ps after the clock edge. Registers on gated clocks are
  // evaluated after the bench in the same time step and must still sample
  // the old value.
  localparam real DRIVE_NS        = 0.05;

  // A reset pin passes two synchronizer flops before the logic behind a
  // port is in reset, so transfers on the first two edges after the pin
  // falls are allowed and still checked, and none after.
  localparam int  SYNC_EDGES      = 2;

  localparam int  CLEAR_CYCLES    = 256;
  localparam int  POWER_UP_CYCLES = 20;
  localparam int  RESET_CYCLES    = 12;
  localparam int  STALL_CYCLES    = 7000;
  localparam int  PAYLOAD_STALL_CYCLES = 9000;
  localparam int  QUEUE_STALL_CYCLES = 10000;
  localparam int  IDLE_LIMIT      = 20000;
  localparam int  QUIET_CYCLES    = 400;
  localparam int  TILE_CYCLES     = 2500;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic        clk_core   = 1'b0;
  logic        clk_out    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_out_n  = 1'b0;
  logic        tok_valid  = 1'b0;
  logic [31:0] tok_data   = 32'd0;
  logic        out_ready  = 1'b1;
  wire         tok_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_last;
  wire  [7:0]  scan_out;

  quarto_ans dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tok_valid  (tok_valid),
    .tok_ready  (tok_ready),
    .tok_data   (tok_data),
    .clk_out    (clk_out),
    .rst_out_n  (rst_out_n),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Run settings
  // ====================================================================

  string test_name;
  string case_name;
  int    seed;
  int    first_tiles;
  int    stream_tiles;
  bit    gaps;
  bit    throttle;
  int    ready_duty;
  int    rate_tiles;
  int    steady_first;
  int    steady_min;
  int    throttle_word;
  real   core_period_ns;
  longint cycle_cap;
  int     steady_last;
  longint steady_tiles;
  longint cycles_per_tile;

  logic [31:0] token_memory    [TOKEN_DEPTH];
  logic [64:0] expected_memory [EXPECTED_DEPTH];
  logic [31:0] index_memory    [INDEX_DEPTH];

  int    case_tokens;
  int    case_words;
  int    case_tiles;

  function automatic int tile_start(input int tile);
    return (tile < case_tiles) ? int'(index_memory[4 + tile]) : case_words;
  endfunction

  function automatic int tile_tokens_end(input int tiles);
    return (tiles > 0) ? int'(index_memory[4 + case_tiles + tiles - 1]) : 0;
  endfunction

  function automatic int tile_of(input int word);
    int tile = 0;
    for (int i = 0; i < case_tiles; i++)
      if (tile_start(i) <= word)
        tile = i;
    return tile;
  endfunction

  // ====================================================================
  // Failure
  // ====================================================================

  bit finished = 1'b0;

  task automatic note(input string text);
    if (!finished)
      $display("INFO  %t  %s", $realtime, text);
  endtask

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %t  %s", $realtime, reason);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  /* verilator lint_off ZERODLY */
  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(OUT_PHASE_NS);
    forever begin
      #(OUT_PERIOD_NS / 2.0) clk_out = 1'b1;
      #(OUT_PERIOD_NS / 2.0) clk_out = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  // ====================================================================
  // Shared state
  // ====================================================================

  longint core_cycle   = 0;
  realtime progress_at = 0.0;
  bit     powered_up   = 1'b0;

  int  word_index      = 0;
  int  word_end        = 0;
  bit  resync          = 1'b1;
  int  resync_tile     = 0;
  int  resync_last     = 0;
  int  port_tile       = -1;
  int  header_tile     = 0;
  int  flush_edges     = -1;
  realtime flush_start = 0.0;
  real flush_window_ns = 0.0;
  int  out_low_edges   = 0;
  bit  out_hold        = 1'b0;
  int  ready_left      = 0;
  bit  ready_level     = 1'b1;
  int  words_checked   = 0;
  int  tiles_done      = 0;
  longint  done_cycle [64];
  realtime done_time  [64];

  logic [31:0] core_random = 32'h1;
  logic [31:0] out_random  = 32'h2;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ====================================================================
  // Token link, clk_core
  // ====================================================================

  int  token_index     = 0;
  int  token_end       = 0;
  int  gap_left        = 0;
  bit  token_restarted = 1'b0;
  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  bit  core_waiting    = 1'b0;
  int  intake_tile     = 0;
  bit  tile_closed     = 1'b0;
  longint last_token_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;

    // port rules
    if (!rst_core_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      core_waiting    = 1'b1;
      if (core_low_edges > SYNC_EDGES && tok_ready === 1'b1)
        fail("tok_ready high while rst_core_n is low");
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges = core_high_edges + 1;
      if (core_high_edges <= CLEAR_CYCLES && tok_ready === 1'b1)
        fail($sformatf("tok_ready high %0d cycles after rst_core_n rose", core_high_edges));
      if (core_waiting && tok_ready === 1'b1) begin
        core_waiting = 1'b0;
        note($sformatf("tok_ready rose %0d cycles after rst_core_n", core_high_edges));
      end

      // Tiles 0 and 1 meet no histogram set or token store slot that is
      // still in use, so until tile 1 ends the only low cycle allowed is the
      // one after the last word of a tile.
      if (tile_closed && tok_ready === 1'b1)
        fail($sformatf("tok_ready high in the cycle after the last word of tile %0d", intake_tile - 1));
      if (!core_waiting && !tile_closed && intake_tile < 2 && tok_ready !== 1'b1)
        fail($sformatf("tok_ready low at token %0d of tile %0d, with no earlier tile in the block", token_index,
                       intake_tile));
    end
    if (powered_up && $isunknown(tok_ready))
      fail("tok_ready unknown");

    // stream restart at every core reset
    if (!rst_core_n) begin
      if (!token_restarted) begin
        token_restarted = 1'b1;
        token_index     = 0;
        token_end       = tile_tokens_end(stream_tiles);
        gap_left        = 0;
      end
      intake_tile = 0;
      tile_closed = 1'b0;
      tok_valid <= #(DRIVE_NS) (token_end > 0);
      tok_data  <= #(DRIVE_NS) token_memory[0];
    end else begin
      token_restarted = 1'b0;
      tile_closed     = 1'b0;

      if (tok_valid && tok_ready) begin
        if (token_index + 1 == tile_tokens_end(intake_tile + 1)) begin
          tile_closed = 1'b1;
          intake_tile = intake_tile + 1;
        end
        token_index      = token_index + 1;
        progress_at      = $realtime;
        last_token_cycle = core_cycle;
        if (gaps) begin
          core_random = xorshift(core_random);
          if (core_random[3:0] < 4'd5)
            gap_left = 1 + int'(core_random[9:8]) + int'(core_random[10]) * 8;
        end
      end

      if (!tok_valid || tok_ready) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          tok_valid <= #(DRIVE_NS) 1'b0;
        end else if (token_index < token_end) begin
          tok_valid <= #(DRIVE_NS) 1'b1;
          tok_data  <= #(DRIVE_NS) token_memory[token_index];
        end else begin
          tok_valid <= #(DRIVE_NS) 1'b0;
        end
      end
    end

    // watchdog
    if (powered_up && $realtime - progress_at > IDLE_LIMIT * core_period_ns)
      fail($sformatf("no transfer on either port for %0d cycles (token %0d of %0d, word %0d of %0d)",
                     IDLE_LIMIT, token_index, token_end, word_index, word_end));
    if (core_cycle > cycle_cap)
      fail($sformatf("run longer than %0d cycles", cycle_cap));
  end

  // ====================================================================
  // Output link, clk_out
  // ====================================================================

  bit          held = 1'b0;
  logic [64:0] held_word;

  always @(posedge clk_out) begin
    logic [64:0] expected;

    // port rules
    if (!rst_out_n) begin
      out_low_edges = out_low_edges + 1;
      if (out_low_edges > SYNC_EDGES && out_valid === 1'b1)
        fail("out_valid high while rst_out_n is low");

      // The flush drops the tile at the port and, if the drain had begun it,
      // the next one, so either of the two tiles after it can come first.
      if (out_low_edges == SYNC_EDGES + 1 && !resync) begin
        resync      = 1'b1;
        resync_tile = port_tile + 1;
        resync_last = port_tile + 2;
        note($sformatf("output reset at word %0d in tile %0d, next tile %0d or %0d", word_index, port_tile,
                       resync_tile, resync_last));
      end
    end else begin
      out_low_edges = 0;
    end
    if (powered_up && ($isunknown(out_valid) || $isunknown(out_last)))
      fail("out_valid or out_last unknown");
    if (powered_up && out_valid === 1'b1 && $isunknown(out_data))
      fail("out_data unknown while out_valid is high");

    // an offered word stays until it is taken
    if (held && (out_valid !== 1'b1 || {out_last, out_data} !== held_word))
      fail($sformatf("word %0d withdrawn or changed before its transfer", word_index));
    held      = rst_out_n && flush_edges < 0 && out_valid === 1'b1 && !out_ready;
    held_word = {out_last, out_data};

    // stream restart after a core reset
    if (flush_edges >= 0) begin
      flush_edges = flush_edges + 1;
      if ($realtime - flush_start > flush_window_ns) begin
        note($sformatf("old stream allowed on %0d clk_out edges after rst_core_n fell", flush_edges - 1));
        flush_edges = -1;
        resync      = 1'b1;
        resync_tile = 0;
        resync_last = 0;
        port_tile   = -1;
        word_index  = 0;
        word_end    = tile_start(stream_tiles);
      end
    end

    // after a reset the first word offered must be the header of an allowed tile
    if (resync && rst_out_n && out_valid === 1'b1) begin
      header_tile = int'(out_data[31:16]);
      if (out_data[63:32] !== SYNC_PATTERN || header_tile < resync_tile || header_tile > resync_last
          || header_tile >= stream_tiles)
        fail($sformatf("out_valid before the header of tile %0d%s: got %0h_%016h", resync_tile,
                       (resync_last > resync_tile) ? $sformatf(" or %0d", resync_last) : "", out_last, out_data));
      expected = expected_memory[tile_start(header_tile)];
      if ({out_last, out_data} !== expected)
        fail($sformatf("header of tile %0d: got %0h_%016h, expected %0h_%016h", header_tile, out_last,
                       out_data, expected[64], expected[63:0]));
      if (resync_last > 0)
        note($sformatf("first header after the output reset is tile %0d", header_tile));
      resync     = 1'b0;
      word_index = tile_start(header_tile);
    end

    // word check
    if (!resync && out_valid === 1'b1) begin
      port_tile = tile_of(word_index);
      if (word_index >= word_end)
        fail($sformatf("out_valid high after the last word (%0d words)", word_end));
      else if (out_ready) begin
        expected = expected_memory[word_index];
        if ({out_last, out_data} !== expected)
          fail($sformatf("word %0d (tile %0d word %0d): got %0h_%016h, expected %0h_%016h",
                         word_index, tile_of(word_index), word_index - tile_start(tile_of(word_index)),
                         out_last, out_data, expected[64], expected[63:0]));
        if (out_last) begin
          if (tiles_done < 64) begin
            done_cycle[tiles_done] = core_cycle;
            done_time[tiles_done]  = $realtime;
          end
          tiles_done = tiles_done + 1;
        end
        word_index    = word_index + 1;
        words_checked = words_checked + 1;
        progress_at   = $realtime;
      end
    end

    // ready
    if (out_hold) begin
      out_ready <= #(DRIVE_NS) 1'b0;
    end else if (throttle && word_index >= throttle_word) begin
      if (ready_left == 0) begin
        out_random  = xorshift(out_random);
        ready_level = int'(out_random[2:0]) < ready_duty;
        ready_left  = 1 + int'(out_random[8:4]);
      end
      ready_left = ready_left - 1;
      out_ready <= #(DRIVE_NS) ready_level;
    end else begin
      out_ready <= #(DRIVE_NS) 1'b1;
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic core_reset();
    note($sformatf("core reset at token %0d (tile %0d), word %0d", token_index, tile_of_token(token_index),
                   word_index));
    @(posedge clk_out);
    #0.21;
    rst_core_n  = 1'b0;
    flush_start = $realtime;
    flush_edges = 0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.13;
    rst_core_n = 1'b1;
  endtask

  task automatic out_reset();
    @(posedge clk_core);
    #0.29;
    rst_out_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_out);
    #0.17;
    rst_out_n = 1'b1;
  endtask

  function automatic int tile_of_token(input int token);
    for (int i = 0; i < case_tiles; i++)
      if (token < tile_tokens_end(i + 1))
        return i;
    return case_tiles;
  endfunction

  function automatic bit token_mid_tile();
    int tile = tile_of_token(token_index);
    return tile < case_tiles && token_index - tile_tokens_end(tile) >= 100
           && tile_tokens_end(tile + 1) - token_index >= 100;
  endfunction

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_random = xorshift(32'h9E3779B9 ^ seed);
    out_random  = xorshift(32'h7F4A7C15 ^ (seed * 3 + 1));

    // test table
    gaps         = 1'b0;
    throttle     = 1'b0;
    ready_duty   = 5;
    rate_tiles   = 0;
    steady_first = 2;
    steady_min   = 0;

    // The heavy window starts at tile 11 to skip the settling after
    // power-up. Its link periods alternate steadily from tile 13 on, and
    // tile 11 completes after the link has taken all of tile 13.
    case (test_name)
      "workload":       begin case_name = "workload"; first_tiles = 10; rate_tiles = 10; steady_min = 3; end
      "core_reset":     begin case_name = "workload"; first_tiles = 6; end
      "out_reset":      begin case_name = "workload"; first_tiles = 8; end
      "out_stall":      begin case_name = "stall";    first_tiles = 0; end
      "errors":         begin case_name = "errors";   first_tiles = 0; end
      "framing":        begin case_name = "framing";  first_tiles = 0; end
      "repeat":         begin case_name = "repeat";   first_tiles = 0; end
      "random":         begin case_name = "workload"; first_tiles = 3; gaps = 1'b1; throttle = 1'b1; end
      "random_framing": begin case_name = "framing";  first_tiles = 0; gaps = 1'b1; throttle = 1'b1; end
      "random_errors":  begin case_name = "errors";   first_tiles = 0; gaps = 1'b1; throttle = 1'b1; end
      "heavy":          begin case_name = "heavy";    first_tiles = 0; throttle = 1'b1; ready_duty = 2;
                              rate_tiles = 28; steady_first = 11; steady_min = 16; end
      default:          fail({"unknown test ", test_name});
    endcase
    if (finished)
      wait (1'b0);

    // case files
    foreach (index_memory[i])
      index_memory[i] = 32'd0;
    $readmemh({"tests/cases/", case_name, ".tok.hex"}, token_memory);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected_memory);
    $readmemh({"tests/cases/", case_name, ".idx.hex"}, index_memory);
    if (index_memory[0] != INDEX_MAGIC)
      fail({"no index in tests/cases/", case_name, ".idx.hex"});
    case_tokens = index_memory[1];
    case_words  = index_memory[2];
    case_tiles  = index_memory[3];
    if (case_tiles < 1 || case_tiles > MAX_TILES || case_tokens > TOKEN_DEPTH || case_words > EXPECTED_DEPTH)
      fail($sformatf("index of %s out of range", case_name));
    if (tile_tokens_end(case_tiles) != case_tokens || expected_memory[0][63:32] != SYNC_PATTERN
        || expected_memory[case_words - 1][64] !== 1'b1)
      fail({"case files of ", case_name, " do not agree"});
    if (finished)
      wait (1'b0);

    if (first_tiles == 0 || first_tiles > case_tiles)
      first_tiles = case_tiles;
    stream_tiles = first_tiles;
    word_end     = tile_start(stream_tiles);
    if (rate_tiles > first_tiles)
      fail($sformatf("%0d tiles at the full rate asked, %s has %0d", rate_tiles, case_name, first_tiles));
    throttle_word = tile_start(rate_tiles);
    cycle_cap    = 60000 + 12000 * longint'(first_tiles);
    note($sformatf("test %s  case %s  seed %0d  clk_core %0.3f ns  tiles %0d", test_name, case_name, seed,
                   core_period_ns, first_tiles));

    // power-up, both resets together
    repeat (POWER_UP_CYCLES) @(posedge clk_out);
    #0.37;
    rst_out_n = 1'b1;
    @(posedge clk_out);
    #0.52;
    rst_core_n  = 1'b1;
    powered_up  = 1'b1;
    progress_at = $realtime;

    // After rst_core_n falls, out_valid can stay high for two clk_core and
    // then two clk_out cycles. The window is checked in time because the
    // edges it holds depend on the phase of the two clocks, at most four at
    // the rated periods.
    flush_window_ns = 2.0 * core_period_ns + 2.0 * OUT_PERIOD_NS;

    // scenario
    // Conditions are polled on clk_out edges rather than with wait(), because
    // split output functions in the Verilator build lose the saved value of a wait expression.
    case (test_name)
      "core_reset": begin
        while (!(!resync && word_index >= tile_start(0) + 100))
          @(posedge clk_out);
        do
          @(posedge clk_core);
        while (!token_mid_tile());
        stream_tiles = 3;
        core_reset();
      end
      "out_reset": begin
        while (!(!resync && word_index >= tile_start(1) + 30))
          @(posedge clk_out);
        out_reset();
        while (!(!resync && word_index >= tile_start(3) + 100))
          @(posedge clk_out);
        out_reset();

        // A long stall lets the drain run ahead into the next tile, so a
        // reset near the end of a tile drops two tiles.
        while (!(!resync && word_index >= tile_start(4) + 100))
          @(posedge clk_out);
        note($sformatf("out_ready low for %0d clk_core cycles", STALL_CYCLES));
        out_hold = 1'b1;
        repeat (STALL_CYCLES) @(posedge clk_core);
        out_hold = 1'b0;
        while (!(!resync && word_index >= tile_start(5) - 4))
          @(posedge clk_out);
        out_reset();
      end
      "out_stall": begin
        while (!(!resync && word_index >= tile_start(0) + 10))
          @(posedge clk_out);
        note($sformatf("out_ready low for %0d clk_core cycles", STALL_CYCLES));
        out_hold = 1'b1;
        repeat (STALL_CYCLES) @(posedge clk_core);
        out_hold = 1'b0;

        // after a complete header, long enough for two more tiles to be
        // encoded, so that two descriptors wait behind the tile at the port
        while (!(!resync && word_index >= tile_start(3) + 100))
          @(posedge clk_out);
        note($sformatf("out_ready low for %0d clk_core cycles", PAYLOAD_STALL_CYCLES));
        out_hold = 1'b1;
        repeat (PAYLOAD_STALL_CYCLES) @(posedge clk_core);
        out_hold = 1'b0;

        // in the header of the first tile of 33 rows a group, so that the
        // next tile fills every region and the rows back up into the queue
        while (!(!resync && word_index >= tile_start(5) + 10))
          @(posedge clk_out);
        note($sformatf("out_ready low for %0d clk_core cycles", QUEUE_STALL_CYCLES));
        out_hold = 1'b1;
        repeat (QUEUE_STALL_CYCLES) @(posedge clk_core);
        out_hold = 1'b0;
      end
      default: ;
    endcase

    // end of stream, then no further word
    while (!(flush_edges < 0 && !resync && word_index == word_end && token_index == token_end))
      @(posedge clk_out);
    repeat (QUIET_CYCLES) @(posedge clk_out);

    note($sformatf("%0d words and %0d tiles checked", words_checked, tiles_done));

    // throughput over completions of the full-rate tiles while the link is still busy
    if (rate_tiles > 0) begin
      steady_last = steady_first;
      for (int i = steady_first; i < tiles_done && i < rate_tiles && i < 64; i++)
        if (done_cycle[i] <= last_token_cycle)
          steady_last = i;
      steady_tiles = longint'(steady_last) - longint'(steady_first);
      if (steady_tiles < longint'(steady_min))
        fail($sformatf("steady window holds %0d tile periods, %0d needed", steady_tiles, steady_min));
      if (!finished) begin
        cycles_per_tile = (done_cycle[steady_last] - done_cycle[steady_first] + steady_tiles / 2) / steady_tiles;
        note($sformatf("steady window from tile %0d to tile %0d", steady_first, steady_last));
        $display("FIGURE cycles_per_tile %0d", cycles_per_tile);
        if (test_name == "workload") begin
          $display("FIGURE steady_start_ns %0d", longint'(done_time[steady_first]));
          $display("FIGURE steady_end_ns %0d", longint'(done_time[steady_last]));
        end
        if (cycles_per_tile > TILE_CYCLES)
          fail($sformatf("%0d cycles per tile, above %0d", cycles_per_tile, TILE_CYCLES));
      end
    end

    if (!finished)
      $display("BENCH PASS");
    $finish;
  end

endmodule
