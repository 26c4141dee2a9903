module lse_epoch (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [31:0] epoch_len,
    input         stop,
    input         drain_busy,
    output        flip_req,
    input         flip_ack,
    output        overrun,
    output [31:0] epoch_number
);

    reg [31:0] count;
    reg        expired;
    reg        overrun_seen;
    reg        overrun_pulse;
    reg        request;
    reg [31:0] number;

    always @(posedge clk) begin
        if (!rst_n) begin
            count        <= 32'd0;
            expired      <= 1'b0;
            overrun_seen <= 1'b0;
        end else if (flip_ack) begin
            count        <= 32'd0;
            expired      <= 1'b0;
            overrun_seen <= 1'b0;
        end else begin
            // a length written below the running count ends the epoch at once
            if (!expired && !stop) begin
                if (count >= epoch_len)
                    expired <= 1'b1;
                else
                    count <= count + 1'b1;
            end
            if (expired && drain_busy)
                overrun_seen <= 1'b1;
        end
    end

    // epoch number
    wire number_clk;

    lse_clock_gate u_gate_number (
        .clk    (clk),
        .enable (flip_ack),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (number_clk)
    );

    always @(posedge number_clk) begin
        if (!rst_n)
            number <= 32'd0;
        else
            number <= number + 1'b1;
    end

    // the request must fall in the cycle after the acknowledge, or a second marker is taken
    always @(posedge clk) begin
        if (!rst_n) begin
            request       <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            request       <= expired && !drain_busy && !stop && !flip_ack;
            overrun_pulse <= expired && drain_busy && !overrun_seen && !flip_ack;
        end
    end

    assign flip_req     = request;
    assign overrun      = overrun_pulse;
    assign epoch_number = number;

endmodule
