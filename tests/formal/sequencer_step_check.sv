module sequencer_step_check (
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

    `define SEQUENCER_PORTS(prefix) \
        .clk              (clk), \
        .rst              (rst), \
        .full_valid       (full_valid), \
        .full_bank        (full_bank), \
        .full_zone        (full_zone), \
        .full_shots       (full_shots), \
        .full_template    (full_template), \
        .read_data        (read_data), \
        .config_gain      (config_gain), \
        .config_offset    (config_offset), \
        .config_limit_tag (config_limit_tag), \
        .template_request (template_request), \
        .template_number  (template_number), \
        .template_data    (template_data), \
        .credit_unused    (credit_unused), \
        .credit_pop       (credit_pop), \
        .start            (prefix``_start), \
        .release_bank     (prefix``_release_bank), \
        .read_enable      (prefix``_read_enable), \
        .read_bank        (prefix``_read_bank), \
        .read_address     (prefix``_read_address), \
        .template_done    (prefix``_template_done), \
        .pair_valid       (prefix``_pair_valid), \
        .pair_first       (prefix``_pair_first), \
        .pair_last        (prefix``_pair_last), \
        .pair_bins        (prefix``_pair_bins), \
        .pair_shots       (prefix``_pair_shots), \
        .pair_zone        (prefix``_pair_zone), \
        .pair_gain        (prefix``_pair_gain), \
        .pair_offset      (prefix``_pair_offset), \
        .pair_limit_tag   (prefix``_pair_limit_tag), \
        .pair_template    (prefix``_pair_template)

    `define OUTPUTS(prefix) \
        wire         prefix``_start; \
        wire         prefix``_release_bank; \
        wire         prefix``_read_enable; \
        wire [1:0]   prefix``_read_bank; \
        wire [7:0]   prefix``_read_address; \
        wire         prefix``_template_done; \
        wire         prefix``_pair_valid; \
        wire         prefix``_pair_first; \
        wire         prefix``_pair_last; \
        wire [31:0]  prefix``_pair_bins; \
        wire [15:0]  prefix``_pair_shots; \
        wire [15:0]  prefix``_pair_zone; \
        wire [7:0]   prefix``_pair_gain; \
        wire [31:0]  prefix``_pair_offset; \
        wire [1:0]   prefix``_pair_limit_tag; \
        wire [127:0] prefix``_pair_template;

    `OUTPUTS(released)
    `OUTPUTS(mutant)

    hpu_sequencer u_released (`SEQUENCER_PORTS(released));
    hpu_sequencer_mutant u_mutant (`SEQUENCER_PORTS(mutant));

    // The template memory is cut out. Both copies read the same free data, which is sound
    // because they are asserted below to access it alike.
    always @(*)
        assume (u_mutant.template_word == u_released.template_word);

    // the first cycle is a reset, and both copies start from the same state
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    `define SAME(name) (u_mutant.name == u_released.name)

    wire same_control = `SAME(running) && `SAME(credits) && `SAME(write_state) &&
                        `SAME(template_select) && `SAME(upper_bins) &&
                        (!u_released.running || `SAME(step));

    always @(*) begin
        assume (rst == !started);
        if (!started)
            assume (same_control && `SAME(step) && `SAME(read_address) && `SAME(start) &&
                    `SAME(read_enable) && `SAME(release_bank) && `SAME(read_bank) &&
                    `SAME(template_done) && `SAME(pair_valid) && `SAME(pair_first) &&
                    `SAME(pair_last) && `SAME(pair_bins) && `SAME(pair_shots) &&
                    `SAME(pair_zone) && `SAME(pair_gain) && `SAME(pair_offset) &&
                    `SAME(pair_limit_tag) && `SAME(pair_template));
    end

    // every output but the bank read address while no bank is read, and the template memory's
    // pins whenever it is enabled
    wire same_outputs = mutant_start == released_start &&
                        mutant_release_bank == released_release_bank &&
                        mutant_read_enable == released_read_enable &&
                        mutant_read_bank == released_read_bank &&
                        (!released_read_enable || mutant_read_address == released_read_address) &&
                        mutant_template_done == released_template_done &&
                        mutant_pair_valid == released_pair_valid &&
                        mutant_pair_first == released_pair_first &&
                        mutant_pair_last == released_pair_last &&
                        mutant_pair_bins == released_pair_bins &&
                        mutant_pair_shots == released_pair_shots &&
                        mutant_pair_zone == released_pair_zone &&
                        mutant_pair_gain == released_pair_gain &&
                        mutant_pair_offset == released_pair_offset &&
                        mutant_pair_limit_tag == released_pair_limit_tag &&
                        mutant_pair_template == released_pair_template;

    wire same_template_pins = `SAME(u_template.chip_enable) &&
                              (!u_released.u_template.chip_enable ||
                               (`SAME(u_template.write_enable) && `SAME(u_template.address) &&
                                `SAME(u_template.write_data)));

    always @(*)
        if (started)
            same_sequencer: assert (same_control && same_outputs && same_template_pins);

endmodule

// template memory without contents: its read data is free
module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);
endmodule
