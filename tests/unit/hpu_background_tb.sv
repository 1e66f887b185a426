`timescale 1ns / 1ps

module hpu_background_tb;

    parameter TAPS = 8;
    localparam W = (128 / TAPS > 16) ? 16 : 128 / TAPS;
    localparam A = 16 + W + $clog2(TAPS);
    localparam HISTOGRAMS = 40;

    typedef logic [A-1:0] value_t;

    logic          clk = 1'b0;
    logic          rst = 1'b1;
    logic          filt_valid = 1'b0;
    logic          filt_first = 1'b0;
    logic          filt_last = 1'b0;
    value_t        filt_y0 = '0;
    value_t        filt_y1 = '0;
    logic [7:0]    filt_gain = '0;
    logic [31:0]   filt_offset = '0;
    wire           thr_valid;
    wire [A+4:0]   thr_value;

    always #0.5 clk = !clk;

    hpu_background #(.TAPS(TAPS)) dut (
        .clk         (clk),
        .rst         (rst),
        .filt_valid  (filt_valid),
        .filt_first  (filt_first),
        .filt_last   (filt_last),
        .filt_y0     (filt_y0),
        .filt_y1     (filt_y1),
        .filt_gain   (filt_gain),
        .filt_offset (filt_offset),
        .thr_valid   (thr_valid),
        .thr_value   (thr_value)
    );

    value_t          histogram [1024];
    logic [A+4:0]    expected [$];
    int              errors = 0;
    int              thresholds = 0;
    int              last_cycle;
    int              cycle = 0;
    int              latency_max = 0;


    // T = floor(B x gain / 2^14) + offset
    function automatic logic [A+4:0] reference(input logic [7:0] gain, input logic [31:0] offset);
        longint unsigned sum = 0;
        longint unsigned scaled;
        for (int i = 0; i < 1024; i++)
            sum += 64'(histogram[i]);
        scaled = (sum * 64'(gain)) >> 14;
        return (A+5)'(scaled + 64'(offset));
    endfunction

    task automatic send_histogram(input logic [7:0] gain, input logic [31:0] offset, input int gap);
        for (int m = 0; m < 512; m++) begin
            filt_valid  <= 1'b1;
            filt_first  <= m == 0;
            filt_last   <= m == 511;
            filt_y0     <= histogram[2*m];
            filt_y1     <= histogram[2*m+1];
            filt_gain   <= (m == 0) ? gain : 8'($urandom);
            filt_offset <= (m == 0) ? offset : $urandom;
            @(posedge clk);
        end
        filt_valid  <= 1'b0;
        filt_first  <= 1'b0;
        filt_last   <= 1'b0;
        filt_gain   <= 8'($urandom);
        filt_offset <= $urandom;
        repeat (gap) @(posedge clk);
    endtask

    always @(posedge clk) begin
        cycle++;
        if (filt_valid && filt_last)
            last_cycle = cycle;
        if (!rst && thr_valid) begin
            logic [A+4:0] want;
            thresholds++;
            if (cycle - last_cycle > latency_max)
                latency_max = cycle - last_cycle;
            if (expected.size() == 0) begin
                $display("FAIL: thr_valid without a histogram");
                errors++;
            end else begin
                want = expected.pop_front();
                if (thr_value !== want) begin
                    $display("FAIL: threshold %0d is %h, expected %h", thresholds, thr_value, want);
                    errors++;
                end
            end
        end
    end

    initial begin
        logic [7:0]  gain;
        logic [31:0] offset;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);
        for (int h = 0; h < HISTOGRAMS; h++) begin
            gain   = 8'($urandom);
            offset = $urandom;
            for (int i = 0; i < 1024; i++)
                histogram[i] = value_t'({$urandom, $urandom});
            case (h % 8)
                1: begin
                    // full-scale sum, gain and offset
                    for (int i = 0; i < 1024; i++) histogram[i] = '1;
                    gain   = 8'hFF;
                    offset = 32'hFFFFFFFF;
                end
                2: begin
                    // a mean of 1.5 at gain 2.0 gives 3, not 2
                    for (int i = 0; i < 1024; i++) histogram[i] = '0;
                    histogram[7] = value_t'(1536);
                    gain = 8'h20;
                end
                3: gain = 8'h00;
                4: for (int i = 0; i < 1024; i++) histogram[i] = '0;
                5: for (int i = 0; i < 1024; i++) histogram[i] = value_t'($urandom) % value_t'(50);
                6: begin
                    gain   = 8'h10;
                    offset = 32'd0;
                end
                default: ;
            endcase
            expected.push_back(reference(gain, offset));
            send_histogram(gain, offset, (h % 4 == 0) ? 8 + $urandom % 30 : 8);
        end
        repeat (30) @(posedge clk);
        if (thresholds != HISTOGRAMS) begin
            $display("FAIL: %0d thresholds for %0d histograms", thresholds, HISTOGRAMS);
            errors++;
        end
        $display("threshold latency after the last pair: %0d cycles", latency_max);
        if (errors == 0)
            $display("PASS: hpu_background_tb, %0d histograms", HISTOGRAMS);
        else
            $display("FAIL: hpu_background_tb, %0d errors", errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

endmodule
