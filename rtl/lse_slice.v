module lse_slice #(
    parameter QUEUE_DEPTH = 12
) (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input  [1:0]  slice_id,
    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out,
    input         smp_valid,
    input  [38:0] smp_data,
    output        smp_credit,
    output        drn_valid,
    output [63:0] drn_data,
    input         drn_credit,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    input         bist_run,
    output        bist_done,
    output [7:0]  bist_fail
);

    // local copies of the resets
    reg core_rst_n;
    reg ring_rst_local_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_rst_local_n <= ring_rst_n;
    end

    // restart, memory clear and bist sequencing
    wire        run;
    wire        datapath_rst_n;
    wire        clear_done;
    wire        hold;
    wire        flushed;
    wire        mbist_start;
    wire        mbist_en;
    wire        mbist_we;
    wire [7:0]  mbist_addr;
    wire [63:0] mbist_wdata;
    wire        mbist_done;
    wire [7:0]  mbist_fail;
    wire        ram_bist_en;
    wire        ram_bist_we;
    wire [7:0]  ram_bist_addr;
    wire [63:0] ram_bist_wdata;
    wire        bist_done_reg;

    lse_slice_control u_control (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .bist_run      (bist_run),
        .run           (run),
        .datapath_rst_n(datapath_rst_n),
        .clear_done    (clear_done),
        .hold          (hold),
        .flushed       (flushed),
        .mbist_start   (mbist_start),
        .mbist_en      (mbist_en),
        .mbist_we      (mbist_we),
        .mbist_addr    (mbist_addr),
        .mbist_wdata   (mbist_wdata),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail),
        .ram_bist_en   (ram_bist_en),
        .ram_bist_we   (ram_bist_we),
        .ram_bist_addr (ram_bist_addr),
        .ram_bist_wdata(ram_bist_wdata),
        .bist_done     (bist_done_reg),
        .bist_fail     (bist_fail)
    );

    // sample fifo and credits
    wire        fifo_pop;
    wire        head_valid;
    wire [38:0] head_data;
    wire        fifo_empty;
    wire        sample_taken;
    wire        credit;

    lse_sample_fifo u_fifo (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .pop         (fifo_pop),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .empty       (fifo_empty),
        .sample_taken(sample_taken),
        .clear_done  (clear_done),
        .credit      (credit)
    );

    // bucket mapping
    wire [4:0]  shift_handshake;
    wire [4:0]  shift_first_byte;
    wire [7:0]  bank_accept;
    wire [7:0]  bank_coalesce;
    wire [7:0]  bank_idle;
    wire        banks_idle = &bank_idle;
    wire        drain_busy;
    wire [7:0]  update_valid;
    wire [7:0]  update_row;
    wire        update_epoch;
    wire        drain_start;
    wire        stalled;
    wire        map_empty;

    lse_bucket_map u_map (
        .clk             (clk),
        .rst_n           (datapath_rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .pop             (fifo_pop),
        .shift_handshake (shift_handshake),
        .shift_first_byte(shift_first_byte),
        .bank_accept     (bank_accept),
        .banks_idle      (banks_idle),
        .drain_busy      (drain_busy),
        .bist_run        (run),
        .update_valid    (update_valid),
        .update_row      (update_row),
        .update_epoch    (update_epoch),
        .drain_start     (drain_start),
        .stalled         (stalled),
        .empty           (map_empty)
    );

    assign flushed = fifo_empty && map_empty && banks_idle;

    // banks
    wire         drain_request;
    wire [7:0]   drain_row;
    wire         drain_epoch;
    wire         drain_take;
    wire [7:0]   drain_have;
    wire [255:0] drain_words;
    wire [511:0] bank_rdata;

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank0 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[0]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[0]),
        .update_coalesce(bank_coalesce[0]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[0]),
        .drain_word     (drain_words[32*0+31:32*0]),
        .idle           (bank_idle[0]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*0+63:64*0])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank1 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[1]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[1]),
        .update_coalesce(bank_coalesce[1]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[1]),
        .drain_word     (drain_words[32*1+31:32*1]),
        .idle           (bank_idle[1]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*1+63:64*1])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank2 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[2]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[2]),
        .update_coalesce(bank_coalesce[2]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[2]),
        .drain_word     (drain_words[32*2+31:32*2]),
        .idle           (bank_idle[2]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*2+63:64*2])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank3 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[3]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[3]),
        .update_coalesce(bank_coalesce[3]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[3]),
        .drain_word     (drain_words[32*3+31:32*3]),
        .idle           (bank_idle[3]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*3+63:64*3])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank4 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[4]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[4]),
        .update_coalesce(bank_coalesce[4]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[4]),
        .drain_word     (drain_words[32*4+31:32*4]),
        .idle           (bank_idle[4]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*4+63:64*4])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank5 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[5]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[5]),
        .update_coalesce(bank_coalesce[5]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[5]),
        .drain_word     (drain_words[32*5+31:32*5]),
        .idle           (bank_idle[5]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*5+63:64*5])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank6 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[6]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[6]),
        .update_coalesce(bank_coalesce[6]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[6]),
        .drain_word     (drain_words[32*6+31:32*6]),
        .idle           (bank_idle[6]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*6+63:64*6])
    );

    lse_bank #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank7 (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .hold           (hold),
        .update_valid   (update_valid[7]),
        .update_row     (update_row),
        .update_epoch   (update_epoch),
        .update_accept  (bank_accept[7]),
        .update_coalesce(bank_coalesce[7]),
        .drain_request  (drain_request),
        .drain_abandon  (run),
        .drain_row      (drain_row),
        .drain_epoch    (drain_epoch),
        .drain_take     (drain_take),
        .drain_have     (drain_have[7]),
        .drain_word     (drain_words[32*7+31:32*7]),
        .idle           (bank_idle[7]),
        .bist_en        (ram_bist_en),
        .bist_we        (ram_bist_we),
        .bist_addr      (ram_bist_addr),
        .bist_wdata     (ram_bist_wdata),
        .rdata          (bank_rdata[64*7+63:64*7])
    );

    // drain
    wire drain_valid;

    lse_drain u_drain (
        .clk        (clk),
        .rst_n      (datapath_rst_n),
        .scan_en    (scan_en),
        .start      (drain_start),
        .start_epoch(update_epoch),
        .abandon    (run),
        .busy       (drain_busy),
        .request    (drain_request),
        .row        (drain_row),
        .epoch      (drain_epoch),
        .have       (drain_have),
        .words      (drain_words),
        .take       (drain_take),
        .drn_credit (drn_credit),
        .drn_valid  (drain_valid),
        .drn_data   (drn_data)
    );

    // memory bist
    wire mbist_busy;

    lse_mbist #(
        .ADDR_WIDTH(8),
        .NUM_MEMS  (8)
    ) u_mbist (
        .clk      (clk),
        .rst_n    (datapath_rst_n),
        .start    (mbist_start),
        .busy     (mbist_busy),
        .done     (mbist_done),
        .fail     (mbist_fail),
        .mem_en   (mbist_en),
        .mem_we   (mbist_we),
        .mem_addr (mbist_addr),
        .mem_wdata(mbist_wdata),
        .mem_rdata(bank_rdata)
    );

    // registers and ring node
    wire         wr_valid;
    wire [7:0]   wr_addr;
    wire [31:0]  wr_data;
    wire [255:0] regs;

    lse_slice_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .slice_id        (slice_id),
        .wr_valid        (wr_valid),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .sample_taken    (sample_taken),
        .coalesced       (|bank_coalesce),
        .stalled         (stalled),
        .shift_handshake (shift_handshake),
        .shift_first_byte(shift_first_byte),
        .regs            (regs)
    );

    reg [2:0] node_id;

    always @(posedge ring_clk) begin
        node_id <= {1'b0, slice_id} + 3'd1;
    end

    lse_ring_node #(
        .NUM_REGS(8)
    ) u_ring (
        .ring_clk  (ring_clk),
        .ring_rst_n(ring_rst_local_n),
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .node_id   (node_id),
        .in_valid  (ring_in_valid),
        .in_data   (ring_in_data),
        .out_valid (ring_out_valid),
        .out_data  (ring_out_data),
        .wr_valid  (wr_valid),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .regs      (regs)
    );

    // outputs
    assign smp_credit = credit && core_rst_n;
    assign drn_valid  = drain_valid && core_rst_n;
    assign bist_done  = bist_done_reg && core_rst_n;
    assign scan_out   = 4'd0;

    // test_mode and scan_in are used once the flow stitches the chains
    // verilator lint_off UNUSEDSIGNAL
    wire unused_test = test_mode ^ (^scan_in);
    wire unused_busy = mbist_busy;
    // verilator lint_on UNUSEDSIGNAL

endmodule
