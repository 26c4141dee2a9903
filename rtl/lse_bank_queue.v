module lse_bank_queue #(
    parameter DEPTH = 8
) (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        in_valid,
    input  [7:0] in_row,
    input        in_epoch,
    output       in_accept,
    output       in_coalesce,
    input        pop,
    output       head_valid,
    output [7:0] head_row,
    output       head_epoch,
    output [7:0] head_count
);

    // entry layout {row[7:0], epoch, count[7:0]}, entry 0 is the head
    localparam WIDTH = 17;

    reg [DEPTH-1:0]       valid;
    reg [DEPTH*WIDTH-1:0] entry;

    // match against every waiting entry
    wire [DEPTH-1:0] match;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_match
            wire [7:0] row   = entry[WIDTH*i+16 -: 8];
            wire       epoch = entry[WIDTH*i+8];
            assign match[i] = valid[i] && (row == in_row) && (epoch == in_epoch);
        end
    endgenerate

    // The head leaves in a cycle with a pop, so an update for its row becomes a new entry.
    wire [DEPTH-1:0] target = match & ~{{(DEPTH-1){1'b0}}, pop};

    wire hit  = |target;
    wire room = !valid[DEPTH-1] || pop;
    wire push = in_valid && !hit && room;

    assign in_accept   = hit || room;
    assign in_coalesce = in_valid && hit;

    // Entries and valid bits change only with an update or a pop, which are rare in each bank,
    // so the queue shares one gate.
    wire queue_clk;

    lse_clock_gate u_gate (
        .clk    (clk),
        .enable (in_valid || pop),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (queue_clk)
    );

    // entries with their coalesced count, extended by an empty slot above the tail
    wire [(DEPTH+1)*WIDTH-1:0] bumped;
    wire [DEPTH+1:0]           valid_ext = {1'b0, valid, 1'b1};

    assign bumped[(DEPTH+1)*WIDTH-1 -: WIDTH] = {WIDTH{1'b0}};

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire [7:0] count    = entry[WIDTH*i+7 -: 8];
            wire       increase = in_coalesce && target[i];

            assign bumped[WIDTH*i+WIDTH-1 -: WIDTH] = {entry[WIDTH*i+16 -: 9], count + {7'd0, increase}};

            wire below_valid = valid_ext[i];
            wire above_valid = valid_ext[i+2];
            wire tail_slot   = pop ? (valid[i] && !above_valid) : (!valid[i] && below_valid);
            wire load_new    = push && tail_slot;

            always @(posedge queue_clk) begin
                if (!rst_n)
                    valid[i] <= 1'b0;
                else if (pop)
                    valid[i] <= above_valid || load_new;
                else
                    valid[i] <= valid[i] || load_new;
            end

            always @(posedge queue_clk) begin
                if (load_new)
                    entry[WIDTH*i+WIDTH-1 -: WIDTH] <= {in_row, in_epoch, 8'd1};
                else if (pop)
                    entry[WIDTH*i+WIDTH-1 -: WIDTH] <= bumped[WIDTH*(i+1)+WIDTH-1 -: WIDTH];
                else
                    entry[WIDTH*i+WIDTH-1 -: WIDTH] <= bumped[WIDTH*i+WIDTH-1 -: WIDTH];
            end
        end
    endgenerate

    assign head_valid = valid[0];
    assign head_row   = entry[16:9];
    assign head_epoch = entry[8];
    assign head_count = entry[7:0];

endmodule
