`timescale 1ns / 1ps

module hpu_filter_tb #(
    parameter TAPS = 8
);

    localparam W = (128 / TAPS > 16) ? 16 : 128 / TAPS;
    localparam A = 16 + W + $clog2(TAPS);
    localparam C = (TAPS - 1) / 2;
    localparam LEAD = (TAPS - C) / 2;
    localparam BINS = 1024;
    localparam PAIRS = BINS / 2;
    localparam GAP = 8;

    logic           clk = 1'b0;
    logic           rst = 1'b1;
    logic           corr_valid = 1'b0;
    logic           corr_first = 1'b0;
    logic           corr_last = 1'b0;
    logic [31:0]    corr_bins = '0;
    logic [15:0]    corr_zone = '0;
    logic [7:0]     corr_gain = '0;
    logic [31:0]    corr_offset = '0;
    logic [127:0]   corr_template = '0;
    wire            filt_valid;
    wire            filt_first;
    wire            filt_last;
    wire  [A-1:0]   filt_y0;
    wire  [A-1:0]   filt_y1;
    wire  [15:0]    filt_zone;
    wire  [7:0]     filt_gain;
    wire  [31:0]    filt_offset;

    always #5 clk = ~clk;

    hpu_filter #(
        .TAPS(TAPS)
    ) dut (
        .clk(clk),
        .rst(rst),
        .corr_valid(corr_valid),
        .corr_first(corr_first),
        .corr_last(corr_last),
        .corr_bins(corr_bins),
        .corr_zone(corr_zone),
        .corr_gain(corr_gain),
        .corr_offset(corr_offset),
        .corr_template(corr_template),
        .filt_valid(filt_valid),
        .filt_first(filt_first),
        .filt_last(filt_last),
        .filt_y0(filt_y0),
        .filt_y1(filt_y1),
        .filt_zone(filt_zone),
        .filt_gain(filt_gain),
        .filt_offset(filt_offset)
    );

    // reference
    longint samples [BINS];
    longint taps [TAPS];

    function automatic longint filtered(input int n);
        longint y;
        y = 0;
        for (int k = 0; k < TAPS; k++) begin
            int i;
            i = n + k - C;
            if (i >= 0 && i < BINS)
                y += taps[k] * samples[i];
        end
        return y;
    endfunction

    // scoreboard
    logic [2*A-1:0] expected_y [$];
    logic [55:0]    expected_context [$];
    int             sent_cycle [$];
    int             errors = 0;
    int             pairs_checked = 0;
    int             histograms_checked = 0;
    int             latency = -1;
    int             cycle = 0;
    int             index = 0;
    logic           running = 1'b0;

    always @(posedge clk) begin
        if (!rst && corr_valid && corr_first)
            sent_cycle.push_back(cycle);

        if (!rst && filt_valid) begin
            logic [2*A-1:0] want;
            if (expected_y.size() == 0) begin
                $display("ERROR cycle %0d: unexpected filt_valid", cycle);
                errors = errors + 1;
            end else begin
                want = expected_y.pop_front();
                if ({filt_y1, filt_y0} !== want) begin
                    if (errors < 20)
                        $display("ERROR cycle %0d pair %0d: y0 %h y1 %h, expected %h %h",
                                          cycle, index, filt_y0, filt_y1, want[A-1:0], want[2*A-1:A]);
                    errors = errors + 1;
                end
                if (filt_first !== (index == 0) || filt_last !== (index == PAIRS - 1)) begin
                    $display("ERROR cycle %0d pair %0d: first %b last %b", cycle, index, filt_first, filt_last);
                    errors = errors + 1;
                end
                if (index == 0) begin
                    logic [55:0] held;
                    int          sent;
                    held = expected_context.pop_front();
                    if ({filt_zone, filt_gain, filt_offset} !== held) begin
                        $display("ERROR cycle %0d: context %h, expected %h", cycle, {filt_zone, filt_gain, filt_offset}, held);
                        errors = errors + 1;
                    end
                    sent = sent_cycle.pop_front();
                    if (latency < 0)
                        latency = cycle - sent;
                    else if (cycle - sent != latency) begin
                        $display("ERROR cycle %0d: latency %0d, earlier %0d", cycle, cycle - sent, latency);
                        errors = errors + 1;
                    end
                end
                pairs_checked = pairs_checked + 1;
                running = (index != PAIRS - 1);
                if (index == PAIRS - 1) begin
                    index = 0;
                    histograms_checked = histograms_checked + 1;
                end else
                    index = index + 1;
            end
        end else if (!rst) begin
            if (filt_first || filt_last) begin
                $display("ERROR cycle %0d: tag without filt_valid", cycle);
                errors = errors + 1;
            end
            if (running) begin
                $display("ERROR cycle %0d: filt_valid dropped inside a histogram at pair %0d", cycle, index);
                errors = errors + 1;
                running = 1'b0;
            end
        end
        cycle = cycle + 1;
    end

    // stimulus
    logic [127:0] template;

    task automatic make_histogram(input int kind);
        case (kind)
            0: begin
                // full scale
                template = '1;
                foreach (samples[i]) samples[i] = 65535;
            end
            1: begin
                // impulses at both ends and both parities
                template = {$urandom, $urandom, $urandom, $urandom};
                foreach (samples[i]) samples[i] = 0;
                samples[0] = 65535;
                samples[1] = 12345;
                samples[2] = 1;
                samples[BINS-3] = 777;
                samples[BINS-2] = 4242;
                samples[BINS-1] = 65535;
            end
            2: begin
                // all-zero coefficients
                template = '0;
                foreach (samples[i]) samples[i] = longint'($urandom_range(0, 65535));
            end
            3: begin
                // full-scale coefficients, random bins
                template = '1;
                foreach (samples[i]) samples[i] = longint'($urandom_range(0, 65535));
            end
            4: begin
                // one coefficient at a time picks out the window alignment
                template = '0;
                template[W*$urandom_range(0, TAPS - 1) +: W] = '1;
                foreach (samples[i]) samples[i] = longint'($urandom_range(0, 65535));
            end
            5: begin
                // saturated run over a quiet floor
                template = {$urandom, $urandom, $urandom, $urandom};
                foreach (samples[i]) samples[i] = longint'($urandom_range(0, 40));
                for (int i = 300; i < 340; i++) samples[i] = 65535;
            end
            default: begin
                template = {$urandom, $urandom, $urandom, $urandom};
                foreach (samples[i]) samples[i] = longint'($urandom_range(0, 65535));
            end
        endcase
        foreach (taps[k]) taps[k] = longint'(template[W*k +: W]);
    endtask

    task automatic send_histogram(input int kind);
        logic [15:0] zone;
        logic [7:0]  gain;
        logic [31:0] offset;

        make_histogram(kind);
        zone = 16'($urandom);
        gain = 8'($urandom);
        offset = $urandom;
        expected_context.push_back({zone, gain, offset});
        for (int m = 0; m < PAIRS; m++)
            expected_y.push_back({A'(filtered(2*m+1)), A'(filtered(2*m))});

        for (int m = 0; m < PAIRS; m++) begin
            corr_valid <= 1'b1;
            corr_first <= (m == 0);
            corr_last <= (m == PAIRS - 1);
            corr_bins <= {16'(samples[2*m+1]), 16'(samples[2*m])};
            if (m == 0) begin
                corr_zone <= zone;
                corr_gain <= gain;
                corr_offset <= offset;
                corr_template <= template;
            end else begin
                corr_zone <= 16'($urandom);
                corr_gain <= 8'($urandom);
                corr_offset <= $urandom;
                corr_template <= {$urandom, $urandom, $urandom, $urandom};
            end
            @(posedge clk);
        end
    endtask

    // noise on every input but corr_valid
    task automatic send_gap(input int length);
        for (int g = 0; g < length; g++) begin
            corr_valid <= 1'b0;
            corr_first <= 1'($urandom);
            corr_last <= 1'($urandom);
            corr_bins <= $urandom;
            corr_template <= {$urandom, $urandom, $urandom, $urandom};
            @(posedge clk);
        end
    endtask

    initial begin
        int kinds;
        kinds = 7;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        send_gap(2);

        // every kind back to back, gaps of exactly GAP cycles
        for (int pass = 0; pass < 2; pass++)
            for (int kind = 0; kind < kinds; kind++) begin
                send_histogram(kind);
                send_gap(GAP);
            end

        // random order and gaps
        for (int h = 0; h < 8; h++) begin
            send_histogram($urandom_range(0, kinds - 1));
            send_gap(GAP + ((h % 2 == 0) ? $urandom_range(0, 30) : 0));
        end

        // gaps of LEAD cycles and a few more leave the previous bins in the window when the
        // next histogram starts. they are below the interface minimum but still work.
        for (int h = 0; h < 4; h++) begin
            send_histogram((h % 2 == 0) ? 0 : 6);
            send_gap(LEAD + h);
        end
        send_gap(GAP);

        // reset in mid-histogram, then a fresh start behind a bright one
        fork
            send_histogram(0);
            begin
                repeat (300) @(posedge clk);
                rst <= 1'b1;
            end
        join
        corr_valid <= 1'b0;
        repeat (3) @(posedge clk);
        expected_y.delete();
        expected_context.delete();
        sent_cycle.delete();
        index = 0;
        running = 1'b0;
        rst <= 1'b0;
        send_histogram(1);
        send_gap(GAP);
        send_histogram(6);
        send_gap(40);

        if (expected_y.size() != 0) begin
            $display("ERROR: %0d pairs never came out", expected_y.size());
            errors = errors + 1;
        end
        $display("TAPS %0d (W %0d, A %0d): pairs %0d, histograms %0d, latency %0d cycles",
                          TAPS, W, A, pairs_checked, histograms_checked, latency);
        if (errors == 0 && histograms_checked == 2 * kinds + 14)
            $display("PASS hpu_filter_tb");
        else
            $fatal(1, "FAIL hpu_filter_tb: %0d errors", errors);
        $finish;
    end

endmodule
