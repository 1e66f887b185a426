module finalize_credit_check (
    input wire        clk,
    input wire        rst,
    input wire        filt_valid,
    input wire        filt_first,
    input wire        filt_last,
    input wire [34:0] filt_y0,
    input wire [34:0] filt_y1,
    input wire [15:0] filt_zone,
    input wire [1:0]  filt_limit_tag,
    input wire [39:0] thr_value
);

    // the background estimator gives the threshold's timing, its value is free
    wire thr_valid;

    hpu_background u_background (
        .clk         (clk),
        .rst         (rst),
        .filt_valid  (filt_valid),
        .filt_first  (filt_first),
        .filt_last   (filt_last),
        .filt_y0     (filt_y0),
        .filt_y1     (filt_y1),
        .filt_gain   (8'd0),
        .filt_offset (32'd0),
        .thr_valid   (thr_valid),
        .thr_value   ()
    );

    wire         list_valid;
    wire [15:0]  list_zone;
    wire [1:0]   list_limit_tag;
    wire [3:0]   list_hit;
    wire [39:0]  list_bin;
    wire [139:0] list_y;
    wire [139:0] list_left;
    wire [139:0] list_right;

    hpu_peak u_peak (
        .clk            (clk),
        .rst            (rst),
        .filt_valid     (filt_valid),
        .filt_first     (filt_first),
        .filt_last      (filt_last),
        .filt_y0        (filt_y0),
        .filt_y1        (filt_y1),
        .filt_zone      (filt_zone),
        .filt_limit_tag (filt_limit_tag),
        .list_valid     (list_valid),
        .list_zone      (list_zone),
        .list_limit_tag (list_limit_tag),
        .list_hit       (list_hit),
        .list_bin       (list_bin),
        .list_y         (list_y),
        .list_left      (list_left),
        .list_right     (list_right)
    );

    hpu_finalize u_finalize (
        .clk            (clk),
        .rst            (rst),
        .thr_valid      (thr_valid),
        .thr_value      (thr_value),
        .list_valid     (list_valid),
        .list_zone      (list_zone),
        .list_limit_tag (list_limit_tag),
        .list_hit       (list_hit),
        .list_bin       (list_bin),
        .list_y         (list_y),
        .list_left      (list_left),
        .list_right     (list_right),
        .echo_push      (),
        .echo_word      (),
        .credit_unused  ()
    );

    // the first cycle is a reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        assume (rst == !started);

    // pair stream as the filter sends it
    wire [6:0] since_last;

    pair_stream_property #(.ASSUME(1'b1)) u_stream (
        .clk        (clk),
        .rst        (rst),
        .valid      (filt_valid),
        .last       (filt_last),
        .open       (),
        .since_last (since_last)
    );

    // the peak list is sorted, strongest first, with its entries at the top
    function automatic bit sorted(input [3:0] hit, input [139:0] y);
        sorted = 1'b1;
        for (integer r = 1; r < 4; r = r + 1)
            if (hit[r] && !(hit[r - 1] && y[35 * (r - 1) +: 35] >= y[35 * r +: 35]))
                sorted = 1'b0;
    endfunction

    // latest cycle after filt_last for each step of the finalizer, with eleven cycles for a
    // kept rank
    function automatic [6:0] latest(input [2:0] state, input [1:0] rank, input [2:0] bit_index);
        case (state)
            3'd1: latest = 7'd11 + rank;
            3'd2: latest = 7'd15 + 7'd11 * rank;
            3'd3: latest = 7'd16 + 7'd11 * rank;
            3'd4: latest = 7'd17 + 7'd11 * rank;
            3'd5: latest = 7'd18 + 7'd11 * rank;
            3'd6: latest = 7'd24 + 7'd11 * rank - bit_index;
            default: latest = 7'd25 + 7'd11 * rank;
        endcase
    endfunction

    function automatic bit within_limit(input [1:0] rank, input [1:0] limit_tag);
        within_limit = rank <= ~limit_tag;
    endfunction

    function automatic [2:0] kept_below(input [3:0] keep, input [1:0] rank);
        kept_below = 3'd0;
        for (integer r = 0; r < 4; r = r + 1)
            if (r < rank && keep[r])
                kept_below = kept_below + 3'd1;
    endfunction

    always @(*) begin
        if (started) begin
            // a rank 3 echo is the fourth of its histogram
            if (u_finalize.state == 3'd7 && u_finalize.rank == 2'd3)
                fourth_echo: assert (u_finalize.echoes == 3'd3);

            // helpers: lists and their copy stay sorted
            assert (sorted(list_hit, list_y));
            if (u_finalize.have_list || u_finalize.state != 3'd0)
                assert (sorted(u_finalize.hit, u_finalize.peak_list));

            // helpers: SCAN keeps what the held list and threshold give, so the kept ranks
            // form a run from rank 0, and an echo count follows them
            for (integer r = 0; r < 4; r = r + 1) begin
                if (u_finalize.state == 3'd1 && r < u_finalize.rank)
                    assert (u_finalize.keep[r] == (u_finalize.hit[r] &&
                            {5'd0, u_finalize.peak_list[35 * r +: 35]} > u_finalize.threshold &&
                            within_limit(2'(r), u_finalize.limit_tag)));
                if (u_finalize.state >= 3'd2 && r > 0)
                    assert (!u_finalize.keep[r] || u_finalize.keep[r - 1]);
            end
            if (u_finalize.state >= 3'd2)
                assert (u_finalize.echoes == kept_below(u_finalize.keep, u_finalize.rank));

            // helpers: the list and the threshold of a histogram arrive 2 and 9 cycles after
            // filt_last and the finalizer is done long before the next
            if (u_peak.window_last)
                assert (since_last == 7'd0);
            if (u_peak.candidate_last)
                assert (since_last == 7'd1);
            if (list_valid)
                assert (since_last == 7'd2);
            if (u_background.pair_valid && u_background.pair_last)
                assert (since_last == 7'd0);
            if (u_background.busy)
                assert (since_last == {4'd0, u_background.step} + 7'd1);
            if (thr_valid)
                assert (since_last == 7'd9);
            if (u_finalize.have_list && u_finalize.state == 3'd0)
                assert (since_last >= 7'd3 && since_last <= 7'd10);
            if (u_finalize.have_threshold)
                assert (u_finalize.have_list && since_last >= 7'd10);
            if (u_finalize.state != 3'd0)
                assert (since_last <= latest(u_finalize.state, u_finalize.rank,
                                             u_finalize.bit_index));
            if (u_finalize.state == 3'd1)
                assert (since_last == 7'd11 + u_finalize.rank);
            if (u_finalize.state == 3'd6)
                assert (u_finalize.bit_index <= 3'd5);
        end
    end

endmodule
