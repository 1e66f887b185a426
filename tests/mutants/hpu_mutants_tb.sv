`timescale 1ns/1ps

module hpu_mutants_tb;

  localparam logic [7:0] NODE_ID = 8'h11;
  localparam logic [7:0] FOREIGN_NODE = 8'h5A;
  localparam realtime RING_HALF_NS = 5.0;
  localparam string VECTORS = "tests/cases/";

  localparam logic [7:0] REG_TEMPLATE_DATA0 = 8'h04;
  localparam logic [7:0] REG_TEMPLATE_WRITE = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h09;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h0A;

  localparam int MAX_STIM = 2048;
  localparam int MAX_ECHOES = 64;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [63:0] hist_tdata = '0;
  logic hist_tvalid = 1'b0;
  logic hist_tlast = 1'b0;
  wire hist_tready;
  wire [63:0] echo_tdata;
  wire [15:0] echo_tuser;
  wire echo_tvalid;
  wire echo_tlast;
  logic echo_tready = 1'b1;
  logic [255:0] img_in_data = '0;
  logic img_in_valid = 1'b0;
  wire [255:0] img_out_data;
  wire img_out_valid;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  vanderhoof_hpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hist_tdata(hist_tdata),
    .hist_tvalid(hist_tvalid),
    .hist_tlast(hist_tlast),
    .hist_tready(hist_tready),
    .echo_tdata(echo_tdata),
    .echo_tuser(echo_tuser),
    .echo_tvalid(echo_tvalid),
    .echo_tlast(echo_tlast),
    .echo_tready(echo_tready),
    .img_in_data(img_in_data),
    .img_in_valid(img_in_valid),
    .img_out_data(img_out_data),
    .img_out_valid(img_out_valid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  string test_name = "";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: done", test_name);
      $display("BENCH PASS");
    end else begin
      $error("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // clocks
  real period_ns = 0.941;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #2.71;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // outputs are sampled at the falling edge for the clocked processes, and read directly by
  // tasks that wait for that edge themselves
  logic s_hist_tready = 1'b0;
  logic s_echo_tvalid = 1'b0;
  logic [80:0] s_echo_beat = '0;

  always @(negedge clk) begin
    s_hist_tready = hist_tready;
    s_echo_tvalid = echo_tvalid;
    s_echo_beat = {echo_tlast, echo_tuser, echo_tdata};
  end

  // echo collection
  logic [80:0] received [0:MAX_ECHOES-1];
  int received_count = 0;

  always @(posedge clk) begin
    if (rst_n && s_echo_tvalid === 1'b1 && echo_tready) begin
      if (received_count < MAX_ECHOES) received[received_count] = s_echo_beat;
      received_count++;
    end
  end

  // histogram input
  // The script changes inputs only at falling edges, so that no rising edge can see a value
  // written by a task that the same edge woke.
  logic [64:0] stim [0:MAX_STIM-1];

  function automatic logic [64:0] framing_beat(int index);
    return {1'b1, 26'd0, 6'd0, 16'd100, 16'(index)};
  endfunction

  task automatic send_beats(input int first, input int count, input bit framing);
    int index = first;
    int waited = 0;
    @(negedge clk);
    while (index < first + count) begin
      hist_tvalid = 1'b1;
      {hist_tlast, hist_tdata} = framing ? framing_beat(index) : stim[index];
      @(posedge clk);
      if (s_hist_tready === 1'b1) begin
        index++;
        waited = 0;
      end else if (++waited > 20000) begin
        fail("hist_tready stayed low for 20000 cycles");
        break;
      end
      @(negedge clk);
    end
    hist_tvalid = 1'b0;
    hist_tlast = 1'b0;
  endtask

  // register ring
  bit ring_feed = 1'b0;
  int feed_count = 0;

  always @(posedge ring_clk) begin
    if (ring_feed) begin
      feed_count++;
      ring_in_valid <= 1'b1;
      ring_in_data <= {FOREIGN_NODE, 8'h00, 16'h0000, 32'(feed_count)};
    end
  end

  task automatic ring_access(input logic [7:0] address, input bit write, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [63:0] beat = {NODE_ID, address, write, 1'b0, 2'b00, 12'h000, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = beat;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    status = ring_out_data[45:44];
    value = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1 || ring_out_data[63:46] !== {beat[63:47], 1'b1})
      fail($sformatf("ring beat %h answered as %b %h", beat, ring_out_valid, ring_out_data));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_access(address, 1'b1, data, status, value);
      if (status != 2'd1) break;
    end
    if (status != 2'd0) fail($sformatf("write of %h to register %02h answered status %0d", data,
                                       address, status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(address, 1'b0, '0, status, value);
    if (status != 2'd0) fail($sformatf("read of register %02h answered status %0d", address, status));
  endtask

  task automatic wait_status_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(REG_STATUS, value);
      if (value[1:0] == 2'b00) return;
    end
    fail("STATUS still shows a busy crossing after 100 reads");
  endtask

  // both resets from power-up, then the configuration copy
  task automatic start_up();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_hist_ready(2000);
  endtask

  task automatic wait_hist_ready(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (s_hist_tready === 1'b1) return;
    end
    fail($sformatf("hist_tready did not rise within %0d cycles", cycles));
  endtask

  // resets
  // Ring edge 0 and clk edge 0 are the first rising edges that sample the pin high. The
  // release delay is the edge after which the ring node forwards a beat, or after which
  // hist_tready is high while a configuration transfer already waits at the core.
  task automatic ring_release_delay(output int delay);
    ring_feed = 1'b1;
    @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    if (test_mode && ring_out_valid !== 1'b0)
      fail("test mode: ring_out_valid is high after the first ring edge of the reset");
    repeat (5) @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    delay = -1;
    for (int edge_index = 0; edge_index < 12; edge_index++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (delay < 0 && ring_out_valid === 1'b1) delay = edge_index;
      if (delay >= 0 && (ring_out_valid !== 1'b1 ||
                         ring_out_data !== {FOREIGN_NODE, 8'h00, 16'h0000, 32'(feed_count - 1)}))
        fail($sformatf("ring edge %0d after the release: forwarded %b %h", edge_index,
                       ring_out_valid, ring_out_data));
    end
    ring_feed = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (delay < 0) fail("the ring node forwards nothing 12 edges after the release");

    // the node sends its reset values to the core
    repeat (30) @(posedge ring_clk);
  endtask

  task automatic core_release_delay(output int delay);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (test_mode && hist_tready !== 1'b0)
      fail("test mode: hist_tready is high after the first clk edge of the reset");

    // long enough for the node to answer the copy request while the core is held
    repeat (120) @(posedge clk);
    #0.3 rst_n = 1'b1;
    delay = -1;
    for (int edge_index = 0; edge_index < 400; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (hist_tready === 1'b1) begin
        delay = edge_index;
        break;
      end
    end
    if (delay < 0) fail("hist_tready did not rise within 400 cycles of the core release");
    repeat (30) @(posedge ring_clk);
  endtask

  task automatic run_resets();
    int ring_delay, ring_test_delay, core_delay, core_test_delay;
    repeat (30) @(posedge ring_clk);

    ring_release_delay(ring_delay);
    core_release_delay(core_delay);

    // test_mode is static, so it changes only while both domains are quiet
    test_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_release_delay(ring_test_delay);
    core_release_delay(core_test_delay);
    test_mode = 1'b0;

    $display("resets: ring node forwards from ring edge %0d after the release, %0d in test mode",
             ring_delay, ring_test_delay);
    $display("resets: hist_tready high after clk edge %0d after the release, %0d in test mode",
             core_delay, core_test_delay);

    // Both domains release through the same synchronizer and timed registers, which test
    // mode bypasses, so the two domains must lose the same number of edges to them.
    if (ring_test_delay != 0)
      fail($sformatf("test mode: the ring node forwards from edge %0d, not from the first edge",
                     ring_test_delay));
    if (core_delay - core_test_delay < 3)
      fail($sformatf("core release takes %0d edges beyond test mode, fewer than the three timed registers",
                     core_delay - core_test_delay));
    if (ring_delay - ring_test_delay != core_delay - core_test_delay)
      fail($sformatf("ring release takes %0d edges beyond test mode and core release %0d",
                     ring_delay - ring_test_delay, core_delay - core_test_delay));
  endtask

  // framing error count
  task automatic check_framing_errors(input int count);
    logic [31:0] value;
    #2100;
    ring_read(REG_FRAMING_ERRORS, value);
    $display("framing_count: FRAMING_ERRORS reads %0d after %0d dropped histograms", value, count);
    if (value !== 32'(count > 65535 ? 65535 : count))
      fail($sformatf("FRAMING_ERRORS reads %h after %0d dropped histograms", value, count));
  endtask

  task automatic run_framing_count();
    int dropped = 0;
    int steps [4] = '{170, 85, 1, 65281};
    foreach (steps[i]) begin
      // a header with hist_tlast is a histogram of one beat
      send_beats(dropped, steps[i], 1'b1);
      dropped += steps[i];
      check_framing_errors(dropped);
    end
  endtask

  // sub-bin offsets
  logic [31:0] meta [0:7];
  logic [80:0] expected [0:MAX_ECHOES-1];

  task automatic run_offsets();
    int histograms, echoes;
    $readmemh({VECTORS, "offsets.meta.hex"}, meta);
    histograms = int'(meta[0]);
    echoes = int'(meta[1]);
    if ($isunknown(meta[6]) || histograms * 257 > MAX_STIM || echoes > MAX_ECHOES)
      $fatal(1, "BENCH FAIL cannot read %soffsets.meta.hex", VECTORS);
    $readmemh({VECTORS, "offsets.stim.hex"}, stim, 0, histograms * 257 - 1);
    $readmemh({VECTORS, "offsets.echo.hex"}, expected, 0, echoes - 1);

    for (int i = 0; i < 4; i++) ring_write(REG_TEMPLATE_DATA0 + 8'(i), meta[2 + i]);
    ring_write(REG_TEMPLATE_WRITE, meta[6]);
    wait_status_idle();

    send_beats(0, histograms * 257, 1'b0);

    for (int cycle = 0; cycle < 4000 && received_count < echoes; cycle++) @(posedge clk);
    repeat (200) @(posedge clk);
    if (received_count != echoes)
      fail($sformatf("%0d echoes received, %0d expected", received_count, echoes));
    for (int i = 0; i < echoes && i < received_count; i++) begin
      $display("offsets: echo %0d zone %04h bin %0d offset %0d last %0d", i, received[i][79:64],
               received[i][49:40], $signed(received[i][56:50]), received[i][80]);
      if (received[i] !== expected[i])
        fail($sformatf("echo %0d is %h, expected %h (offset %0d, expected %0d)", i, received[i],
                       expected[i], $signed(received[i][56:50]), $signed(expected[i][56:50])));
    end
  endtask

  // script
  initial begin
    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "BENCH FAIL no +test=NAME");
    start_up();
    case (test_name)
      "resets": run_resets();
      "framing_count": run_framing_count();
      "offsets": run_offsets();
      default: $fatal(1, "BENCH FAIL unknown test %s", test_name);
    endcase
    if (received_count != 0 && test_name != "offsets")
      fail($sformatf("%0d echoes without a histogram", received_count));
    finish_run();
  end

  initial begin
    #150000;
    fail("watchdog: the run did not end within 150 us");
    finish_run();
  end

endmodule
