module lse_stats (
    input          clk,
    input          rst_n,
    input          scan_en,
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

    // per-epoch counters of every event and sample
    always @(posedge clk) begin
        if (!rst_n || st_marker) begin
            events  <= 32'd0;
            samples <= 32'd0;
        end else begin
            events  <= events + st_event;
            samples <= samples + st_sample;
        end
    end

    // counters of rare outcomes, each on its own clock gate
    wire duplicate_clk;
    wire drop_clk;
    wire unmatched_clk;
    wire reclaim_clk;
    wire displace_clk;
    wire overrun_clk;

    lse_clock_gate u_gate_duplicates (
        .clk    (clk),
        .enable (st_marker | st_duplicate),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (duplicate_clk)
    );

    lse_clock_gate u_gate_drops (
        .clk    (clk),
        .enable (st_marker | st_drop),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (drop_clk)
    );

    lse_clock_gate u_gate_unmatched (
        .clk    (clk),
        .enable (st_marker | st_unmatched),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (unmatched_clk)
    );

    lse_clock_gate u_gate_reclaims (
        .clk    (clk),
        .enable (st_marker | (st_reclaim != 5'd0)),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (reclaim_clk)
    );

    lse_clock_gate u_gate_displacements (
        .clk    (clk),
        .enable (st_marker | st_displace),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (displace_clk)
    );

    lse_clock_gate u_gate_overruns (
        .clk    (clk),
        .enable (st_marker | overrun),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (overrun_clk)
    );

    always @(posedge duplicate_clk) begin
        if (!rst_n || st_marker)
            duplicates <= 32'd0;
        else
            duplicates <= duplicates + 32'd1;
    end

    always @(posedge drop_clk) begin
        if (!rst_n || st_marker)
            drops <= 32'd0;
        else
            drops <= drops + 32'd1;
    end

    always @(posedge unmatched_clk) begin
        if (!rst_n || st_marker)
            unmatched <= 32'd0;
        else
            unmatched <= unmatched + 32'd1;
    end

    always @(posedge reclaim_clk) begin
        if (!rst_n || st_marker)
            reclaims <= 32'd0;
        else
            reclaims <= reclaims + {27'd0, st_reclaim};
    end

    // saturating
    always @(posedge displace_clk) begin
        if (!rst_n || st_marker)
            displacements <= 16'd0;
        else
            displacements <= displacements + {15'd0, displacements != 16'hFFFF};
    end

    // saturating, and an overrun pulse in the marker cycle belongs to the next epoch
    always @(posedge overrun_clk) begin
        if (!rst_n)
            overruns <= 8'd0;
        else if (st_marker)
            overruns <= {7'd0, overrun};
        else
            overruns <= overruns + {7'd0, overruns != 8'hFF};
    end

    // the stash changes at the end of stage C, two cycles ahead of st_marker, so the count one cycle
    // back is the last one that excludes the operation behind the marker
    reg [3:0] stash_before;

    always @(posedge clk) begin
        stash_before <= stash_count;
    end

    // header snapshot
    always @(posedge clk) begin
        if (!rst_n)
            snapshot_load <= 1'b0;
        else
            snapshot_load <= st_marker;
    end

    wire snapshot_clk;

    lse_clock_gate u_gate_snapshot (
        .clk    (clk),
        .enable (st_marker),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (!rst_n) begin
            ending_epoch <= 32'd0;
            snapshot     <= 256'd0;
        end else begin
            ending_epoch <= ending_epoch + 1'b1;
            snapshot     <= {1'b0, 3'd0, stash_before, overruns, displacements,
                             reclaims, unmatched, drops, duplicates, samples, events, ending_epoch};
        end
    end

    assign header_load = snapshot_load;
    assign header      = snapshot;

endmodule
