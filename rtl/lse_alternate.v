module lse_alternate (
    input  [29:0] tag,
    input  [6:0]  index,
    output [6:0]  alternate
);

    wire [6:0] fold = tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21] ^ {5'b0, tag[29:28]};

    // a zero fold would map the entry onto its own bucket
    wire [6:0] offset = (fold == 7'd0) ? 7'h01 : fold;

    assign alternate = index ^ offset;

endmodule
