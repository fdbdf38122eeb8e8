// Scan shift testbench
`timescale 1ns/1ps

module pcc_scan_tb;

  localparam real HALF_PERIOD = 20.0;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Functional outputs
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cmp_ready;
  wire ref_ready;
  wire res_valid;
  wire [15:0] res_i;
  wire [15:0] res_q;
  wire [63:0] mbist_rdata;

  pcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cmp_valid(1'b0),
    .cmp_i(12'd0),
    .cmp_q(12'd0),
    .cmp_ready(cmp_ready),
    .ref_valid(1'b0),
    .ref_i(12'd0),
    .ref_q(12'd0),
    .ref_ready(ref_ready),
    .res_ready(1'b0),
    .res_valid(res_valid),
    .res_i(res_i),
    .res_q(res_q),
    .mbist_en(1'b0),
    .mbist_we(1'b0),
    .mbist_sel(3'd0),
    .mbist_addr(9'd0),
    .mbist_wdata(64'd0),
    .mbist_rdata(mbist_rdata)
  );

  // Shift clocks
  // Both clocks run in phase at the shift rate, since the chains never cross between them.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  integer cycles;
  integer cycle;
  integer record;
  reg [1023:0] record_path;
  reg [31:0] state;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", record_path)) begin
      $display("scan: missing +cycles or +record");
      $fatal(1);
    end
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("scan: cannot write %0s", record_path);
      $fatal(1);
    end

    // Release both resets
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift the pattern
    // Each line holds the scan inputs applied before an edge and the scan outputs seen after it.
    state = 32'h2545_f491;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      @(negedge clk);
      $fdisplay(record, "%b %b", scan_in, scan_out);
      if (cycle % 200 == 0)
        $display("scan: shifted %0d of %0d cycles", cycle, cycles);
    end

    $fclose(record);
    $display("scan: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
