// Runs the project's testbench on a netlist and records the design's activity in SAIF
`timescale 1ns/1ps
module activity_harness;

  mctf_tb bench ();

  // The SAIF writer counts a net that is high when the dump opens as one toggle. A window is
  // therefore taken as the difference of a run that dumps to its end and one that stops at once.
  initial begin
    string saif_file;
    real from_ns;
    real length_ns;
    if ($value$plusargs("saif=%s", saif_file)) begin
      if ($value$plusargs("saif_from_ns=%f", from_ns)) begin
        #(from_ns);
      end else if ($test$plusargs("saif_at_release")) begin
        @(posedge bench.rst_n);
        repeat (3) @(posedge bench.clk);
        #0.1;
      end
      $display("HARNESS SAIF FROM %0.3f", $realtime);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      if ($value$plusargs("saif_for_ns=%f", length_ns)) begin
        #(length_ns);
        $display("HARNESS SAIF TO %0.3f", $realtime);
        $finish;
      end
    end
  end

endmodule
