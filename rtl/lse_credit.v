module lse_credit (
    input        clk,
    input        rst_n,
    input  [3:0] credit,
    input  [3:0] reserve,
    input  [3:0] returned,
    input        offered,
    output       available
);

    reg  [4:0] count [0:3];
    wire [3:0] enough;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            always @(posedge clk) begin
                if (!rst_n)
                    count[k] <= 5'd0;
                else
                    count[k] <= count[k] + {4'd0, credit[k]} + {4'd0, returned[k]} - {4'd0, reserve[k]};
            end

            // room for this cycle's reservation, one for the slot already offered, and one more
            assign enough[k] = count[k] >= 5'd1 + {4'd0, reserve[k]} + {4'd0, offered};
        end
    endgenerate

    assign available = &enough;

endmodule
