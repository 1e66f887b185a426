module vanderhoof_hpu_smoke_tb;

    localparam [7:0] NODE_ID = 8'h11;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    always #5 clk = ~clk;
    always #50 ring_clk = ~ring_clk;

    reg          rst_n;
    reg          ring_rst_n;
    reg  [63:0]  hist_tdata;
    reg          hist_tvalid;
    reg          hist_tlast;
    wire         hist_tready;
    wire [63:0]  echo_tdata;
    wire [15:0]  echo_tuser;
    wire         echo_tvalid;
    wire         echo_tlast;
    reg          echo_tready;
    reg  [255:0] img_in_data;
    reg          img_in_valid;
    wire [255:0] img_out_data;
    wire         img_out_valid;
    reg          ring_in_valid;
    reg  [63:0]  ring_in_data;
    wire         ring_out_valid;
    wire [63:0]  ring_out_data;
    wire [8:0]   scan_out;

    vanderhoof_hpu #(.NODE_ID(NODE_ID)) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .hist_tdata     (hist_tdata),
        .hist_tvalid    (hist_tvalid),
        .hist_tlast     (hist_tlast),
        .hist_tready    (hist_tready),
        .echo_tdata     (echo_tdata),
        .echo_tuser     (echo_tuser),
        .echo_tvalid    (echo_tvalid),
        .echo_tlast     (echo_tlast),
        .echo_tready    (echo_tready),
        .img_in_data    (img_in_data),
        .img_in_valid   (img_in_valid),
        .img_out_data   (img_out_data),
        .img_out_valid  (img_out_valid),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // ring access, answered one ring cycle later
    task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {NODE_ID, address, 1'b1, 1'b0, 2'b00, 12'd0, value};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        if (!ring_out_valid || !ring_out_data[46] || ring_out_data[45:44] != 2'd0)
            fail($sformatf("ring write to %h answered %b %h", address, ring_out_valid, ring_out_data));
    endtask

    // histogram with two pulses
    localparam int SHOTS = 4000;

    function automatic int bin_count(input int bin, input int zone);
        int count;
        count = 2;
        if (bin >= 196 && bin <= 204)
            count += 120 - 12 * (bin > 200 ? bin - 200 : 200 - bin);
        if (bin >= 596 && bin <= 604)
            count += 60 - 6 * (bin > 600 ? bin - 600 : 600 - bin) + zone % 3;
        return count;
    endfunction

    task automatic send_histogram(input int zone);
        @(negedge clk);
        hist_tvalid = 1'b1;
        hist_tlast = 1'b0;
        hist_tdata = {26'd0, 6'd0, 16'(SHOTS), 16'(zone)};
        for (int beat = 0; beat <= 256; beat++) begin
            if (beat > 0) begin
                for (int lane = 0; lane < 4; lane++)
                    hist_tdata[16 * lane +: 16] = 16'(bin_count(4 * (beat - 1) + lane, zone));
                hist_tlast = beat == 256;
            end
            @(posedge clk);
            while (!hist_tready)
                @(posedge clk);
            @(negedge clk);
        end
        hist_tvalid = 1'b0;
        hist_tlast = 1'b0;
    endtask

    // echoes
    integer echoes = 0;
    integer zones_done = 0;
    integer near_first = 0;
    integer near_second = 0;
    bit     counting = 0;

    always @(posedge clk) begin
        if (counting && echo_tvalid && echo_tready) begin
            $display("echo zone %h bin %0d offset %0d amplitude %0d last %b", echo_tuser, echo_tdata[49:40],
                     $signed(echo_tdata[56:50]), echo_tdata[39:0], echo_tlast);
            echoes++;
            if (echo_tuser != 16'h0101 && echo_tuser != 16'h0202)
                fail("echo with an unknown zone");
            if (echo_tdata[49:40] >= 198 && echo_tdata[49:40] <= 202)
                near_first++;
            if (echo_tdata[49:40] >= 598 && echo_tdata[49:40] <= 602)
                near_second++;
            if (echo_tlast)
                zones_done++;
        end
    end

    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        hist_tvalid = 1'b0;
        hist_tlast = 1'b0;
        hist_tdata = '0;
        echo_tready = 1'b1;
        img_in_valid = 1'b0;
        img_in_data = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        @(negedge clk) rst_n = 1'b1;

        // no control output unknown once out of reset
        repeat (10) @(posedge clk);
        counting = 1;
        if ($isunknown({hist_tready, echo_tvalid, ring_out_valid, img_out_valid}))
            fail($sformatf("control outputs unknown after reset: %b %b %b %b", hist_tready, echo_tvalid,
                           ring_out_valid, img_out_valid));

        // configuration copy after the core reset
        fork
            begin
                wait (hist_tready === 1'b1);
            end
            begin
                repeat (5000) @(posedge clk);
                fail("hist_tready never rose");
            end
        join_any
        disable fork;

        // template 0: coefficients 1 2 3 4 4 3 2 1
        ring_write(8'h04, {16'd2, 16'd1});
        ring_write(8'h05, {16'd4, 16'd3});
        ring_write(8'h06, {16'd3, 16'd4});
        ring_write(8'h07, {16'd1, 16'd2});
        ring_write(8'h08, 32'd0);
        repeat (30) @(posedge ring_clk);

        send_histogram(16'h0101);
        send_histogram(16'h0202);

        fork
            begin
                wait (zones_done == 2);
            end
            begin
                repeat (5000) @(posedge clk);
                fail("echoes of two zones not seen");
            end
        join_any
        disable fork;
        repeat (100) @(posedge clk);

        if (near_first != 2 || near_second != 2)
            fail($sformatf("%0d echoes near bin 200 and %0d near bin 600, expected 2 and 2", near_first,
                           near_second));
        $display("vanderhoof_hpu_smoke_tb: %0d echoes", echoes);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
