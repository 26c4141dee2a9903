module lse_top (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          evt_valid,
    output         evt_ready,
    input  [159:0] evt_data,
    output         exp_tvalid,
    input          exp_tready,
    output [255:0] exp_tdata,
    output         exp_tlast,
    output [10:0]  exp_tuser,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          scan_en,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [19:0]  scan_out
);

    // reset synchronizers
    wire core_rst_n;
    wire ring_rst_sync_n;

    lse_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_raw(rst_n),
        .test_mode(test_mode),
        .rst_n    (core_rst_n)
    );

    lse_reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_raw(ring_rst_n),
        .test_mode(test_mode),
        .rst_n    (ring_rst_sync_n)
    );

    // one reset flop per slice, placed at the slice pins
    reg [3:0] slice_rst_n;
    reg [3:0] slice_ring_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= {4{core_rst_n}};
    end

    always @(posedge ring_clk) begin
        slice_ring_rst_n <= {4{ring_rst_sync_n}};
    end

    // datapath reset, core reset or BIST restart
    wire bist_restart;
    reg  datapath_rst_n;

    always @(posedge clk) begin
        datapath_rst_n <= core_rst_n && !bist_restart;
    end

    // The control units take the core reset one flop later, so that the synchronizer's
    // output drives only the reset flops and the port masks, which sit at three edges of the die.
    reg control_rst_n;

    always @(posedge clk) begin
        control_rst_n <= core_rst_n;
    end

    // control registers and ring node 0
    wire         ring_wr_valid;
    wire [7:0]   ring_wr_addr;
    wire [31:0]  ring_wr_data;
    wire [511:0] top_regs;
    wire         node_out_valid;
    wire [7:0]   node_out_data;

    lse_ring_node #(
        .NUM_REGS(16)
    ) u_ring_node (
        .ring_clk  (ring_clk),
        .ring_rst_n(ring_rst_sync_n),
        .clk       (clk),
        .rst_n     (control_rst_n),
        .scan_en   (scan_en),
        .node_id   (3'd0),
        .in_valid  (ring_in_valid),
        .in_data   (ring_in_data),
        .out_valid (node_out_valid),
        .out_data  (node_out_data),
        .wr_valid  (ring_wr_valid),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .regs      (top_regs)
    );

    wire [31:0]  cfg_epoch_len;
    wire [31:0]  cfg_timeout;
    wire [31:0]  cfg_scrub_interval;
    wire         bist_start;
    wire         bist_running;
    wire         bist_done;
    wire         bist_pass;
    wire [7:0]   bist_table_result;
    wire [31:0]  bist_bank_result;
    wire [31:0]  epoch_number;
    wire [255:0] header;
    wire         pipe_evt_ready;
    wire         drain_busy;
    wire         bist_active;
    wire [3:0]   stash_count;

    lse_top_regs u_regs (
        .clk               (clk),
        .rst_n             (control_rst_n),
        .scan_en           (scan_en),
        .wr_valid          (ring_wr_valid),
        .wr_addr           (ring_wr_addr),
        .wr_data           (ring_wr_data),
        .regs              (top_regs),
        .cfg_epoch_len     (cfg_epoch_len),
        .cfg_timeout       (cfg_timeout),
        .cfg_scrub_interval(cfg_scrub_interval),
        .bist_start        (bist_start),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass),
        .bist_table_fail   (bist_table_result),
        .bist_bank_fail    (bist_bank_result),
        .epoch_number      (epoch_number),
        .snapshot          (header[251:32]),
        .port_ready        (pipe_evt_ready),
        .drain_busy        (drain_busy),
        .bist_active       (bist_active),
        .stash_count       (stash_count)
    );

    // event pipeline and table
    wire         flip_req;
    wire         flip_ack;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         epoch_bit;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   smp_valid;
    wire [155:0] smp_data;
    wire [3:0]   smp_credit;
    wire         st_marker;
    wire         st_event;
    wire         st_sample;
    wire         st_duplicate;
    wire         st_drop;
    wire         st_unmatched;
    wire [4:0]   st_reclaim;
    wire         st_displace;
    wire         bist_req;
    wire         pipe_idle;
    wire         table_start;
    wire         table_done;
    wire [7:0]   table_fail;

    lse_pipe u_pipe (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .scan_en           (scan_en),
        .evt_valid         (evt_valid),
        .evt_ready         (pipe_evt_ready),
        .evt_data          (evt_data),
        .cfg_timeout       (cfg_timeout),
        .cfg_scrub_interval(cfg_scrub_interval),
        .flip_req          (flip_req),
        .flip_ack          (flip_ack),
        .epoch_bit         (epoch_bit),
        .smp_valid         (smp_valid),
        .smp_data          (smp_data),
        .smp_credit        (smp_credit),
        .st_marker         (st_marker),
        .st_event          (st_event),
        .st_sample         (st_sample),
        .st_duplicate      (st_duplicate),
        .st_drop           (st_drop),
        .st_unmatched      (st_unmatched),
        .st_reclaim        (st_reclaim),
        .st_displace       (st_displace),
        .stash_count       (stash_count),
        .bist_req          (bist_req),
        .pipe_idle         (pipe_idle),
        .bist_start        (table_start),
        .bist_done         (table_done),
        .bist_fail         (table_fail)
    );

    // epoch timer and statistics
    wire overrun;
    wire header_load;

    lse_epoch u_epoch (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .epoch_len   (cfg_epoch_len),
        .stop        (bist_active),
        .drain_busy  (drain_busy),
        .flip_req    (flip_req),
        .flip_ack    (flip_ack),
        .overrun     (overrun),
        .epoch_number(epoch_number)
    );

    lse_stats u_stats (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .st_marker   (st_marker),
        .st_event    (st_event),
        .st_sample   (st_sample),
        .st_duplicate(st_duplicate),
        .st_drop     (st_drop),
        .st_unmatched(st_unmatched),
        .st_reclaim  (st_reclaim),
        .st_displace (st_displace),
        .overrun     (overrun),
        .stash_count (stash_count),
        .header_load (header_load),
        .header      (header)
    );

    // export merger
    wire [3:0]   drn_valid;
    wire [255:0] drn_data;
    wire [3:0]   drn_credit;
    wire         export_valid;

    lse_export u_export (
        .clk        (clk),
        .core_rst_n (control_rst_n),
        .rst_n      (datapath_rst_n),
        .scan_en    (scan_en),
        .bist_active(bist_active),
        .header_load(header_load),
        .header     (header),
        .drn_valid  (drn_valid),
        .drn_data   (drn_data),
        .drn_credit (drn_credit),
        .drain_busy (drain_busy),
        .exp_tvalid (export_valid),
        .exp_tready (exp_tready),
        .exp_tdata  (exp_tdata),
        .exp_tlast  (exp_tlast),
        .exp_tuser  (exp_tuser)
    );

    // memory test sequence
    wire       bist_run;
    reg  [3:0] slice_done;
    reg [31:0] slice_fail;
    wire [3:0] slice_done_pin;
    wire [31:0] slice_fail_pin;

    always @(posedge clk) begin
        if (!control_rst_n)
            slice_done <= 4'd0;
        else
            slice_done <= slice_done_pin;
    end

    // the fail bits are read only at the end of a run
    wire slice_fail_clk;

    lse_clock_gate u_gate_slice_fail (
        .clk    (clk),
        .enable (bist_run),
        .rst_n  (control_rst_n),
        .scan_en(scan_en),
        .gclk   (slice_fail_clk)
    );

    always @(posedge slice_fail_clk) begin
        slice_fail <= slice_fail_pin;
    end

    lse_bist_seq u_bist (
        .clk              (clk),
        .rst_n            (control_rst_n),
        .scan_en          (scan_en),
        .start            (bist_start),
        .pipe_idle        (pipe_idle),
        .table_done       (table_done),
        .table_fail       (table_fail),
        .slice_done       (slice_done),
        .slice_fail       (slice_fail),
        .bist_req         (bist_req),
        .bist_active      (bist_active),
        .table_start      (table_start),
        .bist_run         (bist_run),
        .restart          (bist_restart),
        .running          (bist_running),
        .done             (bist_done),
        .pass             (bist_pass),
        .table_fail_result(bist_table_result),
        .bank_fail_result (bist_bank_result)
    );

    // slices in ring order 2, 0, 1, 3 after the top node
    wire [3:0]  slice_ring_in_valid;
    wire [31:0] slice_ring_in_data;
    wire [3:0]  slice_ring_out_valid;
    wire [31:0] slice_ring_out_data;

    assign slice_ring_in_valid[2]     = node_out_valid;
    assign slice_ring_in_data[23:16]  = node_out_data;
    assign slice_ring_in_valid[0]     = slice_ring_out_valid[2];
    assign slice_ring_in_data[7:0]    = slice_ring_out_data[23:16];
    assign slice_ring_in_valid[1]     = slice_ring_out_valid[0];
    assign slice_ring_in_data[15:8]   = slice_ring_out_data[7:0];
    assign slice_ring_in_valid[3]     = slice_ring_out_valid[1];
    assign slice_ring_in_data[31:24]  = slice_ring_out_data[15:8];

    // slice chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] slice_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    lse_slice u_slice0 (
        .clk           (clk),
        .rst_n         (slice_rst_n[0]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (slice_ring_rst_n[0]),
        .slice_id      (2'd0),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (4'd0),
        .scan_out      (slice_scan_out[3:0]),
        .smp_valid     (smp_valid[0] & core_rst_n),
        .smp_data      (smp_data[38:0]),
        .smp_credit    (smp_credit[0]),
        .drn_valid     (drn_valid[0]),
        .drn_data      (drn_data[63:0]),
        .drn_credit    (drn_credit[0] & core_rst_n),
        .ring_in_valid (slice_ring_in_valid[0]),
        .ring_in_data  (slice_ring_in_data[7:0]),
        .ring_out_valid(slice_ring_out_valid[0]),
        .ring_out_data (slice_ring_out_data[7:0]),
        .bist_run      (bist_run),
        .bist_done     (slice_done_pin[0]),
        .bist_fail     (slice_fail_pin[7:0])
    );

    lse_slice u_slice1 (
        .clk           (clk),
        .rst_n         (slice_rst_n[1]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (slice_ring_rst_n[1]),
        .slice_id      (2'd1),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (4'd0),
        .scan_out      (slice_scan_out[7:4]),
        .smp_valid     (smp_valid[1] & core_rst_n),
        .smp_data      (smp_data[77:39]),
        .smp_credit    (smp_credit[1]),
        .drn_valid     (drn_valid[1]),
        .drn_data      (drn_data[127:64]),
        .drn_credit    (drn_credit[1] & core_rst_n),
        .ring_in_valid (slice_ring_in_valid[1]),
        .ring_in_data  (slice_ring_in_data[15:8]),
        .ring_out_valid(slice_ring_out_valid[1]),
        .ring_out_data (slice_ring_out_data[15:8]),
        .bist_run      (bist_run),
        .bist_done     (slice_done_pin[1]),
        .bist_fail     (slice_fail_pin[15:8])
    );

    lse_slice u_slice2 (
        .clk           (clk),
        .rst_n         (slice_rst_n[2]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (slice_ring_rst_n[2]),
        .slice_id      (2'd2),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (4'd0),
        .scan_out      (slice_scan_out[11:8]),
        .smp_valid     (smp_valid[2] & core_rst_n),
        .smp_data      (smp_data[116:78]),
        .smp_credit    (smp_credit[2]),
        .drn_valid     (drn_valid[2]),
        .drn_data      (drn_data[191:128]),
        .drn_credit    (drn_credit[2] & core_rst_n),
        .ring_in_valid (slice_ring_in_valid[2]),
        .ring_in_data  (slice_ring_in_data[23:16]),
        .ring_out_valid(slice_ring_out_valid[2]),
        .ring_out_data (slice_ring_out_data[23:16]),
        .bist_run      (bist_run),
        .bist_done     (slice_done_pin[2]),
        .bist_fail     (slice_fail_pin[23:16])
    );

    lse_slice u_slice3 (
        .clk           (clk),
        .rst_n         (slice_rst_n[3]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (slice_ring_rst_n[3]),
        .slice_id      (2'd3),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (4'd0),
        .scan_out      (slice_scan_out[15:12]),
        .smp_valid     (smp_valid[3] & core_rst_n),
        .smp_data      (smp_data[155:117]),
        .smp_credit    (smp_credit[3]),
        .drn_valid     (drn_valid[3]),
        .drn_data      (drn_data[255:192]),
        .drn_credit    (drn_credit[3] & core_rst_n),
        .ring_in_valid (slice_ring_in_valid[3]),
        .ring_in_data  (slice_ring_in_data[31:24]),
        .ring_out_valid(slice_ring_out_valid[3]),
        .ring_out_data (slice_ring_out_data[31:24]),
        .bist_run      (bist_run),
        .bist_done     (slice_done_pin[3]),
        .bist_fail     (slice_fail_pin[31:24])
    );

    // port outputs
    assign evt_ready      = pipe_evt_ready & core_rst_n;
    assign exp_tvalid     = export_valid & core_rst_n;
    assign ring_out_valid = slice_ring_out_valid[3] & ring_rst_sync_n;
    assign ring_out_data  = slice_ring_out_data[31:24];

    assign scan_out = 20'd0;

endmodule
