`timescale 1ns/1ps

module pair_power_dump_tb;

  hiz_pair_tb bench ();

  string dump_file;
  real dump_from_ns;
  real dump_to_ns;

  // Without a window the bench runs to its own end. With one, the run stops at its end. The dump
  // goes three levels down, to the pins of the units' cells as well as the pair's.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("DUMP ERROR a dump needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(3, bench.dut);
      $display("DUMP FROM %0.3f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("DUMP TO %0.3f", $realtime);
      $finish;
    end
  end

endmodule
