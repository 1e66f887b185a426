module hpu_input_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst;
    reg         port_rst;
    reg         accept_enable;
    reg  [63:0] hist_tdata;
    reg         hist_tvalid;
    reg         hist_tlast;
    reg         start;
    reg         release_bank;
    reg         read_enable;
    reg  [1:0]  read_bank;
    reg  [7:0]  read_address;

    wire        hist_tready;
    wire        full_valid;
    wire [1:0]  full_bank;
    wire [15:0] full_zone;
    wire [15:0] full_shots;
    wire [5:0]  full_template;
    wire [63:0] read_data;
    wire        framing_error;

    hpu_input dut (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .hist_tdata    (hist_tdata),
        .hist_tvalid   (hist_tvalid),
        .hist_tlast    (hist_tlast),
        .accept_enable (accept_enable),
        .start         (start),
        .release_bank  (release_bank),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .hist_tready   (hist_tready),
        .full_valid    (full_valid),
        .full_bank     (full_bank),
        .full_zone     (full_zone),
        .full_shots    (full_shots),
        .full_template (full_template),
        .read_data     (read_data),
        .framing_error (framing_error)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    // stimulus queues
    logic [64:0] source [$];
    logic [63:0] expected_header [$];
    logic [63:0] expected_words [$];
    integer expected_drops = 0;
    integer seen_drops = 0;
    integer histograms_read = 0;

    integer gap_percent = 0;
    integer read_gap_percent = 0;
    integer start_delay_max = 0;
    bit     consumer_hold = 0;
    bit     toggling = 0;

    function automatic logic [63:0] make_header();
        logic [63:0] header;
        header = {$urandom, $urandom};
        header[63:38] = '0;
        return header;
    endfunction

    task automatic push_good();
        logic [63:0] header;
        logic [63:0] word;
        header = make_header();
        source.push_back({1'b0, header});
        expected_header.push_back(header);
        for (int k = 0; k < 256; k++) begin
            word = {$urandom, $urandom};
            source.push_back({k == 255, word});
            expected_words.push_back(word);
        end
    endtask

    // tlast on beat number length (1 = the header)
    task automatic push_short(input int length);
        source.push_back({length == 1, make_header()});
        for (int k = 2; k <= length; k++)
            source.push_back({k == length, $urandom, $urandom});
        expected_drops++;
    endtask

    // 257 beats without tlast, then extra beats up to one with tlast
    task automatic push_long(input int extra);
        source.push_back({1'b0, make_header()});
        for (int k = 0; k < 256; k++)
            source.push_back({1'b0, $urandom, $urandom});
        for (int k = 1; k <= extra; k++)
            source.push_back({k == extra, $urandom, $urandom});
        expected_drops++;
    endtask

    task automatic push_random();
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 6)
            push_good();
        else if (pick == 6)
            push_short(1);
        else if (pick < 9)
            push_short($urandom_range(2, 256));
        else
            push_long($urandom_range(1, 5));
    endtask

    // source, a beat once offered stays until it is taken
    always @(posedge clk) begin
        bit taken;
        taken = hist_tvalid && hist_tready;
        if (taken)
            void'(source.pop_front());
        if (rst) begin
            hist_tvalid <= 1'b0;
        end else if (!hist_tvalid || taken) begin
            if (source.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
                hist_tvalid <= 1'b1;
                hist_tlast  <= source[0][64];
                hist_tdata  <= source[0][63:0];
            end else begin
                hist_tvalid <= 1'b0;
            end
        end
    end

    // ready model
    localparam int MODEL_HEADER = 0;
    localparam int MODEL_BINS = 1;
    localparam int MODEL_DISCARD = 2;

    int  model_state = MODEL_HEADER;
    int  model_count = 0;
    int  model_filling = 0;
    int  model_full = 0;
    int  model_busy = 0;
    bit  expected_ready = 0;
    bit  in_histogram = 0;

    bit reset_seen = 0;

    always @(posedge clk) begin
        if (in_histogram && !hist_tready)
            fail("hist_tready low inside a histogram");
        if (reset_seen && hist_tready !== expected_ready)
            fail($sformatf("hist_tready %b, model %b (state %0d count %0d full %0d busy %0d filling %0d)",
                           hist_tready, expected_ready, model_state, model_count, model_full, model_busy,
                           model_filling));

        if (rst) begin
            reset_seen = 1;
            model_state = MODEL_HEADER;
            model_count = 0;
            model_filling = 0;
            model_full = 0;
            model_busy = 0;
        end else begin
            if (hist_tvalid && hist_tready) begin
                case (model_state)
                    MODEL_HEADER:
                        if (!hist_tlast) begin
                            model_state = MODEL_BINS;
                            model_count = 0;
                            model_filling = 1;
                        end
                    MODEL_BINS: begin
                        if (model_count == 255) begin
                            model_filling = 0;
                            if (hist_tlast) begin
                                model_full++;
                                model_state = MODEL_HEADER;
                            end else begin
                                model_state = MODEL_DISCARD;
                            end
                        end else if (hist_tlast) begin
                            model_filling = 0;
                            model_state = MODEL_HEADER;
                        end
                        model_count++;
                    end
                    default:
                        if (hist_tlast)
                            model_state = MODEL_HEADER;
                endcase
            end
            if (start) begin
                model_full--;
                model_busy = 1;
            end
            if (release_bank)
                model_busy = 0;
        end

        expected_ready = !rst && !port_rst && accept_enable &&
                         !(model_state == MODEL_HEADER && model_filling + model_full + model_busy == 4);
        in_histogram = !rst && !port_rst && accept_enable && model_state == MODEL_BINS;
    end

    // framing errors
    always @(posedge clk) begin
        if (framing_error && !rst)
            seen_drops++;
    end

    // consumer, standing in for the sequencer
    typedef enum int {CONSUMER_IDLE, CONSUMER_WAIT, CONSUMER_READ, CONSUMER_DRAIN} consumer_state_t;
    consumer_state_t consumer = CONSUMER_IDLE;
    int  wait_cycles = 0;
    int  next_address = 0;
    int  words_checked = 0;
    bit  check_valid = 0;
    int  check_address = 0;
    logic [63:0] current_words [256];
    logic [1:0] current_bank;

    always @(posedge clk) begin
        start        <= 1'b0;
        release_bank <= 1'b0;
        read_enable  <= 1'b0;

        if (check_valid) begin
            if (read_data !== current_words[check_address])
                fail($sformatf("bank %0d word %0d read %h, expected %h", current_bank, check_address,
                               read_data, current_words[check_address]));
            words_checked++;
        end
        check_valid = read_enable;
        check_address = int'(read_address);

        if (rst) begin
            consumer = CONSUMER_IDLE;
            check_valid = 0;
        end else begin
            case (consumer)
                CONSUMER_IDLE:
                    if (full_valid && !consumer_hold) begin
                        wait_cycles = $urandom_range(0, start_delay_max);
                        consumer = CONSUMER_WAIT;
                    end
                CONSUMER_WAIT:
                    if (wait_cycles > 0) begin
                        wait_cycles--;
                    end else if (!consumer_hold) begin
                        logic [63:0] header;
                        if (expected_header.size() == 0) begin
                            fail("full_valid with no histogram expected");
                            consumer = CONSUMER_IDLE;
                        end else begin
                            header = expected_header.pop_front();
                            if ({full_template, full_shots, full_zone} !== header[37:0])
                                fail($sformatf("header %h, expected %h",
                                               {full_template, full_shots, full_zone}, header[37:0]));
                            for (int k = 0; k < 256; k++)
                                current_words[k] = expected_words.pop_front();
                            current_bank = full_bank;
                            start <= 1'b1;
                            next_address = 0;
                            words_checked = 0;
                            consumer = CONSUMER_READ;
                        end
                    end
                CONSUMER_READ:
                    if ($urandom_range(0, 99) >= read_gap_percent) begin
                        read_enable  <= 1'b1;
                        read_bank    <= current_bank;
                        read_address <= next_address[7:0];
                        next_address++;
                        if (next_address == 256)
                            consumer = CONSUMER_DRAIN;
                    end
                default:
                    // release in the cycle after the last read, as the sequencer does
                    if (check_valid && check_address == 255) begin
                        release_bank <= 1'b1;
                        histograms_read++;
                        consumer = CONSUMER_IDLE;
                    end
            endcase
        end
    end

    // full_valid must not fall without a start
    logic previous_full_valid = 0;
    logic previous_start = 0;

    always @(posedge clk) begin
        if (!rst && previous_full_valid && !full_valid && !previous_start)
            fail("full_valid fell without a start");
        previous_full_valid = full_valid;
        previous_start = start;
    end

    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while ((source.size() > 0 || expected_header.size() > 0 || consumer != CONSUMER_IDLE || full_valid)
               && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (4) @(posedge clk);
        if (cycles >= limit)
            fail($sformatf("drain timed out: source %0d, expected %0d", source.size(), expected_header.size()));
    endtask

    task automatic check_drops(input string phase);
        if (seen_drops != expected_drops)
            fail($sformatf("%s: %0d framing errors, expected %0d", phase, seen_drops, expected_drops));
    endtask

    initial begin
        rst = 1'b1;
        port_rst = 1'b1;
        accept_enable = 1'b1;
        hist_tvalid = 1'b0;
        hist_tlast = 1'b0;
        hist_tdata = '0;
        start = 1'b0;
        release_bank = 1'b0;
        read_enable = 1'b0;
        read_bank = '0;
        read_address = '0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        port_rst = 1'b0;

        // normal
        repeat (3) push_good();
        drain(4000);
        check_drops("normal");

        // back to back, reads every other cycle
        read_gap_percent = 50;
        repeat (12) push_good();
        drain(20000);
        check_drops("back to back");

        // all banks full, source held at a header
        consumer_hold = 1;
        read_gap_percent = 0;
        repeat (6) push_good();
        repeat (1400) @(posedge clk);
        if (hist_tready)
            fail("hist_tready high with every bank full");
        if (!(hist_tvalid && source.size() == 2 * 257))
            fail($sformatf("source not waiting at a header (%0d beats left)", source.size()));
        repeat (100) @(posedge clk);
        consumer_hold = 0;
        drain(20000);
        check_drops("all banks full");

        // early tlast on the header and inside, missing tlast
        push_short(1);
        push_good();
        push_short(2);
        push_short(100);
        push_short(256);
        push_good();
        push_long(1);
        push_good();
        push_long(4);
        push_short(1);
        push_good();
        drain(20000);
        check_drops("framing");

        // framing errors while every other bank is full
        consumer_hold = 1;
        repeat (3) push_good();
        push_short(200);
        push_long(3);
        push_short(1);
        push_good();
        push_good();
        repeat (2000) @(posedge clk);
        consumer_hold = 0;
        drain(20000);
        check_drops("framing, banks full");

        // random traffic
        gap_percent = 20;
        read_gap_percent = 30;
        start_delay_max = 300;
        for (int round = 0; round < 60; round++)
            push_random();
        toggling = 1;
        fork
            begin
                while (toggling) begin
                    repeat ($urandom_range(200, 3000)) @(posedge clk);
                    consumer_hold = 1;
                    repeat ($urandom_range(100, 2000)) @(posedge clk);
                    consumer_hold = 0;
                end
            end
            begin
                repeat (5000) @(posedge clk);
                @(negedge clk) accept_enable = 1'b0;
                repeat (700) @(posedge clk);
                @(negedge clk) accept_enable = 1'b1;
            end
        join_none
        drain(400000);
        toggling = 0;
        drain(20000);
        check_drops("random");

        // port reset then core reset in mid histogram
        gap_percent = 0;
        repeat (2) push_good();
        repeat (300) @(posedge clk);
        @(negedge clk) port_rst = 1'b1;
        @(negedge clk) rst = 1'b1;
        repeat (4) @(negedge clk);
        source.delete();
        expected_header.delete();
        expected_words.delete();
        port_rst = 1'b0;
        rst = 1'b0;
        repeat (3) push_good();
        drain(20000);
        check_drops("reset");

        $display("hpu_input_tb: %0d histograms read, %0d dropped", histograms_read, seen_drops);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #50000000;
        $fatal(1, "FAIL (timeout)");
        $finish;
    end

endmodule
