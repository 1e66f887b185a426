module background_last_check (
    input wire        clk,
    input wire        rst,
    input wire        filt_valid,
    input wire        filt_first,
    input wire        filt_last,
    input wire [34:0] filt_y0,
    input wire [34:0] filt_y1,
    input wire [7:0]  filt_gain,
    input wire [31:0] filt_offset
);

    wire        released_valid;
    wire        mutant_valid;
    wire [39:0] released_value;
    wire [39:0] mutant_value;

    hpu_background u_released (
        .clk         (clk),
        .rst         (rst),
        .filt_valid  (filt_valid),
        .filt_first  (filt_first),
        .filt_last   (filt_last),
        .filt_y0     (filt_y0),
        .filt_y1     (filt_y1),
        .filt_gain   (filt_gain),
        .filt_offset (filt_offset),
        .thr_valid   (released_valid),
        .thr_value   (released_value)
    );

    hpu_background_mutant u_mutant (
        .clk         (clk),
        .rst         (rst),
        .filt_valid  (filt_valid),
        .filt_first  (filt_first),
        .filt_last   (filt_last),
        .filt_y0     (filt_y0),
        .filt_y1     (filt_y1),
        .filt_gain   (filt_gain),
        .filt_offset (filt_offset),
        .thr_valid   (mutant_valid),
        .thr_value   (mutant_value)
    );

    // the first cycle is a reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        assume (rst == !started);

    // pair stream as the filter sends it
    wire       open;
    wire [6:0] since_last;

    pair_stream_property #(.ASSUME(1'b1)) u_stream (
        .clk        (clk),
        .rst        (rst),
        .valid      (filt_valid),
        .last       (filt_last),
        .open       (open),
        .since_last (since_last)
    );

    // both copies start from the same state
    always @(*) begin
        if (!started) begin
            assume (u_mutant.pair_valid == u_released.pair_valid);
            assume (u_mutant.pair_first == u_released.pair_first);
            assume (u_mutant.pair_last == u_released.pair_last);
            assume (u_mutant.busy == u_released.busy);
            assume (u_mutant.step == u_released.step);
            assume (u_mutant.thr_valid == u_released.thr_valid);
            assume (u_mutant.gain == u_released.gain);
            assume (u_mutant.offset == u_released.offset);
            assume (u_mutant.pair_sum == u_released.pair_sum);
            assume (u_mutant.total == u_released.total);
            assume (u_mutant.multiplier == u_released.multiplier);
            assume (u_mutant.product == u_released.product);
        end
    end

    // outputs
    always @(*)
        if (started)
            same_threshold: assert (mutant_valid == released_valid &&
                                    (!released_valid || mutant_value == released_value));

    // helpers: the state that the mutant shares with the released estimator
    always @(*) begin
        if (started) begin
            assert (u_mutant.gain == u_released.gain);
            assert (u_mutant.offset == u_released.offset);
            assert (u_mutant.total == u_released.total);
            assert (u_mutant.pair_valid == u_released.pair_valid);
            assert (u_mutant.pair_first == u_released.pair_first);
            assert (u_mutant.pair_sum == u_released.pair_sum);
            assert (open == (u_released.pair_valid && !u_released.pair_last));
            if (u_released.busy) begin
                assert (u_mutant.busy && u_mutant.step == u_released.step);
                assert (u_mutant.multiplier == u_released.multiplier);
                assert (u_mutant.product == u_released.product);
                assert (since_last == {4'd0, u_released.step} + 7'd1);
            end else if (u_mutant.busy) begin
                assert (u_mutant.step == 3'd0 && u_released.pair_valid);
            end
        end
    end

endmodule
