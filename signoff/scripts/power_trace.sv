`timescale 1ns/1ps

module power_trace;

  interference_scanner_tb bench ();

  // activity trace of the block from +trace_from_ns, to the end of the run or
  // to +trace_to_ns
  initial begin
    string path;
    real from_ns;
    if ($value$plusargs("trace=%s", path)) begin
      if (!$value$plusargs("trace_from_ns=%f", from_ns)) from_ns = 0.0;
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, power_trace.bench.dut);
      $display("trace starts at %0.3f ns", $realtime);
    end
  end

  initial begin
    real to_ns;
    if ($value$plusargs("trace_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("trace ends at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
