module lse_pipe (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          evt_valid,
    output         evt_ready,
    input  [159:0] evt_data,
    input  [31:0]  cfg_timeout,
    input  [31:0]  cfg_scrub_interval,
    input          flip_req,
    output         flip_ack,
    output         epoch_bit,
    output [3:0]   smp_valid,
    output [155:0] smp_data,
    input  [3:0]   smp_credit,
    output         st_marker,
    output         st_event,
    output         st_sample,
    output         st_duplicate,
    output         st_drop,
    output         st_unmatched,
    output [4:0]   st_reclaim,
    output         st_displace,
    output [3:0]   stash_count,
    input          bist_req,
    output         pipe_idle,
    input          bist_start,
    output         bist_done,
    output [7:0]   bist_fail
);

    localparam TYPE_EVENT  = 2'd0;
    localparam TYPE_SCRUB  = 2'd1;
    localparam TYPE_MARKER = 2'd2;
    localparam TYPE_CHAIN  = 2'd3;
    localparam OP_WIDTH    = 87;

    wire         trigger;
    wire   [2:0] restart_index;
    wire         chain_active;
    wire         chain_issue;
    wire         chain_way;
    wire   [6:0] chain_row;
    wire  [31:0] chain_stamp;
    wire         chain_last;
    wire   [1:0] pointer;
    wire         clearing;
    wire   [7:0] wr_enable;
    wire   [6:0] wr_row0;
    wire   [6:0] wr_row1;
    wire  [63:0] wr_word;
    wire   [3:0] returned;
    wire   [2:0] backlog;
    wire         ingress_idle;

    // event port, credits and slot planning
    wire         slot_valid;
    wire   [1:0] slot_type;
    wire         slot_close;
    wire         slot_kind;
    wire  [29:0] slot_tag;
    wire   [6:0] slot_index0;
    wire   [6:0] slot_index1;
    wire  [31:0] slot_stamp;
    wire   [5:0] slot_service;
    wire         slot_epoch;

    lse_ingress u_ingress (
        .clk               (clk),
        .rst_n             (rst_n),
        .evt_valid         (evt_valid),
        .evt_ready         (evt_ready),
        .evt_data          (evt_data),
        .cfg_scrub_interval(cfg_scrub_interval),
        .flip_req          (flip_req),
        .flip_ack          (flip_ack),
        .epoch_bit         (epoch_bit),
        .smp_credit        (smp_credit),
        .returned          (returned),
        .block             (clearing | chain_active | (backlog > 3'd2)),
        .bist_req          (bist_req),
        .slot_valid        (slot_valid),
        .slot_type         (slot_type),
        .slot_close        (slot_close),
        .slot_kind         (slot_kind),
        .slot_tag          (slot_tag),
        .slot_index0       (slot_index0),
        .slot_index1       (slot_index1),
        .slot_stamp        (slot_stamp),
        .slot_service      (slot_service),
        .slot_epoch        (slot_epoch),
        .idle              (ingress_idle)
    );

    // issue order: chain step, replayed operations, then new slots
    wire [OP_WIDTH-1:0] slot_op  = {slot_epoch, slot_service, slot_stamp, slot_index1, slot_index0,
                                    slot_tag, slot_kind, slot_close, slot_type};
    wire [OP_WIDTH-1:0] chain_op = {7'd0, chain_stamp, chain_row, chain_row, 32'd0, TYPE_CHAIN};
    wire                issue_valid;
    wire [OP_WIDTH-1:0] issue_op;
    wire          [2:0] issue_index;

    lse_replay #(
        .WIDTH(OP_WIDTH)
    ) u_replay (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .new_valid    (slot_valid),
        .new_op       (slot_op),
        .chain_valid  (chain_issue),
        .chain_op     (chain_op),
        .hold         (chain_active),
        .restart      (trigger),
        .restart_index(restart_index),
        .out_valid    (issue_valid),
        .out_op       (issue_op),
        .out_index    (issue_index),
        .backlog      (backlog)
    );

    // stage H, table read address
    reg                h_valid;
    reg [OP_WIDTH-1:0] h_op;
    reg                h_way;
    reg          [2:0] h_index;

    always @(posedge clk) begin
        if (!rst_n)
            h_valid <= 1'b0;
        else
            h_valid <= issue_valid & ~trigger;
    end

    always @(posedge clk) begin
        h_op <= issue_op;
        h_way <= chain_issue & chain_way;
        h_index <= issue_index;
    end

    wire [1:0] h_type   = h_op[1:0];
    wire [6:0] h_index0 = h_op[40:34];
    wire [6:0] h_index1 = h_op[47:41];
    wire       h_read   = h_valid & (h_type != TYPE_MARKER);
    wire       h_chain  = h_type == TYPE_CHAIN;
    wire       read_way0 = h_read & ~(h_chain & h_way);
    wire       read_way1 = h_read & ~(h_chain & ~h_way);

    // writes that land at or after the read edge are forwarded in the next three stages
    wire [7:0] h_forward = {wr_enable[7:4] & {4{wr_row1 == h_index1}}, wr_enable[3:0] & {4{wr_row0 == h_index0}}};

    // table
    wire [511:0] read_data;
    wire         mem_en;
    wire         mem_we;
    wire   [6:0] mem_addr;
    wire  [63:0] mem_wdata;

    lse_sram_2p u_way0_slot0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way0),
        .raddr     (h_index0),
        .rdata     (read_data[63:0]),
        .wen       (wr_enable[0]),
        .waddr     (wr_row0),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way0_slot1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way0),
        .raddr     (h_index0),
        .rdata     (read_data[127:64]),
        .wen       (wr_enable[1]),
        .waddr     (wr_row0),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way0_slot2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way0),
        .raddr     (h_index0),
        .rdata     (read_data[191:128]),
        .wen       (wr_enable[2]),
        .waddr     (wr_row0),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way0_slot3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way0),
        .raddr     (h_index0),
        .rdata     (read_data[255:192]),
        .wen       (wr_enable[3]),
        .waddr     (wr_row0),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way1_slot0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way1),
        .raddr     (h_index1),
        .rdata     (read_data[319:256]),
        .wen       (wr_enable[4]),
        .waddr     (wr_row1),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way1_slot1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way1),
        .raddr     (h_index1),
        .rdata     (read_data[383:320]),
        .wen       (wr_enable[5]),
        .waddr     (wr_row1),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way1_slot2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way1),
        .raddr     (h_index1),
        .rdata     (read_data[447:384]),
        .wen       (wr_enable[6]),
        .waddr     (wr_row1),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_sram_2p u_way1_slot3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ren       (read_way1),
        .raddr     (h_index1),
        .rdata     (read_data[511:448]),
        .wen       (wr_enable[7]),
        .waddr     (wr_row1),
        .wdata     (wr_word),
        .bist_en   (mem_en),
        .bist_we   (mem_we),
        .bist_addr (mem_addr),
        .bist_wdata(mem_wdata)
    );

    lse_mbist #(
        .ADDR_WIDTH(7),
        .NUM_MEMS  (8)
    ) u_mbist (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (bist_start),
        /* verilator lint_off PINCONNECTEMPTY */
        .busy     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .done     (bist_done),
        .fail     (bist_fail),
        .mem_en   (mem_en),
        .mem_we   (mem_we),
        .mem_addr (mem_addr),
        .mem_wdata(mem_wdata),
        .mem_rdata(read_data)
    );

    // stage M, table output
    reg                m_valid;
    reg [OP_WIDTH-1:0] m_op;
    reg                m_way;
    reg          [2:0] m_index;
    reg          [7:0] m_forward;
    reg         [63:0] wr_word_late;

    always @(posedge clk) begin
        if (!rst_n)
            m_valid <= 1'b0;
        else
            m_valid <= h_valid & ~trigger;
    end

    always @(posedge clk) begin
        m_op <= h_op;
        m_way <= h_way;
        m_index <= h_index;
        m_forward <= h_forward;
        wr_word_late <= wr_word;
    end

    wire  [1:0] m_type   = m_op[1:0];
    wire  [6:0] m_index0 = m_op[40:34];
    wire  [6:0] m_index1 = m_op[47:41];
    wire [31:0] m_stamp  = m_op[79:48];
    wire  [7:0] m_hits   = {wr_enable[7:4] & {4{wr_row1 == m_index1}}, wr_enable[3:0] & {4{wr_row0 == m_index0}}};

    // expiry bounds of this operation
    reg  [31:0] scrub_threshold;

    always @(posedge clk) begin
        scrub_threshold <= cfg_timeout + 32'h0010_0000;
    end

    wire [31:0] threshold = (m_type == TYPE_SCRUB) ? scrub_threshold : cfg_timeout;

    // stage R, registered table words
    reg                r_valid;
    reg [OP_WIDTH-1:0] r_op;
    reg                r_way;
    reg          [2:0] r_index;
    reg         [31:0] r_limit;
    reg                r_wrapped;
    reg         [63:0] r_word [0:7];

    integer n;
    integer slot;
    integer lane;

    always @(posedge clk) begin
        if (!rst_n)
            r_valid <= 1'b0;
        else
            r_valid <= m_valid & ~trigger;
    end

    always @(posedge clk) begin
        r_op <= m_op;
        r_way <= m_way;
        r_index <= m_index;
        r_limit <= m_stamp - threshold - 32'd1;
        r_wrapped <= m_stamp <= threshold;
        for (n = 0; n < 8; n = n + 1)
            r_word[n] <= m_hits[n] ? wr_word : (m_forward[n] ? wr_word_late : read_data[64*n +: 64]);
    end

    wire        r_kind   = r_op[3];
    wire [29:0] r_tag    = r_op[33:4];
    wire  [6:0] r_index0 = r_op[40:34];
    wire  [6:0] r_index1 = r_op[47:41];
    wire [31:0] r_stamp  = r_op[79:48];
    wire  [7:0] r_hits   = {wr_enable[7:4] & {4{wr_row1 == r_index1}}, wr_enable[3:0] & {4{wr_row0 == r_index0}}};

    // compare
    // The word in the write register is compared once, beside the registered words,
    // and the write-row hits then select compare results rather than words, so that
    // the row comparison and the time comparison run side by side.
    reg  [63:0] slot_word [0:7];
    wire  [7:0] word_match;
    wire  [7:0] word_expired;
    wire        written_match;
    wire        written_expired;
    wire  [7:0] slot_match   = (r_hits & {8{written_match}}) | (~r_hits & word_match);
    wire  [7:0] slot_expired = (r_hits & {8{written_expired}}) | (~r_hits & word_expired);

    always @(*) begin
        for (slot = 0; slot < 8; slot = slot + 1)
            slot_word[slot] = r_hits[slot] ? wr_word : r_word[slot];
    end

    lse_match u_written (
        .entry  (wr_word),
        .kind   (r_kind),
        .tag    (r_tag),
        .stamp  (r_stamp),
        .limit  (r_limit),
        .wrapped(r_wrapped),
        .match  (written_match),
        .expired(written_expired)
    );

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_slot
            lse_match u_match (
                .entry  (r_word[m]),
                .kind   (r_kind),
                .tag    (r_tag),
                .stamp  (r_stamp),
                .limit  (r_limit),
                .wrapped(r_wrapped),
                .match  (word_match[m]),
                .expired(word_expired[m])
            );
        end
    endgenerate

    // the entry that the operation now deciding may insert
    reg                c_valid;
    reg [OP_WIDTH-1:0] c_op;
    reg                c_way;
    reg          [2:0] c_index;
    wire               cand_match;
    wire               cand_expired;

    lse_match u_cand (
        .entry  ({1'b1, c_op[3], c_op[33:4], c_op[79:48]}),
        .kind   (r_kind),
        .tag    (r_tag),
        .stamp  (r_stamp),
        .limit  (r_limit),
        .wrapped(r_wrapped),
        .match  (cand_match),
        .expired(cand_expired)
    );

    // stage C, compare results
    reg   [7:0] c_slot_valid;
    reg   [7:0] c_slot_match;
    reg   [7:0] c_slot_expired;
    reg [255:0] c_slot_stamp;
    reg  [62:0] c_victim;
    reg         c_cand_match;
    reg         c_cand_expired;

    always @(posedge clk) begin
        if (!rst_n)
            c_valid <= 1'b0;
        else
            c_valid <= r_valid & ~trigger;
    end

    always @(posedge clk) begin
        c_op <= r_op;
        c_way <= r_way;
        c_index <= r_index;
        c_slot_match <= slot_match;
        c_slot_expired <= slot_expired;
        c_cand_match <= cand_match;
        c_cand_expired <= cand_expired;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            c_slot_valid[lane] <= slot_word[lane][63];
            c_slot_stamp[32*lane +: 32] <= slot_word[lane][31:0];
        end
    end

    // victim of a displacement, needed only by an opening event or a chain step
    wire [1:0] r_type     = r_op[1:0];
    wire       r_close    = r_op[2];
    wire       victim_use = r_valid & ((r_type == TYPE_CHAIN) | ((r_type == TYPE_EVENT) & ~r_close));
    wire       victim_clk;

    lse_clock_gate u_gate_victim (
        .clk    (clk),
        .enable (victim_use),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (victim_clk)
    );

    always @(posedge victim_clk) begin
        c_victim <= slot_word[{r_way, pointer}][62:0];
    end

    // stash
    wire   [7:0] c_stash_match;
    wire   [7:0] c_stash_expired;
    wire   [7:0] c_stash_bucket0;
    wire   [7:0] c_stash_bucket1;
    wire   [7:0] stash_clear;
    wire         stash_insert;
    wire  [62:0] stash_insert_entry;
    wire   [6:0] stash_insert_index0;
    wire   [6:0] stash_insert_index1;
    wire   [7:0] stash_valid;
    wire [503:0] stash_entries;
    wire         stash_full;
    wire         stash_reclaim;

    lse_stash u_stash (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .look_kind    (r_kind),
        .look_tag     (r_tag),
        .look_stamp   (r_stamp),
        .look_limit   (r_limit),
        .look_wrapped (r_wrapped),
        .look_index0  (r_index0),
        .look_index1  (r_index1),
        .hit_match    (c_stash_match),
        .hit_expired  (c_stash_expired),
        .in_bucket0   (c_stash_bucket0),
        .in_bucket1   (c_stash_bucket1),
        .clear        (stash_clear),
        .insert_window(chain_last),
        .insert       (stash_insert),
        .insert_entry (stash_insert_entry),
        .insert_index0(stash_insert_index0),
        .insert_index1(stash_insert_index1),
        .valid        (stash_valid),
        .entries      (stash_entries),
        .count        (stash_count),
        .full         (stash_full),
        .reclaim      (stash_reclaim)
    );

    // stage D, decision
    wire        d_event;
    wire        d_sample;
    wire        d_marker;
    wire  [1:0] d_slice;
    wire        d_kind;
    wire  [3:0] d_service;
    wire        d_epoch;
    wire [31:0] d_stamp;
    wire [31:0] d_opened;
    wire        d_duplicate;
    wire        d_drop;
    wire        d_unmatched;
    wire  [4:0] d_reclaim;
    wire        d_displace;

    lse_resolve u_resolve (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .c_valid            (c_valid),
        .c_type             (c_op[1:0]),
        .c_close            (c_op[2]),
        .c_kind             (c_op[3]),
        .c_way              (c_way),
        .c_tag              (c_op[33:4]),
        .c_index0           (c_op[40:34]),
        .c_index1           (c_op[47:41]),
        .c_stamp            (c_op[79:48]),
        .c_service          (c_op[85:80]),
        .c_epoch            (c_op[86]),
        .c_index            (c_index),
        .c_slot_valid       (c_slot_valid),
        .c_slot_match       (c_slot_match),
        .c_slot_expired     (c_slot_expired),
        .c_slot_stamp       (c_slot_stamp),
        .c_victim           (c_victim),
        .c_cand_match       (c_cand_match),
        .c_cand_expired     (c_cand_expired),
        .c_stash_match      (c_stash_match),
        .c_stash_expired    (c_stash_expired),
        .c_stash_bucket0    (c_stash_bucket0),
        .c_stash_bucket1    (c_stash_bucket1),
        .stash_valid        (stash_valid),
        .stash_entries      (stash_entries),
        .stash_full         (stash_full),
        .stash_reclaim      (stash_reclaim),
        .wr_enable          (wr_enable),
        .wr_row0            (wr_row0),
        .wr_row1            (wr_row1),
        .wr_word            (wr_word),
        .stash_clear        (stash_clear),
        .stash_insert       (stash_insert),
        .stash_insert_entry (stash_insert_entry),
        .stash_insert_index0(stash_insert_index0),
        .stash_insert_index1(stash_insert_index1),
        .trigger            (trigger),
        .restart_index      (restart_index),
        .chain_active       (chain_active),
        .chain_issue        (chain_issue),
        .chain_way          (chain_way),
        .chain_row          (chain_row),
        .chain_stamp        (chain_stamp),
        .chain_last         (chain_last),
        .pointer            (pointer),
        .clearing           (clearing),
        .d_event            (d_event),
        .d_sample           (d_sample),
        .d_marker           (d_marker),
        .d_slice            (d_slice),
        .d_kind             (d_kind),
        .d_service          (d_service),
        .d_epoch            (d_epoch),
        .d_stamp            (d_stamp),
        .d_opened           (d_opened),
        .d_duplicate        (d_duplicate),
        .d_drop             (d_drop),
        .d_unmatched        (d_unmatched),
        .d_reclaim          (d_reclaim),
        .d_displace         (d_displace),
        .returned           (returned)
    );

    // stage S, samples and statistics
    lse_pair u_pair (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .d_event     (d_event),
        .d_sample    (d_sample),
        .d_marker    (d_marker),
        .d_slice     (d_slice),
        .d_kind      (d_kind),
        .d_service   (d_service),
        .d_epoch     (d_epoch),
        .d_stamp     (d_stamp),
        .d_opened    (d_opened),
        .d_duplicate (d_duplicate),
        .d_drop      (d_drop),
        .d_unmatched (d_unmatched),
        .d_reclaim   (d_reclaim),
        .d_displace  (d_displace),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .st_marker   (st_marker),
        .st_event    (st_event),
        .st_sample   (st_sample),
        .st_duplicate(st_duplicate),
        .st_drop     (st_drop),
        .st_unmatched(st_unmatched),
        .st_reclaim  (st_reclaim),
        .st_displace (st_displace)
    );

    // idle for the table test
    reg idle;

    always @(posedge clk) begin
        if (!rst_n)
            idle <= 1'b0;
        else
            idle <= ingress_idle & ~clearing & ~h_valid & ~m_valid & ~r_valid & ~c_valid
                  & ~d_event & ~d_marker & ~d_displace & ~chain_active & ~chain_issue & (backlog == 3'd0);
    end

    assign pipe_idle = idle;

endmodule
