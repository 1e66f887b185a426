`timescale 1ns/1ps

// Configuration take watch
// Instantiates the top-level testbench and watches the core's configuration take by hierarchical
// name, which the sign-off command's bench may not do. The core takes a request of the ring node
// while it has not acknowledged it, or while its copy request shows that it has no configuration.
// A take under a raised acknowledge while the core holds a configuration, or an unknown take
// outside reset, fails the run through the testbench's own report. A run prints the number of
// takes and of those made again under an acknowledge kept through a core reset.
module hpu_take_watch_tb;

  hpu_tb bench ();

  wire rst = bench.dut.u_ring_core.rst;
  wire take = bench.dut.u_ring_core.config_take;
  wire ack = bench.dut.u_ring_core.cross_config_ack;
  wire copy = bench.dut.u_ring_core.cross_copy_request;

  int takes = 0;
  int again = 0;

  always @(posedge bench.clk) begin
    if (rst === 1'b0) begin
      if ($isunknown(take))
        bench.fail("configuration take unknown outside reset");
      else if (take) begin
        takes++;
        if (ack === 1'b1 && copy === 1'b1) again++;
        if (ack !== 1'b0 && copy !== 1'b1)
          bench.fail($sformatf("configuration taken under its acknowledge (%b) with the copy request %b",
                               ack, copy));
      end
    end
  end

  final $display("take watch: %0d configuration takes, %0d again under a kept acknowledge", takes,
                 again);

endmodule
