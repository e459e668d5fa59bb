`timescale 1ns/1ps
module reset_xsim_tb;

  parameter real CLK_PERIOD = 1.0;
  parameter real CFG_PERIOD = 5.0;
  parameter integer START_CYCLES = 3;     // all inputs unknown
  parameter integer RESET_CYCLES = 30;    // six cfg_clk cycles
  parameter integer RUN_CYCLES = 80;
  parameter integer SETTLE_CYCLES = 4;    // synchronizer and first reset edge

`include "xsim_top.vh"
`include "forces.vh"

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // CHECKS
  integer clk_cycle = 0;
  integer cfg_cycle = 0;
  integer reset_clk_cycle = -1;
  integer reset_cfg_cycle = -1;
  integer unknown_samples = 0;
  integer checked_edges = 0;
  integer agent;

  task report_unknown(input [8*24-1:0] name, input integer index);
    begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 20)
        $display("UNKNOWN %0s[%0d] at clk cycle %0d", name, index, clk_cycle);
    end
  endtask

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (reset_clk_cycle >= 0 && clk_cycle >= reset_clk_cycle + SETTLE_CYCLES) begin
      checked_edges = checked_edges + 1;
      if (^ingress_ready === 1'bx) report_unknown("ingress_ready", 0);
      if (^completion_valid === 1'bx) report_unknown("completion_valid", 0);
      for (agent = 0; agent < 8; agent = agent + 1)
        if (^inv_valid[agent] === 1'bx) report_unknown("agent_inv_valid", agent);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (reset_cfg_cycle >= 0 && cfg_cycle >= reset_cfg_cycle + SETTLE_CYCLES) begin
      checked_edges = checked_edges + 1;
      if (^cfg_ack === 1'bx) report_unknown("cfg_ack", 0);
    end
  end

  // STIMULUS
  // Data inputs stay unknown throughout. Handshake and test inputs are held
  // low from the start of reset, as the surrounding logic would.
  initial begin
    repeat (START_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ring_power_good = 1'b1;
    ingress_valid = 1'b0;
    completion_ready = 1'b1;
    cfg_req = 1'b0;
    inv_ready = 8'hff;
    ack_valid = 8'h00;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    reset_clk_cycle = clk_cycle;
    reset_cfg_cycle = cfg_cycle;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    $display("FINAL ingress_ready %b completion_valid %b inv_valid %b cfg_ack %b",
             ingress_ready, completion_valid, inv_valid, cfg_ack);
    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    $display("FIGURE reset_checked_edges %0d", checked_edges);
    $display("RELEASE clk cycle %0d of %0d", reset_clk_cycle + RESET_CYCLES, clk_cycle);
    $finish;
  end

endmodule
