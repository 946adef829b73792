// ============================================================================
// power_bench.sv : bench top with a delayed netlist activity dump
// ============================================================================

`timescale 1ns/1ps

module power_bench;

  titlis_iqc_tb bench ();

  string dump_file;
  real   dump_start_ns = 0.0;

  // $dumpoff has no effect in Verilator, so a dump runs to the end of the run
  // and the window is cut afterwards.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", dump_start_ns)) begin
        $display("BENCH FAIL power bench: +dump_file without +dump_start_ns");
        $finish;
      end
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
