s/^module hpu_sequencer /module hpu_sequencer_mutant /
/^ *end else if (running) begin$/i\
            end else if (!running) begin\
                step <= step ^ 10'd2;
