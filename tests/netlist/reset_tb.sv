// =====================================================================
// reset_tb.sv  four-state reset check of a wmp netlist
// =====================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_HALF       = 0.5;
  localparam real RING_HALF      = 5.0;
  localparam int  RESET_CYCLES   = 5;
  localparam int  RUN_CYCLES     = 40;
  localparam int  FIRST_CHECK    = 3;
  localparam int  REPORT_LIMIT   = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         pred_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          cmd_ready;
  wire          fill_ready;
  wire          pred_valid;
  wire [63:0]   pred_data;
  wire          pred_last;
  wire          pred_invalid;
  wire          ring_out_valid;
  wire [15:0]   ring_out_data;
  wire [15:0]   scan_out;

  wmp dut (.*);

  always #(CLK_HALF)  clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ===================================================================
  // Resets
  // ===================================================================

  // Both resets are held for five ring_clk cycles, one more than the
  // ring minimum. +core_min releases rst_n after five clk cycles instead,
  // while the ring domain is still unknown or in reset. +no_reset never
  // asserts either reset, and the check must then fail.

  bit apply_reset;
  int clk_edges  = 0;
  int ring_edges = 0;

  always @(posedge clk)      clk_edges  <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    apply_reset = !$test$plusargs("no_reset");
    rst_n      = !apply_reset;
    ring_rst_n = !apply_reset;
  end

  initial begin
    if ($test$plusargs("core_min"))
      wait (clk_edges == RESET_CYCLES);
    else
      wait (ring_edges == RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges == RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // ===================================================================
  // Checks
  // ===================================================================

  // Control outputs must be 0 or 1 at every falling edge of their clock
  // from its third rising edge, where the interface has them held in
  // reset:
  //   clk       cmd_ready, fill_ready, pred_valid
  //   ring_clk  ring_out_valid, ring_out_data[15:0]
  // pred_data, pred_last and pred_invalid are fields of the output beat,
  // which only a transfer defines, so they are checked only while
  // pred_valid is 1. scan_out is not checked, because the interface
  // gives it no defined value in functional mode.

  int checks   = 0;
  int failures = 0;

  task automatic check_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    checks++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("%t: %s is %b", $realtime, name, value[15:0]);
    end
  endtask

  always @(negedge clk)
    if (clk_edges >= FIRST_CHECK) begin
      check_known("cmd_ready",  cmd_ready,  1);
      check_known("fill_ready", fill_ready, 1);
      check_known("pred_valid", pred_valid, 1);
      if (pred_valid === 1'b1) begin
        check_known("pred_data",    pred_data,    64);
        check_known("pred_last",    pred_last,    1);
        check_known("pred_invalid", pred_invalid, 1);
      end
    end

  always @(negedge ring_clk)
    if (ring_edges >= FIRST_CHECK) begin
      check_known("ring_out_valid", ring_out_valid, 1);
      check_known("ring_out_data",  ring_out_data,  16);
    end

  initial begin
    string note;
    wait (ring_edges == RESET_CYCLES + RUN_CYCLES);
    @(negedge ring_clk);
    #1;
    $display("after %0d ring_clk cycles: cmd_ready %b fill_ready %b pred_valid %b pred_last %b pred_invalid %b ring_out_valid %b ring_out_data %h",
             RESET_CYCLES + RUN_CYCLES, cmd_ready, fill_ready, pred_valid, pred_last, pred_invalid,
             ring_out_valid, ring_out_data);
    note = !apply_reset ? ", resets never asserted" :
           $test$plusargs("core_min") ? ", rst_n released after 5 clk cycles" : "";
    if (failures == 0 && checks > 0)
      $display("netsim-reset: PASS %0d checks, control outputs known from edge %0d of each clock%s",
               checks, FIRST_CHECK, note);
    else begin
      $display("netsim-reset: FAIL %0d of %0d checks found a control output unknown%s",
               failures, checks, note);
      $fatal(1);
    end
    $finish;
  end

endmodule
