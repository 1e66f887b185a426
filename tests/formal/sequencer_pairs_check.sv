module sequencer_pairs_check (
    input wire         clk,
    input wire         rst,
    input wire         full_valid,
    input wire [1:0]   full_bank,
    input wire [15:0]  full_zone,
    input wire [15:0]  full_shots,
    input wire [5:0]   full_template,
    input wire [63:0]  read_data,
    input wire [7:0]   config_gain,
    input wire [31:0]  config_offset,
    input wire [1:0]   config_limit_tag,
    input wire         template_request,
    input wire [5:0]   template_number,
    input wire [127:0] template_data,
    input wire [2:0]   credit_unused,
    input wire         credit_pop
);

    wire         pair_valid;
    wire         pair_first;
    wire         pair_last;
    wire [31:0]  pair_bins;
    wire [15:0]  pair_shots;
    wire [15:0]  pair_zone;
    wire [7:0]   pair_gain;
    wire [31:0]  pair_offset;
    wire [1:0]   pair_limit_tag;
    wire [127:0] pair_template;

    hpu_sequencer u_sequencer (
        .clk              (clk),
        .rst              (rst),
        .full_valid       (full_valid),
        .full_bank        (full_bank),
        .full_zone        (full_zone),
        .full_shots       (full_shots),
        .full_template    (full_template),
        .read_data        (read_data),
        .config_gain      (config_gain),
        .config_offset    (config_offset),
        .config_limit_tag (config_limit_tag),
        .template_request (template_request),
        .template_number  (template_number),
        .template_data    (template_data),
        .credit_unused    (credit_unused),
        .credit_pop       (credit_pop),
        .start            (),
        .release_bank     (),
        .read_enable      (),
        .read_bank        (),
        .read_address     (),
        .template_done    (),
        .pair_valid       (pair_valid),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_bins        (pair_bins),
        .pair_shots       (pair_shots),
        .pair_zone        (pair_zone),
        .pair_gain        (pair_gain),
        .pair_offset      (pair_offset),
        .pair_limit_tag   (pair_limit_tag),
        .pair_template    (pair_template)
    );

    wire         corr_valid;
    wire         corr_first;
    wire         corr_last;
    wire [31:0]  corr_bins;
    wire [15:0]  corr_zone;
    wire [7:0]   corr_gain;
    wire [31:0]  corr_offset;
    wire [1:0]   corr_limit_tag;
    wire [127:0] corr_template;

    hpu_pileup u_pileup (
        .clk            (clk),
        .rst            (rst),
        .pair_valid     (pair_valid),
        .pair_first     (pair_first),
        .pair_last      (pair_last),
        .pair_bins      (pair_bins),
        .pair_shots     (pair_shots),
        .pair_zone      (pair_zone),
        .pair_gain      (pair_gain),
        .pair_offset    (pair_offset),
        .pair_limit_tag (pair_limit_tag),
        .pair_template  (pair_template),
        .corr_valid     (corr_valid),
        .corr_first     (corr_first),
        .corr_last      (corr_last),
        .corr_bins      (corr_bins),
        .corr_zone      (corr_zone),
        .corr_gain      (corr_gain),
        .corr_offset    (corr_offset),
        .corr_limit_tag (corr_limit_tag),
        .corr_template  (corr_template)
    );

    wire filt_valid;
    wire filt_last;

    hpu_filter u_filter (
        .clk            (clk),
        .rst            (rst),
        .corr_valid     (corr_valid),
        .corr_first     (corr_first),
        .corr_last      (corr_last),
        .corr_bins      (corr_bins),
        .corr_zone      (corr_zone),
        .corr_gain      (corr_gain),
        .corr_offset    (corr_offset),
        .corr_limit_tag (corr_limit_tag),
        .corr_template  (corr_template),
        .filt_valid     (filt_valid),
        .filt_first     (),
        .filt_last      (filt_last),
        .filt_y0        (),
        .filt_y1        (),
        .filt_zone      (),
        .filt_gain      (),
        .filt_offset    (),
        .filt_limit_tag ()
    );

    // the first cycle is a reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        assume (rst == !started);

    // pair stream at the sequencer and at the filter output
    wire       sequencer_open;
    wire [6:0] sequencer_since_last;
    wire       filter_open;
    wire [6:0] filter_since_last;

    pair_stream_property u_sequencer_stream (
        .clk        (clk),
        .rst        (rst),
        .valid      (pair_valid),
        .last       (pair_last),
        .open       (sequencer_open),
        .since_last (sequencer_since_last)
    );

    pair_stream_property u_filter_stream (
        .clk        (clk),
        .rst        (rst),
        .valid      (filt_valid),
        .last       (filt_last),
        .open       (filter_open),
        .since_last (filter_since_last)
    );

    // the pipeline's tags as the sequencer sent them, 18 cycles deep
    reg [17:0] valid_history = 18'd0;
    reg [17:0] last_history = 18'd0;

    always @(posedge clk) begin
        if (rst) begin
            valid_history <= 18'd0;
            last_history <= 18'd0;
        end else begin
            valid_history <= {valid_history[16:0], pair_valid};
            last_history <= {last_history[16:0], pair_valid && pair_last};
        end
    end

    integer stage;

    always @(*) begin
        if (started) begin
            // helpers: the filter's tags are the sequencer's, 17 cycles later
            assert (filt_valid == valid_history[16]);
            assert ((filt_valid && filt_last) == last_history[16]);
            assert (sequencer_open == (valid_history[0] && !last_history[0]));
            assert (filter_open == (valid_history[17] && !last_history[17]));
            for (stage = 0; stage < 18; stage = stage + 1)
                if (last_history[stage])
                    assert (sequencer_since_last == 7'(stage));

            // helpers: the filter counts from the same last pair once it has left the pipeline,
            // and from the one before while it is still inside
            if (sequencer_since_last == 7'd127)
                assert (filter_since_last >= 7'd110);
            else if (sequencer_since_last >= 7'd17)
                assert (filter_since_last == sequencer_since_last - 7'd17);
            else
                assert (filter_since_last >= sequencer_since_last + 7'd83);

            // helpers: a period never runs past its last step, and its last pair comes at step 516
            assert (!u_sequencer.running || u_sequencer.step <= 10'd519);
            if (u_sequencer.running && u_sequencer.step >= 10'd517)
                assert (sequencer_since_last == u_sequencer.step - 10'd517);
            else if (u_sequencer.running)
                assert (sequencer_since_last == 7'd127 ||
                        sequencer_since_last >= u_sequencer.step + 10'd3);
            else
                assert (sequencer_since_last >= 7'd3);

            // helpers: every tag register holds its place in the history
            assert (u_pileup.in_valid == valid_history[0]);
            assert ((u_pileup.in_valid && u_pileup.in_last) == last_history[0]);
            assert (u_pileup.margin_valid == valid_history[1]);
            assert ((u_pileup.margin_valid && u_pileup.margin_last) == last_history[1]);
            for (stage = 0; stage < 9; stage = stage + 1) begin
                assert (u_pileup.stage_valid[stage] == valid_history[2 + stage]);
                assert ((u_pileup.stage_valid[stage] && u_pileup.stage_last[stage]) ==
                        last_history[2 + stage]);
            end
            for (stage = 0; stage < 6; stage = stage + 1) begin
                assert (u_filter.stage_valid[stage] == valid_history[11 + stage]);
                assert ((u_filter.stage_valid[stage] && u_filter.stage_last[stage]) ==
                        last_history[11 + stage]);
            end
        end
    end

endmodule
