// ---------------------------------------------------------------------
// irf_pkg.sv: sizes, unit table and select encoding
// ---------------------------------------------------------------------

package irf_pkg;

  // entry count, 48 to 80
`ifdef IRF_ENTRIES
  parameter int ENTRIES = `IRF_ENTRIES;
`else
  parameter int ENTRIES = 80;
`endif
  parameter int W = $clog2(ENTRIES);

  // issue group
  parameter int UNITS   = 12;
  parameter int SOURCES = 20;
  parameter int SLICES  = 8;
  parameter int XLEN    = 64;
  parameter int BYTE    = 8;

  // scan chains
  parameter int SLICE_CHAINS = 4;
  parameter int TOP_CHAINS   = 7;
  parameter int CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // bypass select: file flag, unit, stage
  parameter int SEL_BITS = 7;
  parameter int SEL_FILE = 6;

  // result latency per unit: I0-I5, M0-M3, B0-B1
  function automatic int latency(input int unit);
    if (unit >= 6 && unit <= 9)
      return 4;
    return 2;
  endfunction

  // unit of each source operand
  function automatic int source_unit(input int source);
    return source / 2;
  endfunction

endpackage
