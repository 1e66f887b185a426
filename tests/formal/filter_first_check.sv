module filter_first_check (
    input wire         clk,
    input wire         rst,
    input wire         corr_valid,
    input wire         corr_first,
    input wire         corr_last,
    input wire [31:0]  corr_bins,
    input wire [127:0] corr_template
);

    wire filt_valid;
    wire filt_first;

    hpu_filter u_filter (
        .clk           (clk),
        .rst           (rst),
        .corr_valid    (corr_valid),
        .corr_first    (corr_first),
        .corr_last     (corr_last),
        .corr_bins     (corr_bins),
        .corr_zone     (16'd0),
        .corr_gain     (8'd0),
        .corr_offset   (32'd0),
        .corr_template (corr_template),
        .filt_valid    (filt_valid),
        .filt_first    (filt_first),
        .filt_last     (),
        .filt_y0       (),
        .filt_y1       (),
        .filt_zone     (),
        .filt_gain     (),
        .filt_offset   ()
    );

    // the first cycle is a reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (rst);
        if (started)
            assert (!filt_first || filt_valid);
    end

endmodule
