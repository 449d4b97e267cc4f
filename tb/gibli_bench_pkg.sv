// Bench state for the SRAM model's checks

package gibli_bench_pkg;
  bit sram_checks_on = 1'b0;
  bit stores_idle = 1'b0;

  // port selects over every macro, for counting a self-test's operations
  bit selects_counted = 1'b0;
  longint port0_reads = 0;
  longint port0_writes = 0;
  longint port1_reads = 0;
endpackage
