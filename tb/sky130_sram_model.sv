// sky130 SRAM macro model with access checks

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  import gibli_bench_pkg::*;

  // Keep the kit model's timing: data 3 ns after the falling edge, unknown
  // from 1 ns after the rising edge
  localparam real READ_NS = 3.0;
  localparam real HOLD_NS = 1.0;

  logic [31:0] memory [512];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  initial selects_counted = 1'b1;

  // Register the inputs
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    dout0 <= #(HOLD_NS) 'x;
    if (select0 && write0)
      port0_writes++;
    else if (select0)
      port0_reads++;
    if (sram_checks_on && stores_idle && select0)
      $error("port 0 selected while no symbol or self-test is in flight");
  end

  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    dout1 <= #(HOLD_NS) 'x;
    if (select1)
      port1_reads++;
    if (sram_checks_on && stores_idle && select1)
      $error("port 1 selected while no symbol or self-test is in flight");
  end

  // Write or read port 0
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int i = 0; i < 4; i++)
        if (mask0[i])
          memory[address0][8*i +: 8] = data0[8*i +: 8];
    end else if (select0) begin
      dout0 <= #(READ_NS) memory[address0];
    end
  end

  // Read port 1. A read of the word that port 0 writes in the same cycle
  // returns different data on each kit, so it is an error.
  always @(negedge clk1) begin
    if (select1) begin
      if (sram_checks_on && select0 && write0 && address0 == address1)
        $error("word %0d read on port 1 while port 0 writes it", address1);
      dout1 <= #(READ_NS) memory[address1];
    end
  end

endmodule
