module lse_drain (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             start,
    input             start_epoch,
    input             abandon,
    output            busy,
    output            request,
    output reg [7:0]  row,
    output reg        epoch,
    input      [7:0]  have,
    input      [255:0] words,
    output            take,
    input             drn_credit,
    output reg        drn_valid,
    output reg [63:0] drn_data
);

    // row sequence
    reg collecting;

    reg        send_full;
    reg [1:0]  send_word;
    reg [2:0]  send_swizzle;
    reg [255:0] send_buffer;
    reg [3:0]  credits;

    wire sending   = send_full && (credits != 4'd0);
    wire send_last = sending && (send_word == 2'd3);
    wire transfer  = collecting && (&have) && (!send_full || send_last);

    assign take    = transfer;
    assign request = !abandon && (start || (transfer && (row != 8'd255)));
    assign busy    = collecting || send_full;

    always @(posedge clk) begin
        if (!rst_n)
            collecting <= 1'b0;
        else if (abandon)
            collecting <= 1'b0;
        else if (start)
            collecting <= 1'b1;
        else if (transfer && row == 8'd255)
            collecting <= 1'b0;
    end

    always @(posedge clk) begin
        if (start) begin
            row   <= 8'd0;
            epoch <= ~start_epoch;
        end else if (transfer) begin
            row <= row + 1'b1;
        end
    end

    // beat buffer, banks in their own order until the word is picked
    always @(posedge clk) begin
        if (!rst_n)
            send_full <= 1'b0;
        else if (abandon)
            send_full <= 1'b0;
        else if (transfer)
            send_full <= 1'b1;
        else if (send_last)
            send_full <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            send_word <= 2'd0;
        else if (transfer)
            send_word <= 2'd0;
        else if (sending)
            send_word <= send_word + 1'b1;
    end

    wire buffer_clk;

    lse_clock_gate u_gate_buffer (
        .clk    (clk),
        .enable (transfer),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        send_buffer  <= words;
        send_swizzle <= row[6:4];
    end

    // word credits from the merger
    reg credit_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits   <= 4'd8;
        end else begin
            credit_in <= drn_credit;
            credits   <= credits + {3'd0, credit_in} - {3'd0, sending};
        end
    end

    // lane k of the beat sits in bank k xor row[6:4]
    wire [2:0] bank_even = {send_word, 1'b0} ^ send_swizzle;
    wire [2:0] bank_odd  = {send_word, 1'b1} ^ send_swizzle;

    always @(posedge clk) begin
        if (!rst_n) begin
            drn_valid <= 1'b0;
            drn_data  <= 64'd0;
        end else begin
            drn_valid <= sending;
            if (sending)
                drn_data <= {send_buffer[32*bank_odd +: 32], send_buffer[32*bank_even +: 32]};
        end
    end

endmodule
