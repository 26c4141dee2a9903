module lse_top_regs (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          wr_valid,
    input  [7:0]   wr_addr,
    input  [31:0]  wr_data,
    output [511:0] regs,
    output [31:0]  cfg_epoch_len,
    output [31:0]  cfg_timeout,
    output [31:0]  cfg_scrub_interval,
    output         bist_start,
    input          bist_running,
    input          bist_done,
    input          bist_pass,
    input  [7:0]   bist_table_fail,
    input  [31:0]  bist_bank_fail,
    input  [31:0]  epoch_number,
    input  [219:0] snapshot,
    input          port_ready,
    input          drain_busy,
    input          bist_active,
    input  [3:0]   stash_count
);

    localparam [31:0] ID_VALUE = 32'h4C53_0001;

    reg [31:0] epoch_len;
    reg [31:0] timeout;
    reg [31:0] scrub_interval;
    reg        start_pulse;

    wire write_epoch_len = wr_valid && (wr_addr == 8'h01);
    wire write_timeout   = wr_valid && (wr_addr == 8'h02);
    wire write_scrub     = wr_valid && (wr_addr == 8'h03);

    // the cycle after each write, in which its limit loads
    reg written_epoch_len;
    reg written_timeout;
    reg written_scrub;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pulse       <= 1'b0;
            written_epoch_len <= 1'b0;
            written_timeout   <= 1'b0;
            written_scrub     <= 1'b0;
        end else begin
            start_pulse       <= wr_valid && (wr_addr == 8'h04) && wr_data[0];
            written_epoch_len <= write_epoch_len;
            written_timeout   <= write_timeout;
            written_scrub     <= write_scrub;
        end
    end

    // One gate for each control register and its limit, which change only in a ring write to
    // that register and the cycle after it. Each group then sits beside its own consumer: under
    // one gate the three spread over the spine, and their gated clock came 86 ps after the
    // scrub timer's at global route.
    wire epoch_len_clk;
    wire timeout_clk;
    wire scrub_clk;

    lse_clock_gate u_gate_epoch_len (
        .clk    (clk),
        .enable (write_epoch_len | written_epoch_len),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (epoch_len_clk)
    );

    lse_clock_gate u_gate_timeout (
        .clk    (clk),
        .enable (write_timeout | written_timeout),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (timeout_clk)
    );

    lse_clock_gate u_gate_scrub (
        .clk    (clk),
        .enable (write_scrub | written_scrub),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (scrub_clk)
    );

    // limits, registered so that the compares stay off the consumers' paths
    reg [31:0] epoch_len_limited;
    reg [31:0] timeout_limited;
    reg [31:0] scrub_limited;

    always @(posedge epoch_len_clk) begin
        if (!rst_n) begin
            epoch_len         <= 32'h0010_0000;
            epoch_len_limited <= 32'h0010_0000;
        end else begin
            if (write_epoch_len)
                epoch_len <= wr_data;
            epoch_len_limited <= (epoch_len < 32'd2048) ? 32'd2048 : epoch_len;
        end
    end

    always @(posedge timeout_clk) begin
        if (!rst_n) begin
            timeout         <= 32'h4000_0000;
            timeout_limited <= 32'h4000_0000;
        end else begin
            if (write_timeout)
                timeout <= wr_data;
            timeout_limited <= (timeout > 32'h8000_0000) ? 32'h8000_0000 : timeout;
        end
    end

    always @(posedge scrub_clk) begin
        if (!rst_n) begin
            scrub_interval <= 32'h0010_0000;
            scrub_limited  <= 32'h0010_0000;
        end else begin
            if (write_scrub)
                scrub_interval <= wr_data;
            scrub_limited <= (scrub_interval < 32'd16) ? 32'd16 : scrub_interval;
        end
    end

    assign cfg_epoch_len      = epoch_len_limited;
    assign cfg_timeout        = timeout_limited;
    assign cfg_scrub_interval = scrub_limited;
    assign bist_start         = start_pulse;

    // read view, addresses 0xf down to 0x0
    wire [31:0] bist_status = {29'd0, bist_pass, bist_done, bist_running};
    wire [31:0] table_stats = {4'd0, snapshot[219:216], snapshot[215:208], snapshot[207:192]};
    wire [31:0] status      = {25'd0, stash_count, bist_active, drain_busy, port_ready};

    assign regs = {status,
                   table_stats,
                   snapshot[191:0],
                   epoch_number,
                   bist_bank_fail,
                   {24'd0, bist_table_fail},
                   bist_status,
                   scrub_interval,
                   timeout,
                   epoch_len,
                   ID_VALUE};

endmodule
