module hpu_passthrough_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [255:0] img_in_data;
    reg          img_in_valid;
    reg          scan_en;
    wire [255:0] img_out_data;
    wire         img_out_valid;

    hpu_passthrough dut (
        .clk           (clk),
        .scan_en       (scan_en),
        .img_in_data   (img_in_data),
        .img_in_valid  (img_in_valid),
        .img_out_data  (img_out_data),
        .img_out_valid (img_out_valid)
    );

    integer errors = 0;
    integer checked = 0;

    // reference stages: a stage loads when the valid beside it is high, or in scan
    logic [255:0] model_data [1:3];
    logic         model_valid [1:3];
    bit           model_known [1:3];

    integer valid_percent = 50;

    always @(posedge clk) begin
        if (model_known[3]) begin
            checked++;
            if (img_out_valid !== model_valid[3] || img_out_data !== model_data[3]) begin
                errors++;
                $display("ERROR at %0t: out %b %h, expected %b %h", $time, img_out_valid, img_out_data,
                         model_valid[3], model_data[3]);
            end
        end

        if (model_valid[2] || scan_en) begin
            model_data[3] = model_data[2];
            model_known[3] = model_known[2];
        end
        if (model_valid[1] || scan_en) begin
            model_data[2] = model_data[1];
            model_known[2] = model_known[1];
        end
        if (img_in_valid || scan_en) begin
            model_data[1] = img_in_data;
            model_known[1] = 1;
        end
        model_valid[3] = model_valid[2];
        model_valid[2] = model_valid[1];
        model_valid[1] = img_in_valid;

        img_in_valid <= $urandom_range(0, 99) < valid_percent;
        img_in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    initial begin
        for (int k = 1; k <= 3; k++) begin
            model_valid[k] = 1'b0;
            model_known[k] = 0;
        end
        scan_en = 1'b0;
        img_in_valid = 1'b0;
        img_in_data = '0;

        repeat (2000) @(posedge clk);

        // long idle stretches, the data must hold
        valid_percent = 3;
        repeat (2000) @(posedge clk);
        valid_percent = 100;
        repeat (200) @(posedge clk);

        // scan enable opens every gate
        valid_percent = 20;
        @(negedge clk) scan_en = 1'b1;
        repeat (200) @(posedge clk);
        @(negedge clk) scan_en = 1'b0;
        repeat (500) @(posedge clk);

        $display("hpu_passthrough_tb: %0d cycles checked", checked);
        if (errors == 0 && checked > 4000)
            $display("PASS");
        else
            $fatal(1, "FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
