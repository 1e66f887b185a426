`timescale 1ns / 1ps

module hpu_finalize_tb;

    parameter TAPS = 8;
    localparam W = (128 / TAPS > 16) ? 16 : 128 / TAPS;
    localparam A = 16 + W + $clog2(TAPS);
    localparam FIRST_RUN = 400;
    localparam SECOND_RUN = 60;

    typedef logic [A-1:0] value_t;

    logic           clk = 1'b0;
    logic           rst = 1'b1;
    logic           port_rst = 1'b1;
    logic           thr_valid = 1'b0;
    logic [A+4:0]   thr_value = '0;
    logic           list_valid = 1'b0;
    logic [15:0]    list_zone = '0;
    logic [3:0]     list_hit = '0;
    logic [39:0]    list_bin = '0;
    logic [4*A-1:0] list_y = '0;
    logic [4*A-1:0] list_left = '0;
    logic [4*A-1:0] list_right = '0;
    logic           echo_tready = 1'b0;
    wire            echo_push;
    wire [80:0]     echo_word;
    wire [2:0]      credit_unused;
    wire [63:0]     echo_tdata;
    wire [15:0]     echo_tuser;
    wire            echo_tvalid;
    wire            echo_tlast;
    wire            credit_pop;

    always #0.5 clk = !clk;

    hpu_finalize #(.TAPS(TAPS)) finalize (
        .clk           (clk),
        .rst           (rst),
        .thr_valid     (thr_valid),
        .thr_value     (thr_value),
        .list_valid    (list_valid),
        .list_zone     (list_zone),
        .list_hit      (list_hit),
        .list_bin      (list_bin),
        .list_y        (list_y),
        .list_left     (list_left),
        .list_right    (list_right),
        .echo_push     (echo_push),
        .echo_word     (echo_word),
        .credit_unused (credit_unused)
    );

    hpu_echo_fifo fifo (
        .clk         (clk),
        .rst         (rst),
        .port_rst    (port_rst),
        .echo_push   (echo_push),
        .echo_word   (echo_word),
        .echo_tready (echo_tready),
        .echo_tdata  (echo_tdata),
        .echo_tuser  (echo_tuser),
        .echo_tvalid (echo_tvalid),
        .echo_tlast  (echo_tlast),
        .credit_pop  (credit_pop)
    );

    logic [80:0] expected [$];
    int          errors = 0;
    int          beats = 0;
    int          histograms = 0;
    int          credits = 8;
    int          starts = 0;
    int          cycle = 0;
    int          offsets_seen [int];
    int          dropped = 0;
    int          empty_zones = 0;
    int          credit_minimum = 8;
    int          ready_mode = 0;
    int          ready_left = 0;

    // one list entry
    value_t entry_y     [4];
    value_t entry_left  [4];
    value_t entry_right [4];

    function automatic value_t random_value();
        return value_t'({$urandom, $urandom});
    endfunction

    function automatic value_t below(input value_t limit);
        if (limit == 0)
            return '0;
        return random_value() % limit;
    endfunction

    // o = trunc(32 (R - L) / (2Y - L - R)), clamped to -32..+32
    function automatic logic [6:0] reference_offset(input value_t y, input value_t left, input value_t right);
        longint numerator;
        longint denominator;
        longint quotient;
        numerator   = 32 * (longint'(right) - longint'(left));
        denominator = 2 * longint'(y) - longint'(left) - longint'(right);
        quotient    = numerator / denominator;
        if (quotient > 32)
            quotient = 32;
        if (quotient < -32)
            quotient = -32;
        return 7'(quotient);
    endfunction

    // neighbours of one peak, including the exact bounds and the clamp beyond them
    task automatic make_neighbours(input value_t y, output value_t left, output value_t right);
        int kind = $urandom % 12;
        left  = below(y);
        right = below(y + 1);
        case (kind)
            0: right = y;
            1: begin
                left  = y - 1;
                right = '0;
            end
            2: right = left;
            3: begin
                left  = y - 1;
                right = y;
            end
            4: begin
                left  = y - 1 - (random_value() % 4);
                right = y - (random_value() % 4);
            end
            5: begin
                // not a real peak, but a positive denominator: beyond +32
                left  = '0;
                right = y + y / 2;
            end
            6: begin
                // beyond -32
                left  = y + y / 2;
                right = '0;
            end
            default: ;
        endcase
        if (left >= y && kind != 6)
            left = y - 1;
        if (right > y && kind != 5)
            right = y;
    endtask

    // one histogram's list and threshold, sent in either order
    task automatic send_histogram(input int count, input bit keep_all);
        logic [15:0]  zone = 16'($urandom);
        logic [A+4:0] threshold;
        logic [3:0]   hit = '0;
        logic [39:0]  bin_field;
        logic [4*A-1:0] y_field;
        logic [4*A-1:0] left_field;
        logic [4*A-1:0] right_field;
        int           kept = 0;
        int           list_delay = $urandom % 12;
        int           thr_delay = $urandom % 12;
        int           low_peaks = $urandom % 4;

        bin_field   = 40'({$urandom, $urandom});
        y_field     = (4*A)'({$urandom, $urandom, $urandom, $urandom, $urandom});
        left_field  = (4*A)'({$urandom, $urandom, $urandom, $urandom, $urandom});
        right_field = (4*A)'({$urandom, $urandom, $urandom, $urandom, $urandom});

        // peaks sorted by y, ties allowed
        for (int r = 0; r < count; r++) begin
            if (r == 0)
                entry_y[r] = (low_peaks == 0) ? value_t'(1) + value_t'($urandom) % value_t'(40) : random_value() | value_t'(64);
            else if ($urandom % 4 == 0)
                entry_y[r] = entry_y[r-1];
            else
                entry_y[r] = entry_y[r-1] - below(entry_y[r-1] / 2 + 1);
            if (entry_y[r] == 0)
                entry_y[r] = 1;
            make_neighbours(entry_y[r], entry_left[r], entry_right[r]);
            hit[r] = 1'b1;
            bin_field[10*r +: 10]  = 10'(1 + $urandom % 1022);
            y_field[A*r +: A]      = entry_y[r];
            left_field[A*r +: A]   = entry_left[r];
            right_field[A*r +: A]  = entry_right[r];
        end

        // threshold at, just below or away from a peak
        case (keep_all ? 2 : $urandom % 8)
            0: threshold = (count > 0) ? (A+5)'(entry_y[$urandom % count]) : (A+5)'(random_value());
            1: threshold = (count > 0) ? (A+5)'(entry_y[$urandom % count]) - 1 : '0;
            5: threshold = '1;
            6: threshold = (A+5)'({$urandom, $urandom});
            7: threshold = (A+5)'(random_value());
            default: threshold = '0;
        endcase

        for (int r = 0; r < count; r++)
            if ((A+5)'(entry_y[r]) > threshold)
                kept++;
        for (int r = 0; r < kept; r++) begin
            logic [6:0] offset = reference_offset(entry_y[r], entry_left[r], entry_right[r]);
            offsets_seen[int'($signed(offset))]++;
            expected.push_back({r == kept - 1, zone, 7'd0, offset, bin_field[10*r +: 10], {(40-A){1'b0}}, entry_y[r]});
        end
        dropped += count - kept;
        if (kept == 0)
            empty_zones++;

        for (int t = 0; t < 12; t++) begin
            list_valid <= t == list_delay;
            thr_valid  <= t == thr_delay;
            if (t == list_delay) begin
                list_zone  <= zone;
                list_hit   <= hit;
                list_bin   <= bin_field;
                list_y     <= y_field;
                list_left  <= left_field;
                list_right <= right_field;
            end else begin
                list_zone  <= 16'($urandom);
                list_hit   <= 4'($urandom);
            end
            thr_value <= (t == thr_delay) ? threshold : (A+5)'({$urandom, $urandom});
            @(posedge clk);
        end
        list_valid <= 1'b0;
        thr_valid  <= 1'b0;
        histograms++;
    endtask

    // sequencer credits
    task automatic start_histogram();
        int limit = 10000;
        while (credits < 4 && limit > 0) begin
            @(posedge clk);
            limit--;
        end
        if (limit == 0) begin
            $display("FAIL: hpu_finalize_tb, no credits returned for 10000 cycles (%0d credits)", credits);
            $fatal(1);
        end
        credits -= 4;
        starts++;
    endtask

    always @(posedge clk) begin
        if (rst) begin
            credits = 8;
        end else begin
            credits += int'(credit_unused) + int'(credit_pop);
            if (credits > 8) begin
                $display("FAIL: %0d credits at cycle %0d", credits, cycle);
                errors++;
            end
            if (credits < credit_minimum)
                credit_minimum = credits;
        end
    end

    // backpressure, from always ready to long stalls
    always @(posedge clk) begin
        cycle++;
        if (ready_left == 0) begin
            ready_mode = $urandom % 5;
            ready_left = (ready_mode == 4) ? 1500 + $urandom % 2000 : 50 + $urandom % 400;
        end
        ready_left--;
        case (ready_mode)
            0: echo_tready <= 1'b1;
            1: echo_tready <= $urandom % 2 == 0;
            2: echo_tready <= $urandom % 8 == 0;
            3: echo_tready <= $urandom % 8 != 0;
            default: echo_tready <= 1'b0;
        endcase
    end

    // echo port, every beat once and unchanged while it waits
    logic        waiting = 1'b0;
    logic [80:0] waiting_word;

    always @(posedge clk) begin
        if (waiting && !(echo_tvalid && {echo_tlast, echo_tuser, echo_tdata} == waiting_word)) begin
            $display("FAIL: a waiting beat changed or was withdrawn at cycle %0d", cycle);
            errors++;
        end
        waiting      = echo_tvalid && !echo_tready && !port_rst && !rst;
        waiting_word = {echo_tlast, echo_tuser, echo_tdata};
        if (!rst && !port_rst && echo_tvalid && echo_tready) begin
            beats++;
            if (expected.size() == 0) begin
                $display("FAIL: unexpected beat %h at cycle %0d", {echo_tlast, echo_tuser, echo_tdata}, cycle);
                errors++;
            end else if ({echo_tlast, echo_tuser, echo_tdata} !== expected[0]) begin
                $display("FAIL: beat %0d is %h, expected %h", beats, {echo_tlast, echo_tuser, echo_tdata}, expected[0]);
                errors++;
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
        end
        if (!rst && (fifo.count > 8 || (fifo.count == 8 && fifo.write && !fifo.pop))) begin
            $display("FAIL: echo FIFO overflow at cycle %0d", cycle);
            errors++;
        end
    end

    task automatic run(input int count, input bit keep_all);
        for (int h = 0; h < count; h++) begin
            start_histogram();
            repeat (20 + $urandom % 20) @(posedge clk);
            send_histogram((h % 9 == 8 && !keep_all) ? 0 : 1 + $urandom % 4, keep_all);
            repeat (60 + (($urandom % 4 == 0) ? $urandom % 500 : 0)) @(posedge clk);
        end
    endtask

    task automatic drain();
        int limit = 20000;
        while ((expected.size() != 0 || credits != 8) && limit > 0) begin
            @(posedge clk);
            limit--;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        port_rst <= 1'b0;
        rst      <= 1'b0;
        repeat (3) @(posedge clk);

        run(FIRST_RUN, 1'b0);
        drain();
        if (expected.size() != 0 || credits != 8) begin
            $display("FAIL: %0d beats missing, %0d credits after the first run", expected.size(), credits);
            errors++;
        end

        // reset with a backlog: port reset first, the rest one cycle later
        force echo_tready = 1'b0;
        run(2, 1'b1);
        repeat (100) @(posedge clk);
        if (!echo_tvalid) begin
            $display("FAIL: no backlog before the reset");
            errors++;
        end
        port_rst <= 1'b1;
        @(posedge clk);
        rst <= 1'b1;
        #0.1;
        if (echo_tvalid) begin
            $display("FAIL: echo_tvalid still high after the port reset edge");
            errors++;
        end
        release echo_tready;
        repeat (5) @(posedge clk);
        expected.delete();
        port_rst <= 1'b0;
        rst      <= 1'b0;
        @(posedge clk);

        run(SECOND_RUN, 1'b0);
        drain();
        if (expected.size() != 0 || credits != 8) begin
            $display("FAIL: %0d beats missing, %0d credits after the second run", expected.size(), credits);
            errors++;
        end

        $display("histograms %0d, beats %0d, dropped peaks %0d, zones without echoes %0d, lowest credit count %0d",
                 histograms, beats, dropped, empty_zones, credit_minimum);
        $display("offsets +32: %0d, -32: %0d, 0: %0d, distinct: %0d", offsets_seen[32], offsets_seen[-32], offsets_seen[0],
                 offsets_seen.num());
        if (!offsets_seen.exists(32) || !offsets_seen.exists(-32) || credit_minimum > 0 || empty_zones == 0) begin
            $display("FAIL: coverage of clamp, full FIFO or empty zones missing");
            errors++;
        end
        if (errors == 0)
            $display("PASS: hpu_finalize_tb, %0d histograms, %0d beats", histograms, beats);
        else
            $display("FAIL: hpu_finalize_tb, %0d errors", errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
