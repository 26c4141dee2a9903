module lse_resolve (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              c_valid,
    input        [1:0] c_type,
    input              c_close,
    input              c_kind,
    input              c_way,
    input       [29:0] c_tag,
    input        [6:0] c_index0,
    input        [6:0] c_index1,
    input       [31:0] c_stamp,
    input        [5:0] c_service,
    input              c_epoch,
    input        [2:0] c_index,
    input        [7:0] c_slot_valid,
    input        [7:0] c_slot_match,
    input        [7:0] c_slot_expired,
    input      [255:0] c_slot_stamp,
    input       [62:0] c_victim,
    input              c_cand_match,
    input              c_cand_expired,
    input        [7:0] c_stash_match,
    input        [7:0] c_stash_expired,
    input        [7:0] c_stash_bucket0,
    input        [7:0] c_stash_bucket1,
    input        [7:0] stash_valid,
    input      [503:0] stash_entries,
    input              stash_full,
    input              stash_reclaim,
    output reg   [7:0] wr_enable,
    output reg   [6:0] wr_row0,
    output reg   [6:0] wr_row1,
    output reg  [63:0] wr_word,
    output       [7:0] stash_clear,
    output             stash_insert,
    output      [62:0] stash_insert_entry,
    output       [6:0] stash_insert_index0,
    output       [6:0] stash_insert_index1,
    output             trigger,
    output       [2:0] restart_index,
    output reg         chain_active,
    output reg         chain_issue,
    output reg         chain_way,
    output reg   [6:0] chain_row,
    output reg  [31:0] chain_stamp,
    output             chain_last,
    output reg   [1:0] pointer,
    output reg         clearing,
    output reg         d_event,
    output reg         d_sample,
    output reg         d_marker,
    output reg   [1:0] d_slice,
    output reg         d_kind,
    output reg   [3:0] d_service,
    output reg         d_epoch,
    output reg  [31:0] d_stamp,
    output reg  [31:0] d_opened,
    output reg         d_duplicate,
    output reg         d_drop,
    output reg         d_unmatched,
    output reg   [4:0] d_reclaim,
    output reg         d_displace,
    output       [3:0] returned
);

    localparam TYPE_EVENT  = 2'd0;
    localparam TYPE_SCRUB  = 2'd1;
    localparam TYPE_MARKER = 2'd2;
    localparam TYPE_CHAIN  = 2'd3;

    reg        wr_from_stash;
    reg  [2:0] wr_stash_index;
    reg [62:0] carry;
    reg  [1:0] chain_step;
    reg  [6:0] clear_row;

    wire is_event  = c_valid & (c_type == TYPE_EVENT);
    wire is_scrub  = c_valid & (c_type == TYPE_SCRUB);
    wire is_marker = c_valid & (c_type == TYPE_MARKER);
    wire is_chain  = c_valid & (c_type == TYPE_CHAIN);

    // slots rewritten by the previous operation, whose write is still in the write register
    wire [7:0] previous = {wr_enable[7:4] & {4{wr_row1 == c_index1}}, wr_enable[3:0] & {4{wr_row0 == c_index0}}};

    wire written_valid   = wr_word[63];
    wire written_match   = written_valid & (wr_from_stash ? c_stash_match[wr_stash_index] : c_cand_match);
    wire written_expired = written_valid & (wr_from_stash ? c_stash_expired[wr_stash_index] : c_cand_expired);

    wire [7:0] slot_valid   = (previous & {8{written_valid}}) | (~previous & c_slot_valid);
    wire [7:0] slot_match   = (previous & {8{written_match}}) | (~previous & c_slot_match);
    wire [7:0] slot_expired = (previous & {8{written_expired}}) | (~previous & c_slot_expired);

    // the stash holds every change up to the previous operation, which can only have cleared entries
    wire [7:0] stash_match   = c_stash_match & stash_valid;
    wire [7:0] stash_expired = c_stash_expired & stash_valid;

    // priority selects
    wire [7:0] free        = ~slot_valid | slot_expired;
    wire [7:0] first_free  = free & (~free + 8'd1);
    wire [7:0] first_hit   = slot_match & (~slot_match + 8'd1);
    wire [7:0] first_stash = stash_match & (~stash_match + 8'd1);
    wire       any_free    = |free;
    wire       table_found = |slot_match;
    wire       stash_found = |stash_match;
    wire       found       = table_found | stash_found;

    // stash entry that moves into a slot freed by a closing event
    wire [7:0] bucket_entries = (|first_hit[7:4] ? c_stash_bucket1 : c_stash_bucket0) & stash_valid & ~c_stash_expired;
    wire [7:0] move           = bucket_entries & (~bucket_entries + 8'd1);
    wire       moving         = |bucket_entries;

    // one stash read serves both the moved entry and the opening time of a stash hit
    wire [7:0] stash_pick = table_found ? move : first_stash;

    reg [62:0] stash_selected;
    reg [31:0] slot_opened;
    reg  [2:0] move_index;
    integer n;

    always @(*) begin
        stash_selected = 63'd0;
        slot_opened = 32'd0;
        move_index = 3'd0;
        for (n = 0; n < 8; n = n + 1) begin
            stash_selected = stash_selected | ({63{stash_pick[n]}} & stash_entries[63*n +: 63]);
            slot_opened = slot_opened | ({32{first_hit[n]}} & c_slot_stamp[32*n +: 32]);
            move_index = move_index | ({3{move[n]}} & n[2:0]);
        end
    end

    wire [31:0] table_opened = |(first_hit & previous) ? wr_word[31:0] : slot_opened;

    // victim at the rotating pointer
    wire [7:0] victim_slot = 8'd1 << {c_way, pointer};
    wire [62:0] victim     = |(previous & victim_slot) ? wr_word[62:0] : c_victim;
    wire [6:0]  victim_alternate;

    lse_alternate u_alternate (
        .tag      (victim[61:32]),
        .index    (c_index0),
        .alternate(victim_alternate)
    );

    // chain step in one way
    wire [3:0] way_free    = c_way ? free[7:4] : free[3:0];
    wire [3:0] way_expired = c_way ? slot_expired[7:4] : slot_expired[3:0];
    wire [3:0] step_place  = way_free & (~way_free + 4'd1);
    wire       step_found  = |way_free;
    wire [3:0] step_slot   = step_found ? step_place : (4'd1 << pointer);
    wire       step_last   = chain_step == 2'd3;
    wire       chain_end   = is_chain & (step_found | step_last);

    // outcome
    wire opening   = is_event & ~c_close;
    wire closing   = is_event & c_close;
    wire duplicate = opening & found;
    wire insert    = opening & ~found & any_free;
    wire displace  = opening & ~found & ~any_free & ~stash_full;
    wire drop      = opening & ~found & ~any_free & stash_full;
    wire sample    = closing & found;
    wire unmatched = closing & ~found;
    wire freeing   = closing & table_found;
    wire move_back = freeing & moving;

    assign trigger       = displace;
    assign restart_index = c_index + 3'd1;

    wire [63:0] new_entry = {1'b1, c_kind, c_tag, c_stamp};

    reg  [7:0] next_enable;
    reg [63:0] next_word;

    always @(*) begin
        next_enable = 8'd0;
        next_word = 64'd0;
        if (clearing) begin
            next_enable = 8'hff;
        end else if (insert) begin
            next_enable = first_free;
            next_word = new_entry;
        end else if (displace) begin
            next_enable = {4'd0, 4'd1 << pointer};
            next_word = new_entry;
        end else if (freeing) begin
            next_enable = first_hit;
            next_word = move_back ? {1'b1, stash_selected} : 64'd0;
        end else if (is_scrub) begin
            next_enable = slot_expired;
        end else if (is_chain) begin
            next_enable = c_way ? {step_slot, 4'd0} : {4'd0, step_slot};
            next_word = {1'b1, carry};
        end
    end

    function [4:0] ones;
        input [7:0] bits;
        integer i;
        begin
            ones = 5'd0;
            for (i = 0; i < 8; i = i + 1)
                ones = ones + {4'd0, bits[i]};
        end
    endfunction

    wire [4:0] reclaim = is_scrub ? ones(slot_expired) + ones(stash_expired) :
                         {4'd0, (insert & |(first_free & slot_expired)) | (is_chain & step_found & |(step_place & way_expired))
                                | (stash_insert & stash_reclaim)};

    // stash changes, applied at the same edge as the write register
    assign stash_clear = move_back ? move :
                         (closing & ~table_found) ? first_stash :
                         is_scrub ? stash_expired : 8'd0;

    assign stash_insert        = is_chain & ~step_found & step_last;
    assign chain_last          = is_chain & step_last;
    assign stash_insert_entry  = victim;
    assign stash_insert_index0 = c_way ? victim_alternate : c_index0;
    assign stash_insert_index1 = c_way ? c_index0 : victim_alternate;

    // write register
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_enable <= 8'd0;
            wr_word <= 64'd0;
            wr_from_stash <= 1'b0;
        end else begin
            wr_enable <= next_enable;
            wr_word <= next_word;
            wr_from_stash <= move_back;
        end
    end

    always @(posedge clk) begin
        wr_row0 <= clearing ? clear_row : c_index0;
        wr_row1 <= clearing ? clear_row : c_index1;
        wr_stash_index <= move_index;
    end

    // table clear after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_row <= 7'd0;
        end else if (clearing) begin
            clear_row <= clear_row + 7'd1;
            if (clear_row == 7'd127)
                clearing <= 1'b0;
        end
    end

    // displacement chain
    always @(posedge clk) begin
        if (!rst_n) begin
            chain_active <= 1'b0;
            chain_issue <= 1'b0;
            pointer <= 2'd0;
        end else begin
            chain_issue <= displace | (is_chain & ~chain_end);
            if (displace)
                chain_active <= 1'b1;
            else if (chain_end)
                chain_active <= 1'b0;
            if (is_chain)
                pointer <= pointer + 2'd1;
        end
    end

    // The chain registers load only on a displacement or a chain step. Their gate opens for
    // every opening event instead, because the displacement decision comes from the table
    // compare and would be too late for the gate's enable.
    wire chain_clk;

    lse_clock_gate u_gate_chain (
        .clk    (clk),
        .enable (is_chain | opening),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        if (displace) begin
            carry <= victim;
            chain_way <= 1'b1;
            chain_row <= victim_alternate;
            chain_step <= 2'd0;
            chain_stamp <= c_stamp;
        end else if (is_chain) begin
            carry <= victim;
            chain_way <= ~c_way;
            chain_row <= victim_alternate;
            chain_step <= chain_step + 2'd1;
        end
    end

    // decision register
    always @(posedge clk) begin
        if (!rst_n) begin
            d_event <= 1'b0;
            d_sample <= 1'b0;
            d_marker <= 1'b0;
            d_duplicate <= 1'b0;
            d_drop <= 1'b0;
            d_unmatched <= 1'b0;
            d_reclaim <= 5'd0;
            d_displace <= 1'b0;
        end else begin
            d_event <= is_event;
            d_sample <= sample;
            d_marker <= is_marker;
            d_duplicate <= duplicate;
            d_drop <= drop;
            d_unmatched <= unmatched;
            d_reclaim <= reclaim;
            d_displace <= is_chain;
        end
    end

    always @(posedge clk) begin
        d_slice <= c_service[5:4];
        d_kind <= c_kind;
        d_service <= c_service[3:0];
        d_epoch <= c_epoch;
        d_stamp <= c_stamp;
        d_opened <= table_found ? table_opened : stash_selected[31:0];
    end

    assign returned = {4{d_event & ~d_sample}} & (4'd1 << d_slice);

endmodule
