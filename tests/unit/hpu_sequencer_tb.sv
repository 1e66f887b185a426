module hpu_sequencer_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst;
    reg  [63:0]  hist_tdata;
    reg          hist_tvalid;
    reg          hist_tlast;
    reg  [7:0]   config_gain;
    reg  [31:0]  config_offset;
    reg          template_request;
    reg  [5:0]   template_number;
    reg  [127:0] template_data;
    reg  [2:0]   credit_unused;
    reg          credit_pop;

    wire         hist_tready;
    wire         full_valid;
    wire [1:0]   full_bank;
    wire [15:0]  full_zone;
    wire [15:0]  full_shots;
    wire [5:0]   full_template;
    wire [63:0]  read_data;
    wire         framing_error;
    wire         start;
    wire         release_bank;
    wire         read_enable;
    wire [1:0]   read_bank;
    wire [7:0]   read_address;
    wire         template_done;
    wire         pair_valid;
    wire         pair_first;
    wire         pair_last;
    wire [31:0]  pair_bins;
    wire [15:0]  pair_shots;
    wire [15:0]  pair_zone;
    wire [7:0]   pair_gain;
    wire [31:0]  pair_offset;
    wire [127:0] pair_template;

    hpu_input u_input (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (rst),
        .hist_tdata    (hist_tdata),
        .hist_tvalid   (hist_tvalid),
        .hist_tlast    (hist_tlast),
        .accept_enable (1'b1),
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

    hpu_sequencer dut (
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
        .template_request (template_request),
        .template_number  (template_number),
        .template_data    (template_data),
        .credit_unused    (credit_unused),
        .credit_pop       (credit_pop),
        .start            (start),
        .release_bank     (release_bank),
        .read_enable      (read_enable),
        .read_bank        (read_bank),
        .read_address     (read_address),
        .template_done    (template_done),
        .pair_valid       (pair_valid),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_bins        (pair_bins),
        .pair_shots       (pair_shots),
        .pair_zone        (pair_zone),
        .pair_gain        (pair_gain),
        .pair_offset      (pair_offset),
        .pair_template    (pair_template)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endtask

    // source
    logic [64:0] source [$];
    logic [63:0] expected_header [$];
    logic [63:0] expected_words [$];
    integer gap_percent = 0;
    integer template_span = 4;

    task automatic push_histogram();
        logic [63:0] header;
        logic [63:0] word;
        header = '0;
        header[31:0] = $urandom;
        header[37:32] = 6'($urandom_range(0, template_span - 1));
        source.push_back({1'b0, header});
        expected_header.push_back(header);
        for (int k = 0; k < 256; k++) begin
            word = {$urandom, $urandom};
            source.push_back({k == 255, word});
            expected_words.push_back(word);
        end
    endtask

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

    // configuration changes at random, sampled the cycle before start
    logic [7:0]  previous_gain;
    logic [31:0] previous_offset;
    integer config_percent = 2;

    always @(negedge clk) begin
        if ($urandom_range(0, 99) < config_percent) begin
            config_gain = 8'($urandom);
            config_offset = $urandom;
        end
    end

    // template memory as seen from the ring side
    logic [127:0] template_model [64];
    integer       template_writes = 0;
    bit           filling_templates = 0;
    integer       template_percent = 0;
    integer       request_state = 0;
    integer       hold_cycles = 0;

    always @(posedge clk) begin
        if (template_done && !rst) begin
            if (request_state != 1)
                fail("template_done without a request");
            template_model[template_number] = template_data;
            template_writes++;
        end
        if (rst) begin
            request_state = 0;
            template_request <= 1'b0;
        end else begin
            case (request_state)
                0:
                    if ($urandom_range(0, 999) < template_percent) begin
                        template_request <= 1'b1;
                        template_number  <= filling_templates ? 6'(template_writes) :
                                                                6'($urandom_range(0, template_span - 1));
                        template_data    <= {$urandom, $urandom, $urandom, $urandom};
                        request_state = 1;
                    end
                1: begin
                    if (template_done) begin
                        hold_cycles = $urandom_range(1, 6);
                        request_state = 2;
                    end
                end
                default:
                    if (hold_cycles > 0) begin
                        hold_cycles--;
                        if (template_done)
                            fail("template_done twice for one request");
                    end else begin
                        template_request <= 1'b0;
                        request_state = 0;
                    end
            endcase
        end
    end

    // finalizer and echo FIFO stand-in
    integer finish_latency [$];
    integer finish_echoes [$];
    integer fifo_count = 0;
    integer reserved = 0;
    integer pop_percent = 100;
    integer echo_minimum = 0;
    integer countdown = -1;
    integer echoes_now = 0;

    always @(posedge clk) begin
        credit_unused <= 3'd0;
        credit_pop    <= 1'b0;
        if (rst) begin
            fifo_count = 0;
            reserved = 0;
            countdown = -1;
        end else begin
            if (start) begin
                reserved += 4;
                if (reserved + fifo_count > 8)
                    fail($sformatf("start with %0d reserved and %0d queued", reserved, fifo_count));
            end
            if (pair_valid && pair_last) begin
                finish_latency.push_back($urandom_range(20, 80));
                finish_echoes.push_back($urandom_range(echo_minimum, 4));
            end
            if (countdown < 0 && finish_latency.size() > 0) begin
                countdown = finish_latency.pop_front();
                echoes_now = finish_echoes.pop_front();
            end
            if (countdown == 0) begin
                credit_unused <= 3'(4 - echoes_now);
                reserved -= 4;
                fifo_count += echoes_now;
                countdown = -1;
            end else if (countdown > 0) begin
                countdown--;
            end
            if (fifo_count > 0 && $urandom_range(0, 99) < pop_percent) begin
                credit_pop <= 1'b1;
                fifo_count--;
            end
        end
    end

    // pair stream checks
    logic [5:0]  full_template_at_start;
    logic [7:0]  gain_at_start [$];
    logic [31:0] offset_at_start [$];

    integer pair_index = -1;
    integer idle_cycles = 100;
    integer histograms_seen = 0;
    logic [63:0] current_word;
    logic [63:0] header;
    logic [127:0] template_candidates [$];

    always @(posedge clk) begin
        if (start && !rst) begin
            template_candidates.push_back(template_model[full_template_at_start]);
            template_candidates.push_back(template_request && template_number == full_template_at_start ?
                                          template_data : template_model[full_template_at_start]);
            gain_at_start.push_back(previous_gain);
            offset_at_start.push_back(previous_offset);
        end

        if (rst) begin
            idle_cycles = 100;
        end else if (pair_valid) begin
            if (pair_first) begin
                if (pair_index >= 0)
                    fail("pair_first inside a histogram");
                if (idle_cycles < 8)
                    fail($sformatf("only %0d idle cycles before pair_first", idle_cycles));
                if (expected_header.size() == 0) begin
                    fail("histogram with none expected");
                end else begin
                    header = expected_header.pop_front();
                    if (pair_zone !== header[15:0] || pair_shots !== header[31:16])
                        fail("zone or shots wrong at pair_first");
                    if (pair_gain !== gain_at_start[0] || pair_offset !== offset_at_start[0])
                        fail("gain or offset not the values at the start");
                    if (pair_template !== template_candidates[0] && pair_template !== template_candidates[1])
                        fail($sformatf("template %h is neither %h nor %h", pair_template,
                                       template_candidates[0], template_candidates[1]));
                end
                void'(gain_at_start.pop_front());
                void'(offset_at_start.pop_front());
                void'(template_candidates.pop_front());
                void'(template_candidates.pop_front());
                pair_index = 0;
            end else if (pair_index < 0) begin
                fail("pair_valid without pair_first");
            end
            if (pair_index >= 0) begin
                if (pair_index % 2 == 0)
                    current_word = expected_words.pop_front();
                if (pair_bins !== (pair_index % 2 == 0 ? current_word[31:0] : current_word[63:32]))
                    fail($sformatf("pair %0d bins %h, expected %h", pair_index, pair_bins,
                                   pair_index % 2 == 0 ? current_word[31:0] : current_word[63:32]));
                if (pair_last !== (pair_index == 511))
                    fail($sformatf("pair_last %b at pair %0d", pair_last, pair_index));
                pair_index++;
                if (pair_last) begin
                    pair_index = -1;
                    histograms_seen++;
                end
            end
            idle_cycles = 0;
        end else begin
            if (pair_index >= 0)
                fail($sformatf("gap inside a histogram at pair %0d", pair_index));
            idle_cycles++;
        end

        previous_gain = config_gain;
        previous_offset = config_offset;
    end

    always @(posedge clk) begin
        if (!start)
            full_template_at_start = full_template;
    end

    // the two template reads are never split by a write
    always @(posedge clk) begin
        if (dut.u_template.chip_enable && dut.u_template.write_enable &&
            dut.running && (dut.step == 10'd1 || dut.step == 10'd2))
            fail("template write in a template read cycle");
    end

    // start to start distance
    integer last_start = -1;
    integer cycle = 0;
    integer shortest_period = 100000;
    integer sustained_starts = 0;
    integer sustained_sum = 0;
    bit     measuring = 0;

    always @(posedge clk) begin
        cycle++;
        if (start && !rst) begin
            if (last_start >= 0) begin
                if (cycle - last_start < shortest_period)
                    shortest_period = cycle - last_start;
                if (measuring) begin
                    sustained_starts++;
                    sustained_sum += cycle - last_start;
                end
            end
            last_start = cycle;
        end
    end

    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while ((source.size() > 0 || expected_header.size() > 0 || pair_index >= 0) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (200) @(posedge clk);
        if (cycles >= limit)
            fail($sformatf("drain timed out, %0d histograms left", expected_header.size()));
    endtask

    initial begin
        rst = 1'b1;
        hist_tvalid = 1'b0;
        hist_tlast = 1'b0;
        hist_tdata = '0;
        config_gain = 8'h10;
        config_offset = '0;
        template_request = 1'b0;
        template_number = '0;
        template_data = '0;
        credit_unused = '0;
        credit_pop = 1'b0;
        repeat (5) @(posedge clk);

        // fill the templates in use
        @(negedge clk) rst = 1'b0;
        template_percent = 1000;
        filling_templates = 1;
        wait (template_writes >= 64);
        filling_templates = 0;
        template_percent = 0;
        template_span = 4;
        repeat (20) @(posedge clk);

        // sustained rate with prompt credits
        measuring = 1;
        repeat (10) push_histogram();
        drain(20000);
        measuring = 0;
        if (sustained_starts == 0 || sustained_sum != 520 * sustained_starts)
            fail($sformatf("sustained period %0d over %0d starts, expected 520",
                           sustained_starts == 0 ? 0 : sustained_sum / sustained_starts, sustained_starts));

        // template writes racing the starts
        template_percent = 30;
        config_percent = 20;
        repeat (12) push_histogram();
        drain(40000);

        // echo port stopped, starts wait for credits
        pop_percent = 0;
        echo_minimum = 1;
        repeat (8) push_histogram();
        repeat (6000) @(posedge clk);
        if (expected_header.size() < 4)
            fail("histograms went on with the echo port stopped");
        for (int step = 0; step < 40; step++) begin
            pop_percent = 2;
            repeat (500) @(posedge clk);
            pop_percent = 0;
            repeat (500) @(posedge clk);
        end
        pop_percent = 100;
        drain(100000);
        echo_minimum = 0;

        // random input gaps and all of it together
        gap_percent = 30;
        pop_percent = 20;
        template_span = 64;
        repeat (12) push_histogram();
        drain(100000);

        $display("hpu_sequencer_tb: %0d histograms, %0d template writes, shortest period %0d",
                 histograms_seen, template_writes, shortest_period);
        if (errors == 0 && histograms_seen == 42 && shortest_period == 520)
            $display("PASS");
        else
            $fatal(1, "FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
