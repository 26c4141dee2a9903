module lse_reset_sync (
    input  clk,
    input  rst_n_raw,
    input  test_mode,
    output rst_n
);

    // both edges are synchronized: plain flops without an asynchronous clear, so that
    // no flop downstream sees the reset change inside its setup window
    reg [2:0] stage;

    always @(posedge clk) begin
        stage <= {stage[1:0], rst_n_raw};
    end

    // in test mode the tester drives the reset directly
    assign rst_n = test_mode ? rst_n_raw : stage[2];

endmodule
