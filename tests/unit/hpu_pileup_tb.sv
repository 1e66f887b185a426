`timescale 1ns / 1ps

module hpu_pileup_tb;

    localparam BINS = 1024;
    localparam PAIRS = BINS / 2;
    localparam GAP = 8;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         pair_valid = 1'b0;
    logic         pair_first = 1'b0;
    logic         pair_last = 1'b0;
    logic [31:0]  pair_bins = '0;
    logic [15:0]  pair_shots = '0;
    logic [15:0]  pair_zone = '0;
    logic [7:0]   pair_gain = '0;
    logic [31:0]  pair_offset = '0;
    logic [127:0] pair_template = '0;
    wire          corr_valid;
    wire          corr_first;
    wire          corr_last;
    wire  [31:0]  corr_bins;
    wire  [15:0]  corr_zone;
    wire  [7:0]   corr_gain;
    wire  [31:0]  corr_offset;
    wire  [127:0] corr_template;

    always #5 clk = ~clk;

    hpu_pileup dut (
        .clk(clk),
        .rst(rst),
        .pair_valid(pair_valid),
        .pair_first(pair_first),
        .pair_last(pair_last),
        .pair_bins(pair_bins),
        .pair_shots(pair_shots),
        .pair_zone(pair_zone),
        .pair_gain(pair_gain),
        .pair_offset(pair_offset),
        .pair_template(pair_template),
        .corr_valid(corr_valid),
        .corr_first(corr_first),
        .corr_last(corr_last),
        .corr_bins(corr_bins),
        .corr_zone(corr_zone),
        .corr_gain(corr_gain),
        .corr_offset(corr_offset),
        .corr_template(corr_template)
    );

    // reference
    function automatic logic [15:0] corrected(input int shots, input longint earlier, input int count);
        longint live;
        live = longint'(shots) - earlier;
        if (live <= 0)
            return 16'h0000;
        if (longint'(count) >= live)
            return 16'hffff;
        return 16'((longint'(count) << 16) / live);
    endfunction

    int saturated [2] = '{0, 0};
    int zeroed [2] = '{0, 0};
    int divided [2] = '{0, 0};

    function automatic void count_rule(input int lane, input int shots, input longint earlier, input int count);
        longint live;
        live = longint'(shots) - earlier;
        if (live <= 0)
            zeroed[lane]++;
        else if (longint'(count) >= live)
            saturated[lane]++;
        else
            divided[lane]++;
    endfunction

    // scoreboard
    logic [31:0]  expected_bins [$];
    logic [183:0] expected_context [$];
    int           errors = 0;
    int           pairs_checked = 0;
    int           histograms_checked = 0;
    int           sent_cycle [$];
    int           latency = -1;
    int           cycle = 0;
    int           index = 0;

    always @(posedge clk) begin
        if (!rst && pair_valid && pair_first)
            sent_cycle.push_back(cycle);
        if (!rst && corr_valid) begin
            logic [31:0] want;
            if (expected_bins.size() == 0) begin
                $display("ERROR cycle %0d: unexpected corr_valid", cycle);
                errors = errors + 1;
            end else begin
                want = expected_bins.pop_front();
                if (index == 0) begin
                    int sent;
                    sent = sent_cycle.pop_front();
                    if (latency < 0)
                        latency = cycle - sent;
                    else if (cycle - sent != latency) begin
                        $display("ERROR cycle %0d: latency %0d, earlier %0d", cycle, cycle - sent, latency);
                        errors = errors + 1;
                    end
                end
                if (corr_bins !== want) begin
                    if (errors < 20)
                        $display("ERROR cycle %0d pair %0d: corr_bins %h, expected %h", cycle, index, corr_bins, want);
                    errors = errors + 1;
                end
                if (corr_first !== (index == 0) || corr_last !== (index == PAIRS - 1)) begin
                    $display("ERROR cycle %0d pair %0d: first %b last %b", cycle, index, corr_first, corr_last);
                    errors = errors + 1;
                end
                if (index == 0) begin
                    logic [183:0] held;
                    held = expected_context.pop_front();
                    if ({corr_zone, corr_gain, corr_offset, corr_template} !== held) begin
                        $display("ERROR cycle %0d: context %h, expected %h", cycle, {corr_zone, corr_gain, corr_offset, corr_template}, held);
                        errors = errors + 1;
                    end
                end
                pairs_checked = pairs_checked + 1;
                if (index == PAIRS - 1) begin
                    index = 0;
                    histograms_checked = histograms_checked + 1;
                end else
                    index = index + 1;
            end
        end else if (!rst && (corr_first || corr_last)) begin
            $display("ERROR cycle %0d: tag without corr_valid", cycle);
            errors = errors + 1;
        end
        cycle = cycle + 1;
    end

    // stimulus
    int counts [BINS];
    int shots;

    task automatic make_histogram(input int kind);
        int total;
        int boundary;
        case (kind)
            0: begin
                shots = $urandom_range(0, 65535);
                foreach (counts[i]) counts[i] = 0;
            end
            1: begin
                shots = 0;
                foreach (counts[i]) counts[i] = $urandom_range(0, 3);
            end
            2: begin
                shots = 1;
                foreach (counts[i]) counts[i] = ($urandom_range(0, 99) == 0) ? 1 : 0;
            end
            3: begin
                shots = $urandom_range(20000, 65535);
                foreach (counts[i]) counts[i] = $urandom_range(0, 15);
            end
            4: begin
                shots = $urandom_range(2000, 6000);
                foreach (counts[i]) counts[i] = $urandom_range(0, 16);
            end
            5: begin
                shots = $urandom_range(50, 400);
                foreach (counts[i]) counts[i] = $urandom_range(0, 1000);
            end
            6: begin
                shots = 65535;
                foreach (counts[i]) counts[i] = 65535;
            end
            7: begin
                shots = $urandom_range(0, 65535);
                foreach (counts[i]) counts[i] = $urandom_range(0, 65535);
            end
            8: begin
                // the shots run out exactly at a chosen bin of either parity
                boundary = $urandom_range(1, BINS - 2);
                foreach (counts[i]) counts[i] = $urandom_range(0, 40);
                total = 0;
                for (int i = 0; i < boundary; i++) total += counts[i];
                shots = total;
            end
            9: begin
                // counts at the live shots and one below
                longint earlier;
                shots = $urandom_range(30000, 65535);
                earlier = 0;
                foreach (counts[i]) begin
                    longint live;
                    int pick;
                    live = longint'(shots) - earlier;
                    pick = $urandom_range(0, 31);
                    if (live > 0 && pick == 0)
                        counts[i] = (live > 65535) ? 65535 : int'(live);
                    else if (live > 1 && pick < 4)
                        counts[i] = int'(live - 1);
                    else
                        counts[i] = $urandom_range(0, 2);
                    earlier += longint'(counts[i]);
                end
            end
            default: begin
                // sparse echoes over ambient light
                shots = $urandom_range(1000, 65535);
                foreach (counts[i]) counts[i] = $urandom_range(0, 3);
                for (int e = 0; e < 4; e++) counts[$urandom_range(0, BINS - 1)] = $urandom_range(100, 3000);
            end
        endcase
    endtask

    task automatic send_histogram(input int kind);
        longint      earlier;
        logic [15:0] zone;
        logic [7:0]  gain;
        logic [31:0] offset;
        logic [127:0] template;

        make_histogram(kind);
        zone = 16'($urandom);
        gain = 8'($urandom);
        offset = $urandom;
        template = {$urandom, $urandom, $urandom, $urandom};
        expected_context.push_back({zone, gain, offset, template});

        earlier = 0;
        for (int m = 0; m < PAIRS; m++) begin
            logic [15:0] low;
            logic [15:0] high;
            low = corrected(shots, earlier, counts[2*m]);
            high = corrected(shots, earlier + longint'(counts[2*m]), counts[2*m+1]);
            count_rule(0, shots, earlier, counts[2*m]);
            count_rule(1, shots, earlier + longint'(counts[2*m]), counts[2*m+1]);
            expected_bins.push_back({high, low});
            earlier += longint'(counts[2*m]) + longint'(counts[2*m+1]);
        end

        for (int m = 0; m < PAIRS; m++) begin
            pair_valid <= 1'b1;
            pair_first <= (m == 0);
            pair_last <= (m == PAIRS - 1);
            pair_bins <= {16'(counts[2*m+1]), 16'(counts[2*m])};
            if (m == 0) begin
                pair_shots <= 16'(shots);
                pair_zone <= zone;
                pair_gain <= gain;
                pair_offset <= offset;
                pair_template <= template;
            end else begin
                pair_shots <= 16'($urandom);
                pair_zone <= 16'($urandom);
                pair_gain <= 8'($urandom);
                pair_offset <= $urandom;
                pair_template <= {$urandom, $urandom, $urandom, $urandom};
            end
            @(posedge clk);
        end
    endtask

    // noise on every input but pair_valid
    task automatic send_gap(input int length);
        for (int g = 0; g < length; g++) begin
            pair_valid <= 1'b0;
            pair_first <= 1'($urandom);
            pair_last <= 1'($urandom);
            pair_bins <= $urandom;
            pair_shots <= 16'($urandom);
            @(posedge clk);
        end
    endtask

    initial begin
        int kinds;
        kinds = 11;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        send_gap(3);

        // every kind back to back, gaps of exactly GAP cycles
        for (int pass = 0; pass < 3; pass++)
            for (int kind = 0; kind < kinds; kind++) begin
                send_histogram(kind);
                send_gap(GAP);
            end

        // random order
        for (int h = 0; h < 12; h++) begin
            send_histogram($urandom_range(0, kinds - 1));
            send_gap(GAP + ((h % 3 == 0) ? $urandom_range(0, 20) : 0));
        end

        // reset in mid-histogram, then a fresh start
        fork
            send_histogram(7);
            begin
                repeat (200) @(posedge clk);
                rst <= 1'b1;
            end
        join
        pair_valid <= 1'b0;
        repeat (3) @(posedge clk);
        expected_bins.delete();
        expected_context.delete();
        sent_cycle.delete();
        index = 0;
        rst <= 1'b0;
        send_histogram(3);
        send_gap(GAP);
        send_histogram(9);
        send_gap(40);

        if (expected_bins.size() != 0) begin
            $display("ERROR: %0d pairs never came out", expected_bins.size());
            errors = errors + 1;
        end
        $display("pairs %0d, histograms %0d, latency %0d cycles", pairs_checked, histograms_checked, latency);
        $display("lane 0: divided %0d saturated %0d zeroed %0d", divided[0], saturated[0], zeroed[0]);
        $display("lane 1: divided %0d saturated %0d zeroed %0d", divided[1], saturated[1], zeroed[1]);
        if (errors == 0 && histograms_checked == 3 * kinds + 14)
            $display("PASS hpu_pileup_tb");
        else
            $fatal(1, "FAIL hpu_pileup_tb: %0d errors", errors);
        $finish;
    end

endmodule
