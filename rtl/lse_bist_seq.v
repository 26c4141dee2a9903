module lse_bist_seq (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input         pipe_idle,
    input         table_done,
    input  [7:0]  table_fail,
    input  [3:0]  slice_done,
    input  [31:0] slice_fail,
    output        bist_req,
    output        bist_active,
    output        table_start,
    output        bist_run,
    output        restart,
    output        running,
    output        done,
    output        pass,
    output [7:0]  table_fail_result,
    output [31:0] bank_fail_result
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_EMPTY   = 3'd1;
    localparam [2:0] STATE_RUN     = 3'd2;
    localparam [2:0] STATE_RESTART = 3'd3;

    reg [2:0]  state;
    reg [1:0]  wait_count;
    reg        start_table;
    reg        run_slices;
    reg        restart_pulse;
    reg        result_done;
    reg [7:0]  table_result;
    reg [31:0] bank_result;

    wire all_done = table_done && (slice_done == 4'hF);

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            wait_count    <= 2'd0;
            start_table   <= 1'b0;
            run_slices    <= 1'b0;
            restart_pulse <= 1'b0;
            result_done   <= 1'b0;
        end else begin
            start_table <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    restart_pulse <= 1'b0;
                    if (start) begin
                        state       <= STATE_EMPTY;
                        wait_count  <= 2'd0;
                        result_done <= 1'b0;
                    end
                end

                // pipe_idle is only trusted once bist_req has had time to close the port
                STATE_EMPTY: begin
                    if (wait_count != 2'd3)
                        wait_count <= wait_count + 1'b1;
                    else if (pipe_idle) begin
                        state       <= STATE_RUN;
                        start_table <= 1'b1;
                        run_slices  <= 1'b1;
                        wait_count  <= 2'd0;
                    end
                end

                STATE_RUN: begin
                    if (wait_count != 2'd3)
                        wait_count <= wait_count + 1'b1;
                    else if (all_done) begin
                        state         <= STATE_RESTART;
                        run_slices    <= 1'b0;
                        restart_pulse <= 1'b1;
                        result_done   <= 1'b1;
                        wait_count    <= 2'd0;
                    end
                end

                default: begin
                    if (wait_count != 2'd1) begin
                        wait_count <= wait_count + 1'b1;
                    end else begin
                        state         <= STATE_IDLE;
                        restart_pulse <= 1'b0;
                    end
                end
            endcase
        end
    end

    // results, taken at the end of the run
    wire result_clk;

    lse_clock_gate u_gate_result (
        .clk    (clk),
        .enable (state == STATE_RUN),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (!rst_n) begin
            table_result <= 8'd0;
            bank_result  <= 32'd0;
        end else if (wait_count == 2'd3 && all_done) begin
            table_result <= table_fail;
            bank_result  <= slice_fail;
        end
    end

    // the port stays closed through the restart, whose reset would clear an event taken there
    assign bist_req          = (state != STATE_IDLE);
    assign bist_active       = (state != STATE_IDLE);
    assign table_start       = start_table;
    assign bist_run          = run_slices;
    assign restart           = restart_pulse;
    assign running           = (state != STATE_IDLE);
    assign done              = result_done;
    assign pass              = result_done && (table_result == 8'd0) && (bank_result == 32'd0);
    assign table_fail_result = table_result;
    assign bank_fail_result  = bank_result;

endmodule
