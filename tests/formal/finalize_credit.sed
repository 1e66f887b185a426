s/if (keep\[rank\]) begin/if (keep[rank] || rank == 2'd3) begin/
