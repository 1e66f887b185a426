`timescale 1ns / 1ps

module hpu_peak_tb;

    parameter TAPS = 8;
    localparam W = (128 / TAPS > 16) ? 16 : 128 / TAPS;
    localparam A = 16 + W + $clog2(TAPS);
    localparam HISTOGRAMS = 65;

    typedef logic [A-1:0] value_t;

    typedef struct {
        logic [15:0] zone;
        logic [3:0]  hit;
        logic [9:0]  bin   [4];
        value_t      y     [4];
        value_t      left  [4];
        value_t      right [4];
    } list_t;

    logic           clk = 1'b0;
    logic           rst = 1'b1;
    logic           filt_valid = 1'b0;
    logic           filt_first = 1'b0;
    logic           filt_last = 1'b0;
    value_t         filt_y0 = '0;
    value_t         filt_y1 = '0;
    logic [15:0]    filt_zone = '0;
    wire            list_valid;
    wire [15:0]     list_zone;
    wire [3:0]      list_hit;
    wire [39:0]     list_bin;
    wire [4*A-1:0]  list_y;
    wire [4*A-1:0]  list_left;
    wire [4*A-1:0]  list_right;

    always #0.5 clk = !clk;

    hpu_peak #(.TAPS(TAPS)) dut (
        .clk        (clk),
        .rst        (rst),
        .filt_valid (filt_valid),
        .filt_first (filt_first),
        .filt_last  (filt_last),
        .filt_y0    (filt_y0),
        .filt_y1    (filt_y1),
        .filt_zone  (filt_zone),
        .list_valid (list_valid),
        .list_zone  (list_zone),
        .list_hit   (list_hit),
        .list_bin   (list_bin),
        .list_y     (list_y),
        .list_left  (list_left),
        .list_right (list_right)
    );

    value_t histogram [1024];
    list_t  expected [$];
    int     errors = 0;
    int     lists = 0;
    int     hits_seen [5];

    function automatic value_t random_value(input int pattern);
        value_t value;
        value = value_t'({$urandom, $urandom});
        case (pattern)
            1: value = value % 4;
            3: value = value % 100;
            7: value = ($urandom % 2 == 1) ? '1 : '0;
            default: ;
        endcase
        return value;
    endfunction

    // fill one histogram with a test pattern
    task automatic make_histogram(input int pattern);
        int level;
        int run;
        for (int i = 0; i < 1024; i++)
            histogram[i] = random_value(pattern);
        case (pattern)
            2: for (int i = 0; i < 1024; i++) histogram[i] = 'd12345;
            3: begin
                histogram[0]    = '1;
                histogram[1023] = '1;
            end
            4: for (int i = 0; i < 1024; i++) histogram[i] = value_t'(i);
            5: for (int i = 0; i < 1024; i++) histogram[i] = value_t'(5000) - value_t'(i);
            6: begin
                // plateaus of random length and height
                int i = 0;
                while (i < 1024) begin
                    level = $urandom % 8;
                    run = 1 + $urandom % 6;
                    for (int k = 0; k < run && i < 1024; k++) begin
                        histogram[i] = value_t'(level);
                        i++;
                    end
                end
            end
            8: for (int i = 0; i < 1024; i++) histogram[i] = (i % 2 == 1) ? value_t'(5) : value_t'(0);
            9: begin
                for (int i = 0; i < 1024; i++) histogram[i] = 'd10;
                histogram[1]    = 'd20;
                histogram[1022] = 'd30;
            end
            10: begin
                for (int i = 0; i < 1024; i++) histogram[i] = '0;
                histogram[$urandom % 1024] = value_t'({$urandom, $urandom});
            end
            11: begin
                // exactly two adjacent equal maxima at the top, left one qualifies
                for (int i = 0; i < 1024; i++) histogram[i] = value_t'(i) % value_t'(7);
                histogram[500] = '1;
                histogram[501] = '1;
                histogram[2]   = '1 - 1;
                histogram[3]   = '1 - 1;
            end
            12: begin
                for (int i = 0; i < 1024; i++) histogram[i] = 'd7;
                for (int k = 0; k < 3; k++) histogram[100 + 300 * k + $urandom % 200] = (k == 1) ? value_t'(9) : value_t'(8);
            end
            default: ;
        endcase
    endtask

    // four strongest local maxima, ties to the earlier bin
    function automatic list_t reference(input logic [15:0] zone);
        list_t list;
        bit    taken [1024];
        list.zone = zone;
        list.hit  = '0;
        for (int r = 0; r < 4; r++) begin
            int best = -1;
            for (int n = 1; n <= 1022; n++) begin
                if (!taken[n] && histogram[n] > histogram[n-1] && histogram[n] >= histogram[n+1]) begin
                    if (best < 0 || histogram[n] > histogram[best])
                        best = n;
                end
            end
            list.bin[r]   = '0;
            list.y[r]     = '0;
            list.left[r]  = '0;
            list.right[r] = '0;
            if (best >= 0) begin
                taken[best]   = 1'b1;
                list.hit[r]   = 1'b1;
                list.bin[r]   = best[9:0];
                list.y[r]     = histogram[best];
                list.left[r]  = histogram[best-1];
                list.right[r] = histogram[best+1];
            end
        end
        return list;
    endfunction

    task automatic send_histogram(input logic [15:0] zone, input int gap);
        for (int m = 0; m < 512; m++) begin
            filt_valid <= 1'b1;
            filt_first <= m == 0;
            filt_last  <= m == 511;
            filt_y0    <= histogram[2*m];
            filt_y1    <= histogram[2*m+1];
            filt_zone  <= (m == 0) ? zone : 16'($urandom);
            @(posedge clk);
        end
        filt_valid <= 1'b0;
        filt_first <= 1'b0;
        filt_last  <= 1'b0;
        filt_y0    <= value_t'({$urandom, $urandom});
        filt_y1    <= value_t'({$urandom, $urandom});
        repeat (gap) @(posedge clk);
    endtask

    // check every list against the reference
    always @(posedge clk) begin
        if (!rst && list_valid) begin
            list_t want;
            lists++;
            if (expected.size() == 0) begin
                $display("FAIL: list_valid without a histogram");
                errors++;
            end else begin
                want = expected.pop_front();
                hits_seen[$countones(want.hit)]++;
                if (list_zone !== want.zone || list_hit !== want.hit) begin
                    $display("FAIL: list %0d zone %h hit %b, expected zone %h hit %b",
                             lists, list_zone, list_hit, want.zone, want.hit);
                    errors++;
                end
                for (int r = 0; r < 4; r++) begin
                    if (want.hit[r] && (list_bin[10*r +: 10] !== want.bin[r] || list_y[A*r +: A] !== want.y[r]
                        || list_left[A*r +: A] !== want.left[r] || list_right[A*r +: A] !== want.right[r])) begin
                        $display("FAIL: list %0d rank %0d bin %0d y %h left %h right %h, expected bin %0d y %h left %h right %h",
                                 lists, r, list_bin[10*r +: 10], list_y[A*r +: A], list_left[A*r +: A], list_right[A*r +: A],
                                 want.bin[r], want.y[r], want.left[r], want.right[r]);
                        errors++;
                    end
                end
            end
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);
        for (int h = 0; h < HISTOGRAMS; h++) begin
            logic [15:0] zone;
            zone = 16'($urandom);
            make_histogram(h % 13);
            expected.push_back(reference(zone));
            send_histogram(zone, (h % 3 == 0) ? 8 + $urandom % 20 : 8);
        end
        repeat (20) @(posedge clk);
        if (lists != HISTOGRAMS) begin
            $display("FAIL: %0d lists for %0d histograms", lists, HISTOGRAMS);
            errors++;
        end
        for (int k = 0; k <= 4; k++)
            if (hits_seen[k] == 0) begin
                $display("FAIL: no list with %0d entries was checked", k);
                errors++;
            end
        $display("lists with 0..4 entries: %0d %0d %0d %0d %0d", hits_seen[0], hits_seen[1], hits_seen[2], hits_seen[3], hits_seen[4]);
        if (errors == 0)
            $display("PASS: hpu_peak_tb, %0d histograms", HISTOGRAMS);
        else
            $display("FAIL: hpu_peak_tb, %0d errors", errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
