// ----------------------------------------------------------------------
// slice_ports_dump.sv: workload run with a dump of one slice's ports
// ----------------------------------------------------------------------

module slice_ports_dump;

  irf_tb bench();

  initial begin
    $dumpfile("slice_ports.vcd");
    $dumpvars(1, bench.dut.u_slice_0);
  end

endmodule
