module pair_stream_property #(
    parameter bit ASSUME = 1'b0
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       valid,
    input  wire       last,
    output reg        open,
    output reg  [6:0] since_last
);

    localparam IDLE_CYCLES = 8;
    localparam SPACING = 100;

    // cycles since the last pair of a histogram
    always @(posedge clk) begin
        open <= !rst && valid && !last;
        if (rst)
            since_last <= 7'd127;
        else if (valid && last)
            since_last <= 7'd0;
        else if (since_last != 7'd127)
            since_last <= since_last + 7'd1;
    end

    // pairs of a histogram are contiguous and end with last, which is followed by IDLE_CYCLES
    // cycles without a pair and by no other last for SPACING cycles
    wire contiguous = !open || valid;
    wire idle = since_last >= IDLE_CYCLES || !valid;
    wire spaced = !(valid && last) || since_last >= SPACING;
    wire holds = contiguous && idle && spaced;

    generate
        if (ASSUME) begin : assumed
            always @(*)
                if (!rst)
                    assume (holds);
        end else begin : asserted
            always @(*)
                if (!rst)
                    pair_stream: assert (holds);
        end
    endgenerate

endmodule
