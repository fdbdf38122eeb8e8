// Activity dump for the power check

`timescale 1ns/1ps

module pcc_power_window;

  string saif_file;
  real from_ns;
  int from_sample;

  task automatic open_dump();
    $display("POWER WINDOW opens at %0.3f ns, cycle %0d, %0d composite samples in",
             $realtime, pcc_tb.cycle, pcc_tb.cmp_count);
    $dumpfile(saif_file);
    // Every traced signal is dumped whatever the scope, and saif_window.py keeps those of the design.
    $dumpvars(0, pcc_tb.dut);
  endtask

  // Open the dump at a time or at a composite sample
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if ($value$plusargs("window_from_ns=%f", from_ns)) begin
        #(from_ns);
        open_dump();
      end
      else if ($value$plusargs("window_from_sample=%d", from_sample)) begin
        // Open at the falling edge after the transfer, where the bench counts it and stamps block starts.
        wait (pcc_tb.cmp_count > from_sample);
        open_dump();
      end
      else begin
        $display("ERROR: +saif needs +window_from_ns or +window_from_sample");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
