module lse_replay #(
    parameter WIDTH = 87
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              new_valid,
    input  [WIDTH-1:0] new_op,
    input              chain_valid,
    input  [WIDTH-1:0] chain_op,
    input              hold,
    input              restart,
    input  [2:0]       restart_index,
    output             out_valid,
    output [WIDTH-1:0] out_op,
    output [2:0]       out_index,
    output [2:0]       backlog
);

    // every operation that enters the pipeline keeps a copy here until it is resolved, so that
    // the operations younger than a displacement chain can be issued again in their order
    wire [WIDTH-1:0] ring [0:7];
    reg  [2:0]       write_ptr;
    reg  [2:0]       read_ptr;

    wire pending = read_ptr != write_ptr;
    wire issue   = ~chain_valid & ~hold & (pending | new_valid);

    // each entry has its own clock gate in place of a load mux
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] op;

            lse_clock_gate u_gate (
                .clk    (clk),
                .enable (new_valid && (write_ptr == k)),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .gclk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                op <= new_op;
            end

            assign ring[k] = op;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
        end else begin
            if (new_valid)
                write_ptr <= write_ptr + 3'd1;
            if (restart)
                read_ptr <= restart_index;
            else if (issue)
                read_ptr <= read_ptr + 3'd1;
        end
    end

    assign out_valid = chain_valid | issue;
    assign out_op    = chain_valid ? chain_op : (pending ? ring[read_ptr] : new_op);
    assign out_index = read_ptr;
    assign backlog   = write_ptr - read_ptr;

endmodule
