module lse_hash (
    input  [103:0] event_fields,
    input  [1:0]   event_type,
    output [6:0]   index0,
    output [6:0]   index1,
    output [29:0]  tag
);

    // column i of the hash matrix is the xorshift64 state after i+1 steps, and
    // this returns one row of it: bit i is set when key bit i feeds hash bit row
    function [104:0] hash_mask;
        input [5:0] row;
        reg [63:0] state;
        integer i;
        begin
            state = 64'h9E3779B97F4A7C15;
            hash_mask = 105'd0;
            for (i = 0; i < 105; i = i + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 7);
                state = state ^ (state << 17);
                hash_mask[i] = state[row];
            end
        end
    endfunction

    // event bits 159:56 and the type, canonical key with the client first
    wire [31:0] source_ip   = event_fields[103:72];
    wire [31:0] dest_ip     = event_fields[71:40];
    wire [15:0] source_port = event_fields[39:24];
    wire [15:0] dest_port   = event_fields[23:8];
    wire [7:0]  protocol    = event_fields[7:0];
    wire        kind        = event_type[1];
    wire        closing     = event_type[0];

    wire [31:0] client_ip   = closing ? dest_ip : source_ip;
    wire [31:0] server_ip   = closing ? source_ip : dest_ip;
    wire [15:0] client_port = closing ? dest_port : source_port;
    wire [15:0] server_port = closing ? source_port : dest_port;

    wire [104:0] key = {client_ip, server_ip, client_port, server_port, protocol, kind};

    // one parity tree per hash bit
    wire [36:0] hash;

    genvar j;
    generate
        for (j = 0; j < 37; j = j + 1) begin : g_bit
            localparam [104:0] MASK = hash_mask(j[5:0]);
            assign hash[j] = ^(key & MASK);
        end
    endgenerate

    assign index0 = hash[6:0];
    assign tag    = hash[36:7];

    lse_alternate u_alternate (
        .tag      (tag),
        .index    (index0),
        .alternate(index1)
    );

endmodule
