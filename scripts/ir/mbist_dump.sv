// Memory test bench with a VCD of a window in the middle of the test

module mbist_dump;

  mbist_tb bench ();

  string dump_file;
  longint dump_start;
  longint dump_cycles;

  // $dumpoff has no effect here, so the run ends with the window
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_start=%d", dump_start)
        || !$value$plusargs("dump_cycles=%d", dump_cycles)) begin
      $fatal(1, "MBIST DUMP: give +dump_file, +dump_start and +dump_cycles");
    end

    wait (bench.cycle == dump_start);
    @(negedge bench.clk);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    wait (bench.cycle == dump_start + dump_cycles);
    @(negedge bench.clk);
    $dumpflush;
    $display("MBIST DUMP: clk cycles %0d to %0d in %s", dump_start, dump_start + dump_cycles, dump_file);
    $finish;
  end

endmodule
