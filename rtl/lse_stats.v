module lse_stats (
    input          clk,
    input          rst_n,
    input          st_marker,
    input          st_event,
    input          st_sample,
    input          st_duplicate,
    input          st_drop,
    input          st_unmatched,
    input  [4:0]   st_reclaim,
    input          st_displace,
    input          overrun,
    input  [3:0]   stash_count,
    output         header_load,
    output [255:0] header
);

    reg [31:0] events;
    reg [31:0] samples;
    reg [31:0] duplicates;
    reg [31:0] drops;
    reg [31:0] unmatched;
    reg [31:0] reclaims;
    reg [15:0] displacements;
    reg [7:0]  overruns;
    reg [31:0] ending_epoch;

    reg [255:0] snapshot;
    reg         snapshot_load;

    // per-epoch counters
    always @(posedge clk) begin
        if (!rst_n || st_marker) begin
            events        <= 32'd0;
            samples       <= 32'd0;
            duplicates    <= 32'd0;
            drops         <= 32'd0;
            unmatched     <= 32'd0;
            reclaims      <= 32'd0;
            displacements <= 16'd0;
        end else begin
            events     <= events + st_event;
            samples    <= samples + st_sample;
            duplicates <= duplicates + st_duplicate;
            drops      <= drops + st_drop;
            unmatched  <= unmatched + st_unmatched;
            reclaims   <= reclaims + {27'd0, st_reclaim};
            if (st_displace && displacements != 16'hFFFF)
                displacements <= displacements + 1'b1;
        end
    end

    // an overrun pulse in the marker cycle belongs to the next epoch
    always @(posedge clk) begin
        if (!rst_n)
            overruns <= 8'd0;
        else if (st_marker)
            overruns <= {7'd0, overrun};
        else if (overrun && overruns != 8'hFF)
            overruns <= overruns + 1'b1;
    end

    // the stash changes at the end of stage C, two cycles ahead of st_marker, so the count one cycle
    // back is the last one that excludes the operation behind the marker
    reg [3:0] stash_before;

    always @(posedge clk) begin
        stash_before <= stash_count;
    end

    // header snapshot
    always @(posedge clk) begin
        if (!rst_n) begin
            ending_epoch  <= 32'd0;
            snapshot      <= 256'd0;
            snapshot_load <= 1'b0;
        end else begin
            snapshot_load <= st_marker;
            if (st_marker) begin
                ending_epoch <= ending_epoch + 1'b1;
                snapshot     <= {1'b0, 3'd0, stash_before, overruns, displacements,
                                 reclaims, unmatched, drops, duplicates, samples, events, ending_epoch};
            end
        end
    end

    assign header_load = snapshot_load;
    assign header      = snapshot;

endmodule
