`timescale 1ns / 100fs

module hpu_ring_tb;

    parameter TAPS = 8;
    localparam [7:0] NODE_ID = 8'h11;

    localparam [7:0] ID             = 8'h00;
    localparam [7:0] GAIN           = 8'h01;
    localparam [7:0] OFFSET         = 8'h02;
    localparam [7:0] TEMPLATE_DATA0 = 8'h04;
    localparam [7:0] TEMPLATE_WRITE = 8'h08;
    localparam [7:0] STATUS         = 8'h09;
    localparam [7:0] FRAMING_ERRORS = 8'h0A;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst = 1'b1;
    logic         ring_rst = 1'b1;
    logic         ring_in_valid = 1'b0;
    logic [63:0]  ring_in_data = '0;
    logic         template_done = 1'b0;
    logic         framing_error = 1'b0;
    wire          ring_out_valid;
    wire [63:0]   ring_out_data;
    wire          cross_config_request;
    wire [7:0]    cross_config_gain;
    wire [31:0]   cross_config_offset;
    wire          cross_template_request;
    wire [5:0]    cross_template_number;
    wire [127:0]  cross_template_data;
    wire          cross_count_ack;
    wire          cross_config_ack;
    wire          cross_template_ack;
    wire          cross_copy_request;
    wire          cross_count_request;
    wire [15:0]   cross_count_value;
    wire [7:0]    config_gain;
    wire [31:0]   config_offset;
    wire          config_ready;
    wire          template_request;
    wire [5:0]    template_number;
    wire [127:0]  template_data;

    always #0.4705 clk = !clk;

    initial begin
        #1.37;
        forever #5 ring_clk = !ring_clk;
    end

    hpu_ring #(.TAPS(TAPS), .NODE_ID(NODE_ID)) ring (
        .ring_clk               (ring_clk),
        .ring_rst               (ring_rst),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .cross_config_ack       (cross_config_ack),
        .cross_template_ack     (cross_template_ack),
        .cross_copy_request     (cross_copy_request),
        .cross_count_request    (cross_count_request),
        .cross_count_value      (cross_count_value),
        .cross_config_request   (cross_config_request),
        .cross_config_gain      (cross_config_gain),
        .cross_config_offset    (cross_config_offset),
        .cross_template_request (cross_template_request),
        .cross_template_number  (cross_template_number),
        .cross_template_data    (cross_template_data),
        .cross_count_ack        (cross_count_ack)
    );

    hpu_ring_core core (
        .clk                    (clk),
        .rst                    (rst),
        .cross_config_request   (cross_config_request),
        .cross_config_gain      (cross_config_gain),
        .cross_config_offset    (cross_config_offset),
        .cross_template_request (cross_template_request),
        .cross_template_number  (cross_template_number),
        .cross_template_data    (cross_template_data),
        .cross_count_ack        (cross_count_ack),
        .template_done          (template_done),
        .framing_error          (framing_error),
        .cross_config_ack       (cross_config_ack),
        .cross_template_ack     (cross_template_ack),
        .cross_copy_request     (cross_copy_request),
        .cross_count_request    (cross_count_request),
        .cross_count_value      (cross_count_value),
        .config_gain            (config_gain),
        .config_offset          (config_offset),
        .config_ready           (config_ready),
        .template_request       (template_request),
        .template_number        (template_number),
        .template_data          (template_data)
    );

    int errors = 0;

    task automatic fail(input string message);
        $display("FAIL: %s at %0t", message, $time);
        errors++;
    endtask

    // register model of the node
    logic [7:0]  model_gain = 8'h10;
    logic [31:0] model_offset = '0;
    logic [31:0] model_template [4] = '{default: '0};
    logic [39:0] legal [$];

    initial legal.push_back({8'h10, 32'd0});

    // fake sequencer with its template memory
    logic [63:0] memory [128];
    int          sequencer_delay = 3;
    int          writes = 0;
    int          delay_left;
    bit          writing = 1'b0;
    bit          word_written = 1'b0;
    bit          done_sent = 1'b0;

    always @(posedge clk) begin
        template_done <= 1'b0;
        if (rst) begin
            writing      = 1'b0;
            word_written = 1'b0;
            done_sent    = 1'b0;
        end else if (!template_request) begin
            // a request withdrawn ahead of the write is dropped, one in the middle is finished
            if (word_written) begin
                memory[2 * template_number + 1] = template_data[127:64];
                writes++;
                template_done <= 1'b1;
            end
            writing      = 1'b0;
            word_written = 1'b0;
            done_sent    = 1'b0;
        end else if (!done_sent) begin
            if (!writing) begin
                writing    = 1'b1;
                delay_left = sequencer_delay;
            end else if (delay_left > 0) begin
                delay_left--;
            end else if (!word_written) begin
                memory[2 * template_number] = template_data[63:0];
                word_written = 1'b1;
            end else begin
                memory[2 * template_number + 1] = template_data[127:64];
                writes++;
                template_done <= 1'b1;
                done_sent    = 1'b1;
                word_written = 1'b0;
            end
        end
    end

    int request_rises = 0;

    always @(posedge template_request)
        request_rises++;

    // the template stays unchanged while it is requested
    logic [133:0] requested_template;
    logic         requested = 1'b0;

    always @(posedge clk) begin
        if (requested && template_request && {template_number, template_data} !== requested_template)
            fail("template changed while requested");
        requested          = template_request;
        requested_template = {template_number, template_data};
    end

    // the core takes only whole configurations the node has held
    logic [39:0] applied = {8'h10, 32'd0};

    always @(posedge clk) begin
        if ({config_gain, config_offset} !== applied) begin
            applied = {config_gain, config_offset};
            if (!rst) begin
                bit found;
                found = 1'b0;
                foreach (legal[k])
                    if (legal[k] == applied)
                        found = 1'b1;
                if (!found)
                    fail($sformatf("core took configuration %h that the node never held", applied));
            end
        end
    end

    // hold registers are unchanged while their request is high
    logic [39:0]  held_config;
    logic [133:0] held_template;
    logic         config_requested = 1'b0;
    logic         template_requested = 1'b0;
    logic         in_reset = 1'b0;

    always @(posedge ring_clk) begin
        if ((config_requested || in_reset) && {cross_config_gain, cross_config_offset} !== held_config)
            fail("configuration hold register changed under a request or in reset");
        if ((template_requested || in_reset) && {cross_template_number, cross_template_data} !== held_template)
            fail("template hold register changed under a request or in reset");
        config_requested   = cross_config_request;
        template_requested = cross_template_request;
        in_reset           = ring_rst;
        held_config        = {cross_config_gain, cross_config_offset};
        held_template      = {cross_template_number, cross_template_data};
    end

    // ring port: one cycle, forwarded or answered, nothing during reset
    logic [63:0] answers [$];
    logic        previous_valid = 1'b0;
    logic        previous_reset = 1'b1;
    logic [63:0] previous_data;
    logic        reset_seen = 1'b0;
    int          forwarded = 0;

    // checked from the cycle after the first reset edge, ahead of it the port is undefined
    always @(posedge ring_clk) begin
        if (reset_seen && previous_reset && ring_out_valid)
            fail("ring_out_valid high after a reset cycle");
        if (!previous_reset && ring_out_valid !== previous_valid)
            fail("ring_out_valid is not the input valid of the cycle before");
        if (!previous_reset && ring_out_valid) begin
            answers.push_back(ring_out_data);
            if (previous_data[63:56] != NODE_ID || previous_data[46]) begin
                forwarded++;
                if (ring_out_data !== previous_data)
                    fail("a beat for another node changed");
            end else if (ring_out_data[63:47] !== previous_data[63:47] || ring_out_data[43:32] !== previous_data[43:32]
                         || !ring_out_data[46]) begin
                fail("answer header wrong");
            end
        end
        previous_valid = ring_in_valid;
        previous_reset = ring_rst;
        previous_data  = ring_in_data;
        reset_seen     = reset_seen || ring_rst;
    end

    function automatic logic [63:0] make_beat(input logic [7:0] node, input logic [7:0] address, input bit write,
                                              input logic [31:0] value);
        logic [63:0] beat;
        beat = {$urandom, $urandom};
        beat[63:56] = node;
        beat[55:48] = address;
        beat[47]    = write;
        beat[46]    = 1'b0;
        beat[31:0]  = value;
        return beat;
    endfunction

    // consecutive beats, one answer each
    task automatic send(input logic [63:0] beats [$], output logic [63:0] replies [$]);
        answers.delete();
        foreach (beats[k]) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= beats[k];
            @(posedge ring_clk);
        end
        ring_in_valid <= 1'b0;
        ring_in_data  <= {$urandom, $urandom};
        repeat (2) @(posedge ring_clk);
        replies = answers;
        if (replies.size() != beats.size())
            fail($sformatf("%0d answers for %0d beats", replies.size(), beats.size()));
    endtask

    task automatic access(input logic [7:0] address, input bit write, input logic [31:0] value,
                          output logic [1:0] status, output logic [31:0] data);
        logic [63:0] beats [$];
        logic [63:0] replies [$];
        beats.push_back(make_beat(NODE_ID, address, write, value));
        send(beats, replies);
        status = replies[0][45:44];
        data   = replies[0][31:0];
    endtask

    // a write the node accepts, resent on retry
    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        logic [1:0]  status;
        logic [31:0] data;
        int          tries = 0;
        case (address)
            GAIN: legal.push_back({value[7:0], model_offset});
            OFFSET: legal.push_back({model_gain, value});
            default: ;
        endcase
        do begin
            access(address, 1'b1, value, status, data);
            tries++;
        end while (status == 2'd1 && tries < 50);
        if (status != 2'd0)
            fail($sformatf("write to %h answered %0d", address, status));
        if (data !== value)
            fail("write answer changed the data");
        case (address)
            GAIN: model_gain = value[7:0];
            OFFSET: model_offset = value;
            default: if (address >= TEMPLATE_DATA0 && address < TEMPLATE_DATA0 + 4) model_template[2'(address - TEMPLATE_DATA0)] = value;
        endcase
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] expected_status);
        logic [1:0]  status;
        logic [31:0] data;
        access(address, 1'b0, 32'($urandom), status, data);
        if (status !== expected_status || data !== value)
            fail($sformatf("read of %h gave status %0d data %h, expected %0d %h", address, status, data, expected_status, value));
    endtask

    task automatic wait_idle();
        logic [1:0]  status;
        logic [31:0] data;
        int          limit = 200;
        do begin
            access(STATUS, 1'b0, 32'd0, status, data);
            limit--;
        end while (data[1:0] != 2'b00 && limit > 0);
        if (limit == 0)
            fail("crossings stay busy");
    endtask

    task automatic expect_core_config(input logic [7:0] gain, input logic [31:0] offset);
        repeat (3) @(posedge ring_clk);
        if (!config_ready || config_gain !== gain || config_offset !== offset)
            fail($sformatf("core configuration %h %h ready %b, expected %h %h", config_gain, config_offset, config_ready,
                           gain, offset));
    endtask

    task automatic framing_errors(input int count);
        for (int k = 0; k < count; k++) begin
            @(posedge clk);
            framing_error <= 1'b1;
            @(posedge clk);
            framing_error <= 1'b0;
            repeat ($urandom % 3) @(posedge clk);
        end
    endtask

    task automatic stage_template(output logic [127:0] staged);
        for (int k = 0; k < 4; k++) begin
            write_register(TEMPLATE_DATA0 + 8'(k), $urandom);
        end
        staged = {model_template[3], model_template[2], model_template[1], model_template[0]};
    endtask

    task automatic core_reset(input int cycles);
        @(posedge clk);
        rst <= 1'b1;
        repeat (cycles) @(posedge clk);
        rst <= 1'b0;
    endtask

    task automatic ring_reset(input int cycles);
        ring_rst <= 1'b1;
        for (int k = 0; k < cycles; k++) begin
            ring_in_valid <= 1'b1;
            ring_in_data  <= make_beat(NODE_ID, (k % 2 == 1) ? GAIN : TEMPLATE_WRITE, 1'b1, 32'h77);
            @(posedge ring_clk);
        end
        ring_in_valid <= 1'b0;
        ring_rst      <= 1'b0;
        model_gain     = 8'h10;
        model_offset   = '0;
        model_template = '{default: '0};
        @(posedge ring_clk);
    endtask

    initial begin
        logic [63:0]  beats [$];
        logic [63:0]  replies [$];
        logic [127:0] staged;
        logic [1:0]   status;
        logic [31:0]  data;
        int           busy_cycles;
        int           framing_count;
        logic [7:0]   read_only [5];
        logic [63:0]  beat;
        logic [5:0]   number;

        framing_count = 0;
        read_only     = '{ID, STATUS, FRAMING_ERRORS, 8'h03, 8'h80};

        // both resets, then the reset configuration reaches the core
        repeat (4) @(posedge ring_clk);
        fork
            ring_rst <= 1'b0;
            begin
                repeat (2) @(posedge clk);
                rst <= 1'b0;
            end
        join
        @(posedge clk);
        if (config_ready || !cross_copy_request)
            fail("config_ready before a configuration arrived");
        repeat (15) @(posedge ring_clk);
        expect_core_config(8'h10, 32'd0);

        // identification and unknown addresses
        expect_read(ID, {8'h48, 8'(TAPS), NODE_ID, 8'h01}, 2'd0);
        expect_read(8'h03, 32'd0, 2'd2);
        expect_read(8'h0B, 32'd0, 2'd2);
        expect_read(8'hFF, 32'd0, 2'd2);
        expect_read(TEMPLATE_WRITE, 32'd0, 2'd2);
        expect_read(GAIN, 32'h10, 2'd0);
        expect_read(OFFSET, 32'd0, 2'd0);
        expect_read(STATUS, 32'd0, 2'd0);
        expect_read(FRAMING_ERRORS, 32'd0, 2'd0);
        for (int k = 0; k < 4; k++)
            expect_read(TEMPLATE_DATA0 + 8'(k), 32'd0, 2'd0);
        foreach (read_only[k]) begin
            access(read_only[k], 1'b1, 32'h1234, status, data);
            if (status !== 2'd2 || data !== 32'h1234)
                fail($sformatf("write to read-only %h answered %0d", read_only[k], status));
        end

        // beats for other nodes, done beats and ours, back to back
        beats.delete();
        for (int k = 0; k < 40; k++) begin
            case ($urandom % 4)
                0: begin
                    beat = make_beat(8'($urandom), 8'($urandom), 1'($urandom), $urandom);
                    if (beat[63:56] == NODE_ID)
                        beat[63:56] = 8'h12;
                end
                1: begin
                    beat = make_beat(NODE_ID, GAIN, 1'b1, $urandom);
                    beat[46] = 1'b1;
                end
                2: beat = make_beat(NODE_ID, ID, 1'b0, $urandom);
                default: beat = make_beat(NODE_ID, 8'h05, 1'b0, $urandom);
            endcase
            beats.push_back(beat);
        end
        send(beats, replies);
        foreach (beats[k])
            if (beats[k][63:56] == NODE_ID && !beats[k][46] && replies[k][45:44] != 2'd0)
                fail("back-to-back read not answered");
        expect_read(GAIN, 32'h10, 2'd0);

        // write then read in consecutive cycles
        beats.delete();
        beats.push_back(make_beat(NODE_ID, 8'h05, 1'b1, 32'hCAFE0001));
        beats.push_back(make_beat(NODE_ID, 8'h05, 1'b0, 32'd0));
        beats.push_back(make_beat(NODE_ID, 8'h05, 1'b1, 32'hCAFE0002));
        beats.push_back(make_beat(NODE_ID, 8'h05, 1'b0, 32'd0));
        send(beats, replies);
        if (replies[1][31:0] !== 32'hCAFE0001 || replies[3][31:0] !== 32'hCAFE0002)
            fail("a read after a write did not return the new value");
        model_template[1] = 32'hCAFE0002;

        // configuration, retry while busy, busy time
        beats.delete();
        beats.push_back(make_beat(NODE_ID, GAIN, 1'b1, 32'h2A));
        beats.push_back(make_beat(NODE_ID, OFFSET, 1'b1, 32'h1234_5678));
        for (int k = 0; k < 20; k++)
            beats.push_back(make_beat(NODE_ID, STATUS, 1'b0, 32'd0));
        legal.push_back({8'h2A, model_offset});
        send(beats, replies);
        if (replies[0][45:44] != 2'd0 || replies[1][45:44] != 2'd1)
            fail("second configuration write not answered retry");
        model_gain = 8'h2A;
        busy_cycles = 1;
        for (int k = 2; k < 22; k++)
            if (replies[k][0])
                busy_cycles = k;
        if (busy_cycles > 12 || !replies[2][0])
            fail($sformatf("configuration crossing busy for %0d cycles", busy_cycles));
        $display("configuration crossing busy for %0d ring cycles", busy_cycles);
        expect_read(OFFSET, 32'd0, 2'd0);
        expect_core_config(8'h2A, 32'd0);
        write_register(OFFSET, 32'h1234_5678);
        wait_idle();
        expect_core_config(8'h2A, 32'h1234_5678);

        // template transfer, the staging registers rewritten at once, retry while busy
        for (int t = 0; t < 6; t++) begin
            number = 6'($urandom);
            sequencer_delay = $urandom % 8;
            stage_template(staged);
            beats.delete();
            beats.push_back(make_beat(NODE_ID, TEMPLATE_WRITE, 1'b1, {26'($urandom), number}));
            beats.push_back(make_beat(NODE_ID, TEMPLATE_DATA0, 1'b1, 32'hDEAD_BEEF));
            beats.push_back(make_beat(NODE_ID, TEMPLATE_WRITE, 1'b1, 32'd3));
            beats.push_back(make_beat(NODE_ID, STATUS, 1'b0, 32'd0));
            send(beats, replies);
            model_template[0] = 32'hDEAD_BEEF;
            if (replies[0][45:44] != 2'd0 || replies[1][45:44] != 2'd0 || replies[2][45:44] != 2'd1 || replies[3][1] != 1'b1)
                fail("template write, staging write or retry answered wrong");
            wait_idle();
            if ({memory[2 * number + 1], memory[2 * number]} !== staged)
                fail($sformatf("template %0d written as %h, expected %h", number, {memory[2 * number + 1], memory[2 * number]}, staged));
        end
        if (writes != 6)
            fail($sformatf("%0d template writes for 6 transfers", writes));

        // framing errors, published continuously
        framing_errors(37);
        framing_count += 37;
        repeat (200) @(posedge ring_clk);
        expect_read(FRAMING_ERRORS, framing_count, 2'd0);

        // ring reset alone: reset values reach the core, the core keeps counting
        ring_reset(3);
        expect_read(GAIN, 32'h10, 2'd0);
        expect_read(TEMPLATE_DATA0, 32'd0, 2'd0);
        wait_idle();
        expect_core_config(8'h10, 32'd0);
        expect_read(FRAMING_ERRORS, framing_count, 2'd0);

        // ring reset at every point of a configuration crossing
        for (int t = 0; t < 10; t++) begin
            write_register(GAIN, 32'h66 + t);
            repeat (t) @(posedge ring_clk);
            ring_reset(3);
            wait_idle();
            expect_core_config(8'h10, 32'd0);
        end

        // ring reset during a template crossing, the core does not see a torn template
        for (int t = 0; t < 2; t++) begin
            sequencer_delay = (t == 0) ? 200 : 25;
            stage_template(staged);
            memory[18] = '0;
            memory[19] = '0;
            writes = 0;
            write_register(TEMPLATE_WRITE, 32'd9);
            ring_reset(3);
            wait_idle();
            repeat (10) @(posedge ring_clk);
            $display("template writes with a ring reset %0s the write: %0d", (t == 0) ? "ahead of" : "during", writes);
            if ((t == 0 && writes != 0) || writes > 1 || (writes == 1 && {memory[19], memory[18]} !== staged))
                fail("template torn, written twice or written after its request was withdrawn");
        end

        // core reset alone: config_ready falls, the core asks for a copy
        write_register(GAIN, 32'hA5);
        write_register(OFFSET, 32'hFFFF_0001);
        wait_idle();
        expect_core_config(8'hA5, 32'hFFFF_0001);
        core_reset(4);
        @(posedge clk);
        if (config_ready || !cross_copy_request)
            fail("config_ready after a core reset");
        repeat (20) @(posedge ring_clk);
        expect_core_config(8'hA5, 32'hFFFF_0001);
        expect_read(GAIN, 32'hA5, 2'd0);
        framing_count = 0;
        repeat (200) @(posedge ring_clk);
        expect_read(FRAMING_ERRORS, 32'd0, 2'd0);

        // core reset in the middle of a template write, written again whole
        for (int t = 0; t < 3; t++) begin
            sequencer_delay = 6 + t;
            stage_template(staged);
            memory[40] = '0;
            memory[41] = '0;
            writes = 0;
            request_rises = 0;
            fork
                write_register(TEMPLATE_WRITE, 32'd20);
                begin
                    @(posedge template_request);
                    repeat (4 + 3 * t) @(posedge clk);
                    core_reset(4);
                end
            join
            wait_idle();
            $display("core reset after %0d cycles: %0d requests, %0d writes", 4 + 3 * t, request_rises, writes);
            if ({memory[41], memory[40]} !== staged || writes < 1)
                fail("template not written again whole after a core reset");
            expect_core_config(8'hA5, 32'hFFFF_0001);
        end

        // saturating count, published across a core reset in between
        framing_errors(5);
        core_reset(5);
        repeat (200) @(posedge ring_clk);
        expect_read(FRAMING_ERRORS, 32'd0, 2'd0);
        @(posedge clk);
        framing_error <= 1'b1;
        repeat (65540) @(posedge clk);
        framing_error <= 1'b0;
        repeat (200) @(posedge ring_clk);
        expect_read(FRAMING_ERRORS, 32'hFFFF, 2'd0);

        if (forwarded < 10)
            fail("too few forwarded beats checked");
        if (errors == 0)
            $display("PASS: hpu_ring_tb");
        else
            $display("FAIL: hpu_ring_tb, %0d errors", errors);
        if (errors != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: hpu_ring_tb, time-out");
        $fatal(1);
    end

endmodule
