module lse_scrub (
    input             clk,
    input             rst_n,
    input             load,
    input      [31:0] load_stamp,
    input      [31:0] interval,
    input             plan,
    input             taken,
    output            due,
    output reg [6:0]  row,
    output reg [31:0] now
);

    reg [3:0]  phase;
    reg [31:0] timer;

    // clock-advanced time, 8 ns per 9 cycles between events
    always @(posedge clk) begin
        if (!rst_n) begin
            now <= 32'd0;
            phase <= 4'd0;
        end else if (load) begin
            now <= load_stamp;
            phase <= 4'd0;
        end else if (phase == 4'd8) begin
            now <= now + 32'd8;
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // interval timer
    always @(posedge clk) begin
        if (!rst_n)
            timer <= 32'd0;
        else if (plan)
            timer <= 32'd0;
        else if (!due)
            timer <= timer + 32'd1;
    end

    assign due = timer >= interval - 32'd1;

    always @(posedge clk) begin
        if (!rst_n)
            row <= 7'd0;
        else if (taken)
            row <= row + 7'd1;
    end

endmodule
