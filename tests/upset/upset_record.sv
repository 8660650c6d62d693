// Pin recorder around the router bench, built with Verilator
`timescale 1ns / 1ps
`include "upset_pins.vh"

module upset_record;

  noc_router_tb bench ();

  integer stimulus_file;
  integer trace_file;
  string  stimulus_name;
  string  trace_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("UPSET FAIL +stimulus= and +trace= are required");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "w");
    trace_file = $fopen(trace_name, "w");
  end

  // Inputs are driven with nonblocking assignments or at the falling edge, so
  // the values read here are the ones that the router samples at this edge.
  always @(posedge bench.clk_noc) begin
    $fwrite(stimulus_file, "%h\n", `UPSET_INPUTS(bench.dut));
    $fwrite(trace_file, "%h\n", `UPSET_OUTPUTS(bench.dut));
  end

  final begin
    $fclose(stimulus_file);
    $fclose(trace_file);
  end

endmodule
