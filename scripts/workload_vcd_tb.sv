`timescale 1ns / 1ps

module workload_vcd_tb;

  tbf_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      $fatal(1, "no +vcd=FILE given");
    $dumpfile(dump_file);
    // the netlist is flat, so its own level holds every net and the cells' insides stay out
    $dumpvars(1, bench.dut);
  end

endmodule
