module lse_slice_regs (
    input             clk,
    input             rst_n,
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

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_handshake  <= 5'd0;
            shift_first_byte <= 5'd0;
        end else if (wr_valid && wr_addr == ADDR_SHIFT) begin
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
            samples         <= 32'd0;
            coalesces       <= 32'd0;
            stalls          <= 32'd0;
        end else begin
            sample_strobe   <= sample_taken;
            coalesce_strobe <= coalesced;
            stall_strobe    <= stalled;
            if (sample_strobe)
                samples <= samples + 1'b1;
            if (coalesce_strobe)
                coalesces <= coalesces + 1'b1;
            if (stall_strobe)
                stalls <= stalls + 1'b1;
        end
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
