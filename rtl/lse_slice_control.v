module lse_slice_control (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             bist_run,
    output reg        run,
    output reg        datapath_rst_n,
    output            clear_done,
    output            hold,
    input             flushed,
    output reg        mbist_start,
    input             mbist_en,
    input             mbist_we,
    input      [7:0]  mbist_addr,
    input      [63:0] mbist_wdata,
    input             mbist_done,
    input      [7:0]  mbist_fail,
    output            ram_bist_en,
    output            ram_bist_we,
    output     [7:0]  ram_bist_addr,
    output     [63:0] ram_bist_wdata,
    output reg        bist_done,
    output reg [7:0]  bist_fail
);

    // restart when bist_run falls
    reg run_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            run        <= 1'b0;
            run_before <= 1'b0;
        end else begin
            run        <= bist_run;
            run_before <= run;
        end
    end

    always @(posedge clk) begin
        datapath_rst_n <= rst_n && !(run_before && !run);
    end

    // memory clear, one row of every bank per cycle
    reg       clearing;
    reg [7:0] clear_row;

    always @(posedge clk) begin
        if (!datapath_rst_n)
            clearing <= 1'b1;
        else if (clearing && clear_row == 8'd255)
            clearing <= 1'b0;
    end

    wire clear_clk;

    lse_clock_gate u_gate_clear (
        .clk    (clk),
        .enable (clearing),
        .rst_n  (datapath_rst_n),
        .scan_en(scan_en),
        .gclk   (clear_clk)
    );

    always @(posedge clear_clk) begin
        if (!datapath_rst_n)
            clear_row <= 8'd0;
        else
            clear_row <= clear_row + 1'b1;
    end

    assign clear_done = clearing && (clear_row == 8'd255);

    // march test once the datapath is empty
    reg started;

    always @(posedge clk) begin
        if (!datapath_rst_n) begin
            started     <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= run && flushed && !clearing && !started && !mbist_start;
            if (mbist_start)
                started <= 1'b1;
        end
    end

    assign hold = clearing || started || mbist_start;

    // the clear borrows the bist port of the sram wrappers
    assign ram_bist_en    = clearing || mbist_en;
    assign ram_bist_we    = clearing || mbist_we;
    assign ram_bist_addr  = clearing ? clear_row : mbist_addr;
    assign ram_bist_wdata = mbist_wdata & {64{!clearing}};

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 8'd0;
        end else begin
            bist_done <= run && mbist_done;
            bist_fail <= mbist_fail;
        end
    end

endmodule
