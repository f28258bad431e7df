// ----------------------------------------------------------------------
// xprop_tb.sv  Control outputs known after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ====================================================================
  // Timing
  // ====================================================================

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real OUT_PERIOD_NS  = 1.25;
  localparam real OUT_PHASE_NS   = 0.317;
  localparam real DRIVE_NS       = 0.05;

  // Both resets are held for 16 cycles of their own clock, twice the
  // power-up minimum. The other inputs but the test pins stay X for the
  // first 8.
  localparam int  RESET_CYCLES   = 16;
  localparam int  X_CYCLES       = 8;

  // A reset reaches the logic through two synchronizer flops and one
  // register stage, so outputs are judged from the fourth edge onwards.
  localparam int  ACT_CYCLES     = 4;

  // Runs past the 256-cycle histogram clear, so tok_ready is seen rising
  localparam int  CORE_CYCLES    = RESET_CYCLES + 256 + 64;

  // ====================================================================
  // Design
  // ====================================================================

  logic        clk_core   = 1'b0;
  logic        clk_out    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_out_n  = 1'b0;
  logic        tok_valid  = 1'bx;
  logic [31:0] tok_data   = 32'bx;
  logic        out_ready  = 1'bx;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'bx;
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(OUT_PHASE_NS);
    forever #(OUT_PERIOD_NS / 2.0) clk_out = ~clk_out;
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  // scan_mode and scan_en are static test pins and are held low from the
  // start. An X on scan_mode would open every clock gate to X, and one on
  // scan_en would select the chain input of every scan flop, which no
  // application sees.
  initial begin
    repeat (X_CYCLES) @(posedge clk_core);
    #(DRIVE_NS);
    tok_valid = 1'b0;
    tok_data  = 32'd0;
    scan_in   = 8'd0;
  end

  initial begin
    repeat (X_CYCLES) @(posedge clk_out);
    #(DRIVE_NS);
    out_ready = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_out);
    #(DRIVE_NS);
    rst_out_n = 1'b1;
  end

  // ====================================================================
  // Forced fault
  // ====================================================================

  // +force_x_tok_ready, +force_x_out_valid or +force_x_out_last drives
  // that output to X in mid-run, so that the check can be seen to fail
  initial begin
    repeat (RESET_CYCLES + 40) @(posedge clk_core);
    if ($test$plusargs("force_x_tok_ready")) begin
      $display("forcing tok_ready to X");
      force dut.tok_ready = 1'bx;
    end
    if ($test$plusargs("force_x_out_valid")) begin
      $display("forcing out_valid to X");
      force dut.out_valid = 1'bx;
    end
    if ($test$plusargs("force_x_out_last")) begin
      $display("forcing out_last to X");
      force dut.out_last = 1'bx;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  int core_cycle      = 0;
  int out_cycle       = 0;
  int core_samples    = 0;
  int out_samples     = 0;
  int unknown_samples = 0;
  int ready_cycle     = -1;

  task automatic report_unknown(input string name, input logic value, input int cycle, input string clock);
    unknown_samples++;
    if (unknown_samples <= 10)
      $display("unknown: %s = %b at %s cycle %0d (%0t ps)", name, value, clock, cycle, $time);
  endtask

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle >= ACT_CYCLES) begin
      core_samples++;
      if ($isunknown(tok_ready))
        report_unknown("tok_ready", tok_ready, core_cycle, "clk_core");
      else if (tok_ready && ready_cycle < 0)
        ready_cycle = core_cycle;
    end
  end

  always @(negedge clk_out) begin
    out_cycle++;
    if (out_cycle >= ACT_CYCLES) begin
      out_samples++;
      if ($isunknown(out_valid))
        report_unknown("out_valid", out_valid, out_cycle, "clk_out");
      if ($isunknown(out_last))
        report_unknown("out_last", out_last, out_cycle, "clk_out");
    end
  end

  initial begin
    wait (core_cycle == CORE_CYCLES);
    $display("samples: %0d clk_core (tok_ready), %0d clk_out (out_valid, out_last), from cycle %0d",
             core_samples, out_samples, ACT_CYCLES);
    if (ready_cycle >= 0)
      $display("tok_ready first high at clk_core cycle %0d", ready_cycle);
    else
      $display("tok_ready stayed low to clk_core cycle %0d", CORE_CYCLES);
    if (unknown_samples == 0 && core_samples > 0 && out_samples > 0)
      $display("XPROP PASS: no X or Z on tok_ready, out_valid, out_last after reset");
    else
      $display("XPROP FAIL: %0d samples X or Z", unknown_samples);
    $finish;
  end

endmodule
