module lse_slice_regs (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [1:0]  slice_id,
    input             wr_valid,
    input      [7:0]  wr_addr,
    // verilator lint_off UNUSEDSIGNAL
    input      [31:0] wr_data,
    // verilator lint_on UNUSEDSIGNAL
    input             sample_taken,
    input             coalesced,
    input             stalled,
    output reg [4:0]  shift_handshake,
    output reg [4:0]  shift_first_byte,
    output     [255:0] regs
);

    localparam [7:0] ADDR_SHIFT = 8'h01;

    reg [1:0] slice_number;

    always @(posedge clk) begin
        slice_number <= slice_id;
    end

    // configuration, clocked only by its ring write
    wire shift_clk;

    lse_clock_gate u_gate_shift (
        .clk    (clk),
        .enable (wr_valid && wr_addr == ADDR_SHIFT),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        if (!rst_n) begin
            shift_handshake  <= 5'd0;
            shift_first_byte <= 5'd0;
        end else begin
            shift_handshake  <= wr_data[4:0];
            shift_first_byte <= wr_data[12:8];
        end
    end

    // event counters
    reg        sample_strobe;
    reg        coalesce_strobe;
    reg        stall_strobe;
    reg [31:0] samples;
    reg [31:0] coalesces;
    reg [31:0] stalls;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_strobe   <= 1'b0;
            coalesce_strobe <= 1'b0;
            stall_strobe    <= 1'b0;
        end else begin
            sample_strobe   <= sample_taken;
            coalesce_strobe <= coalesced;
            stall_strobe    <= stalled;
        end
    end

    // each counter is clocked only by its strobe
    wire samples_clk;
    wire coalesces_clk;
    wire stalls_clk;

    lse_clock_gate u_gate_samples (
        .clk    (clk),
        .enable (sample_strobe),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (samples_clk)
    );

    lse_clock_gate u_gate_coalesces (
        .clk    (clk),
        .enable (coalesce_strobe),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (coalesces_clk)
    );

    lse_clock_gate u_gate_stalls (
        .clk    (clk),
        .enable (stall_strobe),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (stalls_clk)
    );

    always @(posedge samples_clk) begin
        if (!rst_n)
            samples <= 32'd0;
        else
            samples <= samples + 1'b1;
    end

    always @(posedge coalesces_clk) begin
        if (!rst_n)
            coalesces <= 32'd0;
        else
            coalesces <= coalesces + 1'b1;
    end

    always @(posedge stalls_clk) begin
        if (!rst_n)
            stalls <= 32'd0;
        else
            stalls <= stalls + 1'b1;
    end

    assign regs = {
        96'd0,
        stalls,
        coalesces,
        samples,
        19'd0, shift_first_byte, 3'd0, shift_handshake,
        24'h4C5301, 6'd0, slice_number
    };

endmodule
