module lse_bank #(
    parameter QUEUE_DEPTH = 12
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             hold,
    input             update_valid,
    input      [7:0]  update_row,
    input             update_epoch,
    output            update_accept,
    output            update_coalesce,
    input             drain_request,
    input             drain_abandon,
    input      [7:0]  drain_row,
    input             drain_epoch,
    input             drain_take,
    output reg        drain_have,
    output reg [31:0] drain_word,
    output            idle,
    input             bist_en,
    input             bist_we,
    input      [7:0]  bist_addr,
    input      [63:0] bist_wdata,
    output     [63:0] rdata
);

    // update queue
    wire       head_valid;
    wire [7:0] head_row;
    wire       head_epoch;
    wire [7:0] head_count;
    wire       issue_update;

    lse_bank_queue #(
        .DEPTH(QUEUE_DEPTH)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (update_valid),
        .in_row     (update_row),
        .in_epoch   (update_epoch),
        .in_accept  (update_accept),
        .in_coalesce(update_coalesce),
        .pop        (issue_update),
        .head_valid (head_valid),
        .head_row   (head_row),
        .head_epoch (head_epoch),
        .head_count (head_count)
    );

    // issue, drain first
    reg drain_pending;
    reg writeback;

    wire free        = !writeback && !hold;
    wire issue_drain = free && drain_pending;

    assign issue_update = free && !drain_pending && head_valid;

    wire issue = issue_drain || issue_update;

    always @(posedge clk) begin
        if (!rst_n)
            drain_pending <= 1'b0;
        else if (drain_abandon)
            drain_pending <= 1'b0;
        else if (drain_request)
            drain_pending <= 1'b1;
        else if (issue_drain)
            drain_pending <= 1'b0;
    end

    assign idle = !writeback && !head_valid && !drain_pending;

    // operation in its write-back cycle
    reg [7:0] wb_row;
    reg [7:0] wb_count;
    reg       wb_drain;
    reg       wb_high;

    // The selects of the sum are registered with the drain flag folded in, so that the write mux
    // after the adder is a single and-or level.
    reg sum_high;
    reg sum_low;

    wire op_high = issue_drain ? drain_epoch : head_epoch;

    always @(posedge clk) begin
        if (!rst_n)
            writeback <= 1'b0;
        else
            writeback <= issue;
    end

    wire operation_clk;

    lse_clock_gate u_gate_operation (
        .clk    (clk),
        .enable (issue),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (operation_clk)
    );

    always @(posedge operation_clk) begin
        wb_row   <= issue_drain ? drain_row : head_row;
        wb_count <= head_count;
        wb_drain <= issue_drain;
        wb_high  <= op_high;
        sum_high <= !issue_drain && op_high;
        sum_low  <= !issue_drain && !op_high;
    end

    // saturating add of the queued count
    wire [31:0] read_high = rdata[63:32];
    wire [31:0] read_low  = rdata[31:0];
    wire [31:0] old       = wb_high ? read_high : read_low;
    wire [32:0] total     = {1'b0, old} + {25'd0, wb_count};
    wire [31:0] saturated = total[31:0] | {32{total[32]}};

    wire [31:0] write_high = (saturated & {32{sum_high}}) | (read_high & {32{!wb_high}});
    wire [31:0] write_low  = (saturated & {32{sum_low}})  | (read_low  & {32{wb_high}});

    // sram port
    wire       ram_enable  = issue || writeback;
    wire [7:0] ram_address = writeback ? wb_row : (drain_pending ? drain_row : head_row);

    lse_sram_1p u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ce        (ram_enable),
        .we        (writeback),
        .addr      (ram_address),
        .wdata     ({write_high, write_low}),
        .rdata     (rdata),
        .bist_en   (bist_en),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wdata(bist_wdata)
    );

    // draining counter for the drain buffer
    always @(posedge clk) begin
        if (!rst_n)
            drain_have <= 1'b0;
        else if (writeback && wb_drain)
            drain_have <= 1'b1;
        else if (drain_take)
            drain_have <= 1'b0;
    end

    wire drain_clk;

    lse_clock_gate u_gate_drain (
        .clk    (clk),
        .enable (writeback && wb_drain),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        drain_word <= old;
    end

endmodule
