// Bench state for the SRAM model's checks

package gibli_bench_pkg;
  bit sram_checks_on = 1'b0;
  bit stores_idle = 1'b0;
endpackage
