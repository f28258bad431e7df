// ----------------------------------------------------------------------
// stage_cycles_tb.sv  Stage cycles of the tile schedule per tile
// ----------------------------------------------------------------------

module stage_cycles_tb;

  localparam int MAX_TILES = 64;

  quarto_ans_tb bench ();

  // ====================================================================
  // Events per tile
  // ====================================================================

  longint cycle;
  int     words;
  int     link_tile;
  int     take_tile;
  int     cluster_tile;
  int     table_tile;
  int     encoder_tile;
  bit     ct_seen;
  bit     encoding;

  longint first_word   [MAX_TILES];
  longint last_word    [MAX_TILES];
  int     last_tile;
  longint cluster_take [MAX_TILES];
  longint cluster_done [MAX_TILES];
  longint norm_start   [MAX_TILES];
  longint norm_end     [MAX_TILES];
  longint load_start   [MAX_TILES];
  longint load_end     [MAX_TILES];
  longint encode_start [MAX_TILES];
  longint encode_last  [MAX_TILES];
  longint encode_end   [MAX_TILES];

  wire core_clk = bench.clk_core;
  wire [2:0] table_state = bench.dut.u_table.state;
  wire [2:0] tile_state = bench.dut.u_encoder.tile_state;

  function automatic int tile_end(input int tile);
    return int'(bench.index_memory[4 + bench.case_tiles + tile]);
  endfunction

  always @(posedge core_clk) begin
    if (!bench.powered_up) begin
      cycle <= 0;
      words <= 0;
      link_tile <= 0;
      last_tile <= 0;
      take_tile <= 0;
      cluster_tile <= 0;
      table_tile <= 0;
      encoder_tile <= 0;
      ct_seen <= 1'b0;
      encoding <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // token link
      if (bench.dut.tok_valid && bench.dut.tok_ready) begin
        if (link_tile < MAX_TILES && words == (link_tile == 0 ? 0 : tile_end(link_tile - 1))) begin
          first_word[link_tile] <= cycle;
          link_tile <= link_tile + 1;
        end
        if (last_tile < MAX_TILES && words + 1 == tile_end(last_tile)) begin
          last_word[last_tile] <= cycle;
          last_tile <= last_tile + 1;
        end
        words <= words + 1;
      end

      // clustering
      if (bench.dut.tile_valid && bench.dut.tile_ready && take_tile < MAX_TILES) begin
        cluster_take[take_tile] <= cycle;
        take_tile <= take_tile + 1;
      end
      if (bench.dut.ct_valid && !ct_seen && cluster_tile < MAX_TILES) begin
        cluster_done[cluster_tile] <= cycle;
        cluster_tile <= cluster_tile + 1;
      end
      ct_seen <= bench.dut.ct_valid && !(bench.dut.ct_valid && bench.dut.ct_ready);

      // table build
      if (table_tile < MAX_TILES) begin
        if (table_state == 3'd0 && bench.dut.ct_valid)
          norm_start[table_tile] <= cycle;
        if (table_state == 3'd1 && bench.dut.u_table.norm_done)
          norm_end[table_tile] <= cycle + 1;
        if (table_state == 3'd2 && bench.dut.tl_free)
          load_start[table_tile] <= cycle + 1;
        if (table_state == 3'd4 && bench.dut.tl_start_ready) begin
          load_end[table_tile] <= cycle;
          table_tile <= table_tile + 1;
        end
      end

      // encoder
      if (encoder_tile < MAX_TILES) begin
        if (bench.dut.u_encoder.step_take && !encoding) begin
          encode_start[encoder_tile] <= cycle;
          encoding <= 1'b1;
        end
        if (bench.dut.u_encoder.step_take && bench.dut.u_encoder.ts_last)
          encode_last[encoder_tile] <= cycle;
        if (encoding && tile_state == 3'd2 && bench.dut.u_encoder.last_done) begin
          encode_end[encoder_tile] <= cycle + 1;
          encoder_tile <= encoder_tile + 1;
          encoding <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Report
  // ====================================================================

  final begin
    int     tiles;
    longint period;
    longint distance;

    tiles = encoder_tile;
    $display("STAGES tile      C  norm   B_w      B      E      d  period");
    for (int k = 0; k < tiles; k++) begin
      period = (k + 1 < link_tile) ? first_word[k + 1] - first_word[k] : -1;
      distance = (k + 2 < last_tile) ? last_word[k + 2] - encode_last[k] : -1;
      $display("STAGES %4d %6d %5d %5d %6d %6d %6d %7d", k,
               cluster_done[k] - cluster_take[k], norm_end[k] - norm_start[k],
               load_end[k] - load_start[k],
               norm_end[k] - norm_start[k] + load_end[k] - load_start[k],
               encode_end[k] - encode_start[k], distance, period);
    end
  end

endmodule
