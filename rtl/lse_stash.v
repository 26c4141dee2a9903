module lse_stash (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              look_kind,
    input       [29:0] look_tag,
    input       [31:0] look_stamp,
    input       [31:0] look_limit,
    input              look_wrapped,
    input        [6:0] look_index0,
    input        [6:0] look_index1,
    output reg   [7:0] hit_match,
    output reg   [7:0] hit_expired,
    output reg   [7:0] in_bucket0,
    output reg   [7:0] in_bucket1,
    input        [7:0] clear,
    input              insert_window,
    input              insert,
    input       [62:0] insert_entry,
    input        [6:0] insert_index0,
    input        [6:0] insert_index1,
    output reg   [7:0] valid,
    output     [503:0] entries,
    output       [3:0] count,
    output             full,
    output             reclaim
);

    wire [62:0] entry  [0:7];
    wire [6:0]  index0 [0:7];
    wire [6:0]  index1 [0:7];

    // First free entry, invalid or expired at the stamp of the operation in stage C,
    // which a chain step takes from the event that started the chain. An entry written
    // at the last edge was looked up before the write, so its expiry flag is stale.
    reg  [7:0] written;
    wire [7:0] free  = ~valid | (hit_expired & ~written);
    wire [7:0] place = free & (~free + 8'd1);

    wire [7:0] match;
    wire [7:0] expired;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_entry
            wire       entry_clk;
            reg [62:0] stored_entry;
            reg [6:0]  stored_index0;
            reg [6:0]  stored_index1;

            // The gate opens in the last step of every chain, because the insert itself
            // depends on the table compare and would be too late for the gate's enable.
            lse_clock_gate u_gate (
                .clk    (clk),
                .enable (insert_window & place[j]),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .gclk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (insert) begin
                    stored_entry <= insert_entry;
                    stored_index0 <= insert_index0;
                    stored_index1 <= insert_index1;
                end
            end

            assign entry[j]  = stored_entry;
            assign index0[j] = stored_index0;
            assign index1[j] = stored_index1;

            lse_match u_match (
                .entry  ({valid[j], entry[j]}),
                .kind   (look_kind),
                .tag    (look_tag),
                .stamp  (look_stamp),
                .limit  (look_limit),
                .wrapped(look_wrapped),
                .match  (match[j]),
                .expired(expired[j])
            );

            assign entries[63*j +: 63] = entry[j];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 8'd0;
            written <= 8'd0;
        end else begin
            valid <= (valid & ~clear) | ({8{insert}} & place);
            written <= {8{insert}} & place;
        end
    end

    // lookup results, one stage behind the lookup
    integer n;

    always @(posedge clk) begin
        hit_expired <= expired;
        for (n = 0; n < 8; n = n + 1) begin
            hit_match[n] <= match[n] & (index0[n] == look_index0);
            in_bucket0[n] <= valid[n] & (index0[n] == look_index0);
            in_bucket1[n] <= valid[n] & (index1[n] == look_index1);
        end
    end

    assign count = {3'd0, valid[0]} + {3'd0, valid[1]} + {3'd0, valid[2]} + {3'd0, valid[3]}
                 + {3'd0, valid[4]} + {3'd0, valid[5]} + {3'd0, valid[6]} + {3'd0, valid[7]};
    assign full    = ~|free;
    assign reclaim = |(place & valid);

endmodule
