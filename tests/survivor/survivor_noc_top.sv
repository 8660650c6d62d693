// Top testbench with the survivors' variants beside its dut
`timescale 1ps / 1ps

module survivor_noc_top;

  noc_top_tb bench ();

  longint cycles = 0;

  always @(posedge bench.clk_noc)
    cycles++;

  // Compare 1 ps after each edge of either clock, once everything that the
  // edge moves has settled. The two clocks have a process each, so that an
  // edge of one inside the other's 1 ps is still seen.
`define SURVIVOR_SAMPLE(name, outputs, clock) \
  always @(clock) begin \
    #1; \
    name``_samples++; \
    if (outputs !== reference_outputs) begin \
      if (name``_differ == 0) \
        $display("SURVIVOR DIFFER %s at %0t ps\n  reference %h\n  variant   %h", `"name`", $time, \
                 reference_outputs, outputs); \
      name``_differ++; \
    end \
  end

`define SURVIVOR_COMPARE(name, outputs) \
  longint name``_samples = 0; \
  longint name``_differ = 0; \
  `SURVIVOR_SAMPLE(name, outputs, bench.clk_noc) \
  `SURVIVOR_SAMPLE(name, outputs, bench.clk_cfg) \
  final \
    $display("SURVIVOR SAMPLES %s %0d differ %0d", `"name`", name``_samples, name``_differ);

`include "variants.vh"

  final
    $display("SURVIVOR CYCLES %0d", cycles);

endmodule
