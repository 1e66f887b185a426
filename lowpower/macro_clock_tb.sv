`timescale 1ns/1ps

module hpu_macro_clock_tb;

  hpu_tb bench ();

  localparam int MACROS = 5;

  // macro pins
  wire [MACROS-1:0] macro_clk = {bench.dut.u_sequencer.wide.u_template.u_ram.clk,
                                 bench.dut.u_input.g_bank[3].u_bank.u_ram.clk,
                                 bench.dut.u_input.g_bank[2].u_bank.u_ram.clk,
                                 bench.dut.u_input.g_bank[1].u_bank.u_ram.clk,
                                 bench.dut.u_input.g_bank[0].u_bank.u_ram.clk};
  wire [MACROS-1:0] macro_enable = {bench.dut.u_sequencer.wide.u_template.u_ram.ce_in,
                                    bench.dut.u_input.g_bank[3].u_bank.u_ram.ce_in,
                                    bench.dut.u_input.g_bank[2].u_bank.u_ram.ce_in,
                                    bench.dut.u_input.g_bank[1].u_bank.u_ram.ce_in,
                                    bench.dut.u_input.g_bank[0].u_bank.u_ram.ce_in};
  wire scan_en = bench.dut.scan_en;

  string names [MACROS] = '{"u_input.g_bank[0].u_bank", "u_input.g_bank[1].u_bank",
                            "u_input.g_bank[2].u_bank", "u_input.g_bank[3].u_bank",
                            "u_sequencer.wide.u_template"};

  longint edges [MACROS];
  longint accesses [MACROS];
  longint cycles = 0;
  bit edge_seen [MACROS];
  bit edge_expected [MACROS];
  logic enable_sampled [MACROS];
  logic scan_sampled = 1'b0;
  bit reported_once [MACROS];
  bit counting = 1'b0;
  bit reported = 1'b0;
  int shift_cycles = 0;

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      edges[m] = 0;
      accesses[m] = 0;
      edge_seen[m] = 1'b0;
      edge_expected[m] = 1'b0;
      reported_once[m] = 1'b0;
    end
  end

  task automatic clear_counts();
    cycles = 0;
    for (int m = 0; m < MACROS; m++) begin
      edges[m] = 0;
      accesses[m] = 0;
    end
  endtask

  // Counting starts at the first falling edge of clk with every chip enable known, because
  // until the core reset reaches them the gates pass X edges that no access matches.
  always @(negedge bench.clk) begin
    if (!counting && !$isunknown({macro_enable, scan_en})) begin
      counting = 1'b1;
    end else if (counting) begin
      for (int m = 0; m < MACROS; m++) begin
        if (edge_seen[m] != edge_expected[m] && !reported_once[m]) begin
          reported_once[m] = 1'b1;
          bench.fail($sformatf("%s: %s clock edge in clk cycle %0d (chip enable %b, scan_en %b)",
                               names[m], edge_seen[m] ? "a" : "no", cycles, enable_sampled[m],
                               scan_sampled));
        end
        edge_seen[m] = 1'b0;
      end
    end
  end

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
      scan_sampled = scan_en;
      for (int m = 0; m < MACROS; m++) begin
        enable_sampled[m] = macro_enable[m];
        if ($isunknown(macro_enable[m]) && !reported_once[m]) begin
          reported_once[m] = 1'b1;
          bench.fail($sformatf("%s: chip enable unknown in clk cycle %0d", names[m], cycles));
        end
        if (macro_enable[m] === 1'b1) accesses[m]++;
        edge_expected[m] = macro_enable[m] === 1'b1 || scan_en === 1'b1;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge macro_clk[m]) begin
      if (counting) begin
        edges[m]++;
        edge_seen[m] = 1'b1;
      end
    end
  end

  // report
  function automatic string share(longint count);
    return cycles == 0 ? "-" : $sformatf("%0.2f%%", 100.0 * count / cycles);
  endfunction

  function automatic int report(longint expected_edges, bit shifted);
    longint edge_total = 0, access_total = 0;
    int wrong = 0;
    reported = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      $display("MACRO %s edges %0d accesses %0d clk cycles %0d (edges on %s of cycles)",
               names[m], edges[m], accesses[m], cycles, share(edges[m]));
      edge_total += edges[m];
      access_total += accesses[m];
    end
    $display("MACRO total edges %0d accesses %0d macro cycles %0d (%0d macros, %0d clk cycles)",
             edge_total, access_total, MACROS * cycles, MACROS, cycles);
    for (int m = 0; m < MACROS; m++) begin
      if (shifted ? edges[m] != expected_edges : edges[m] != accesses[m]) begin
        $display("BENCH FAIL %s: %0d clock edges, %0d expected", names[m], edges[m],
                 shifted ? expected_edges : accesses[m]);
        wrong++;
      end
    end
    if (!counting) begin
      $display("BENCH FAIL the chip enables never became known");
      wrong++;
    end
    return wrong;
  endfunction

  // hpu_tb ends the test with $finish or $fatal, so the report runs in a final block
  final begin
    if (!reported) begin
      if (report(0, 1'b0) > 0) $error("macro clocks differ from the accesses");
      else if (bench.errors == 0 && shift_cycles == 0) $display("BENCH PASS");
    end
  end

  // scan shift
  // +shift_cycles=N replaces the test body: both resets are held, so that no macro is accessed,
  // and scan_en is high for N cycles. scan_en is forced on the DUT's port net rather than on
  // the bench's variable, because a released variable would keep the forced value. The image
  // input is held invalid from the start, because scan_en also clocks the pass-through stages
  // that hpu_tb checks.
  task automatic shift_run();
    int wrong;
    force bench.img_in_valid = 1'b0;
    #0.5;
    force bench.rst_n = 1'b0;
    force bench.ring_rst_n = 1'b0;
    repeat (8) @(negedge bench.clk);
    if (!counting) bench.fail("the chip enables are unknown after eight cycles of reset");
    else if (macro_enable !== '0)
      bench.fail($sformatf("chip enables %b in reset, the macros are not idle", macro_enable));

    clear_counts();
    force bench.dut.scan_en = 1'b1;
    repeat (shift_cycles) @(negedge bench.clk);
    release bench.dut.scan_en;
    repeat (4) @(negedge bench.clk);

    $display("shift: scan_en high for %0d of %0d clk cycles with both resets held", shift_cycles,
             cycles);
    wrong = report(shift_cycles, 1'b1);
    for (int m = 0; m < MACROS; m++)
      if (accesses[m] != 0) begin
        $display("BENCH FAIL %s: %0d accesses during the shift", names[m], accesses[m]);
        wrong++;
      end
    if (bench.errors + wrong == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", bench.errors + wrong);
      $fatal(1, "scan shift failed");
    end
  endtask

  initial begin
    if ($value$plusargs("shift_cycles=%d", shift_cycles)) begin
      if (shift_cycles <= 0) $fatal(1, "BENCH FAIL +shift_cycles=%0d is not a count", shift_cycles);
      shift_run();
    end
  end

endmodule
