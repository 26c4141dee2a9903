module lse_match (
    input  [63:0] entry,
    input         kind,
    input  [29:0] tag,
    input  [31:0] stamp,
    input  [31:0] limit,
    input         wrapped,
    output        match,
    output        expired
);

    // with limit = stamp - threshold - 1 (mod 2^32) and wrapped = (stamp <= threshold),
    // the entry is older than the threshold exactly when its time lies outside (limit, stamp]
    // on the 32-bit circle, which needs two comparisons and no subtraction per entry
    wire [31:0] opened = entry[31:0];
    wire        ahead  = opened > stamp;
    wire        behind = opened <= limit;
    wire        old    = wrapped ? (ahead & behind) : (ahead | behind);

    assign expired = entry[63] & old;
    assign match   = entry[63] & ~old & (entry[62] == kind) & (entry[61:32] == tag);

endmodule
