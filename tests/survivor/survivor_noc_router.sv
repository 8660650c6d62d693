// Router testbench with the survivors' variants beside its dut
`timescale 1ps / 1ps

module survivor_noc_router;

  noc_router_tb bench ();

  longint cycles = 0;

  always @(posedge bench.clk_noc)
    cycles++;

  // Compare 1 ps after each clock edge, once everything that the edge moves
  // has settled
`define SURVIVOR_COMPARE(name, outputs) \
  longint name``_samples = 0; \
  longint name``_differ = 0; \
  always @(bench.clk_noc) begin \
    #1; \
    name``_samples++; \
    if (outputs !== reference_outputs) begin \
      if (name``_differ == 0) \
        $display("SURVIVOR DIFFER %s at %0t ps\n  reference %h\n  variant   %h", `"name`", $time, \
                 reference_outputs, outputs); \
      name``_differ++; \
    end \
  end \
  final \
    $display("SURVIVOR SAMPLES %s %0d differ %0d", `"name`", name``_samples, name``_differ);

`include "variants.vh"

  final
    $display("SURVIVOR CYCLES %0d", cycles);

endmodule
