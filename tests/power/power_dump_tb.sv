`timescale 1ns/1ps

module power_dump_tb;

  hiz_cull_tb bench ();

  string dump_file;
  real dump_from_ns;
  real dump_to_ns;

  // Without a window the bench runs to its own end. With one, the run stops at its end. The dump
  // goes two levels down, to the cells' pins, because the power tool maps activity onto pins and
  // the flat netlist's nets alone would annotate only the ports.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("DUMP ERROR a dump needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
      $display("DUMP FROM %0.3f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("DUMP TO %0.3f", $realtime);
      $finish;
    end
  end

endmodule
