// Four-state reset check

`timescale 1ns/1ps

module pcc_fourstate_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ref_ready;
  logic cmp_ready;
  logic res_valid;
  logic cfg_ack;
  logic [15:0] res_i;
  logic [15:0] res_q;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;
  logic [63:0] mbist_rdata;
  int cycle;
  int unknown;

  always #4.255 clk = ~clk;
  always #10.0 cfg_clk = ~cfg_clk;

  pcc dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .ref_valid(1'b0), .ref_ready(ref_ready), .ref_i(12'd0), .ref_q(12'd0),
    .cmp_valid(1'b0), .cmp_ready(cmp_ready), .cmp_i(12'd0), .cmp_q(12'd0),
    .res_valid(res_valid), .res_ready(1'b1), .res_i(res_i), .res_q(res_q),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(8'd0), .cfg_wdata(32'd0), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .mbist_en(1'b0), .mbist_sel(3'd0), .mbist_addr(9'd0), .mbist_we(1'b0), .mbist_wdata(64'd0),
    .mbist_rdata(mbist_rdata)
  );

  // Check each control output once per core cycle
  // The scan outputs are left out. In the netlist each shows the last flip-flop of its chain, which holds data
  // and may stay unknown until it is written, while in the RTL they are tied low.
  task automatic check_controls(input string when);
    if ($isunknown(ref_ready) || $isunknown(cmp_ready) || $isunknown(res_valid) || $isunknown(cfg_ack)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("fourstate: cycle %0d %s: ref_ready=%b cmp_ready=%b res_valid=%b cfg_ack=%b",
                 cycle, when, ref_ready, cmp_ready, res_valid, cfg_ack);
      end
    end
  endtask

  initial begin
    unknown = 0;

    // Hold both resets with the clocks running
    $display("fourstate: resets low for 20 core cycles");
    for (cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk);
    end
    check_controls("in reset");

    // Release and run through the initialization pass
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("fourstate: resets released, running 1500 core cycles");
    for (cycle = 20; cycle < 1520; cycle++) begin
      @(negedge clk);
      check_controls("after reset");
    end

    if (unknown == 0 && ref_ready === 1'b1 && cmp_ready === 1'b1) begin
      $display("fourstate: no control output unknown after reset, streams ready");
      $display("FOURSTATE PASS");
    end else begin
      $display("fourstate: %0d cycles with an unknown control output, ref_ready=%b cmp_ready=%b",
               unknown, ref_ready, cmp_ready);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
