module hpu_reset_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  rst_n;
    reg  test_mode;
    wire port_rst;
    wire core_rst;

    hpu_reset dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .port_rst  (port_rst),
        .core_rst  (core_rst)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // edge counts from the pin change to each output change
    task automatic assert_pin(input int offset, output int port_edges, output int core_edges);
        #(offset);
        rst_n = 1'b0;
        port_edges = -1;
        core_edges = -1;
        for (int edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge clk);
            #1;
            if (port_rst === 1'b1 && port_edges < 0)
                port_edges = edge_count;
            if (core_rst === 1'b1 && core_edges < 0)
                core_edges = edge_count;
            if (core_rst === 1'b1 && port_rst !== 1'b1)
                fail("core_rst without port_rst");
        end
    endtask

    task automatic release_pin(input int offset, output int port_edges, output int core_edges);
        #(offset);
        rst_n = 1'b1;
        port_edges = -1;
        core_edges = -1;
        for (int edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge clk);
            #1;
            if (port_rst === 1'b0 && port_edges < 0)
                port_edges = edge_count;
            if (core_rst === 1'b0 && core_edges < 0)
                core_edges = edge_count;
            if (port_rst === 1'b0 && core_rst !== 1'b0)
                fail("port_rst released before core_rst");
        end
    endtask

    int port_edges;
    int core_edges;

    initial begin
        rst_n = 1'b0;
        test_mode = 1'b0;
        repeat (6) @(posedge clk);
        if (port_rst !== 1'b1 || core_rst !== 1'b1)
            fail("resets not asserted from power-up");

        for (int offset = 1; offset <= 9; offset += 2) begin
            @(posedge clk);
            release_pin(offset, port_edges, core_edges);
            if (port_edges != core_edges || core_edges != 5)
                fail($sformatf("release after %0d and %0d edges, expected 5 and 5", port_edges, core_edges));
            repeat (3) @(posedge clk);

            // assertion in mid cycle
            @(posedge clk);
            assert_pin(offset, port_edges, core_edges);
            if (port_edges != 2 || core_edges != 3)
                fail($sformatf("assertion after %0d and %0d edges, expected 2 and 3", port_edges, core_edges));
        end

        // a short pulse on the pin is still seen whole
        @(posedge clk);
        release_pin(3, port_edges, core_edges);
        @(posedge clk);
        #3 rst_n = 1'b0;
        #2 rst_n = 1'b1;
        port_edges = 0;
        core_edges = 0;
        repeat (8) begin
            @(posedge clk);
            #1;
            port_edges += port_rst === 1'b1;
            core_edges += core_rst === 1'b1;
        end
        if (port_edges < 2 || core_edges < 1)
            fail($sformatf("short pulse gave %0d port and %0d core cycles", port_edges, core_edges));

        // test mode follows the pin at once
        repeat (4) @(posedge clk);
        test_mode = 1'b1;
        #2;
        if (port_rst !== 1'b0 || core_rst !== 1'b0)
            fail("test mode with the pin high");
        rst_n = 1'b0;
        #1;
        if (port_rst !== 1'b1 || core_rst !== 1'b1)
            fail("test mode did not follow the pin low");
        rst_n = 1'b1;
        #1;
        if (port_rst !== 1'b0 || core_rst !== 1'b0)
            fail("test mode did not follow the pin high");

        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
