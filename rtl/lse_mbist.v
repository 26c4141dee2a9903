module lse_mbist #(
    parameter ADDR_WIDTH = 7,
    parameter NUM_MEMS   = 8
) (
    input                      clk,
    input                      rst_n,
    input                      start,
    output                     busy,
    output                     done,
    output [NUM_MEMS-1:0]      fail,
    output                     mem_en,
    output                     mem_we,
    output [ADDR_WIDTH-1:0]    mem_addr,
    output [63:0]              mem_wdata,
    input  [NUM_MEMS*64-1:0]   mem_rdata
);

    // march elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0),
    // 6 up(w0) with zero data, run after the second background
    localparam [2:0] ELEMENT_CLEAR = 3'd6;

    reg                  running;
    reg                  finished;
    reg [NUM_MEMS-1:0]   fail_flags;
    reg [2:0]            element;
    reg                  background;
    reg                  write_op;
    reg [ADDR_WIDTH-1:0] address;
    reg                  pattern_even;
    reg                  pattern_odd;

    // sequencing
    wire two_ops       = (element >= 3'd1) && (element <= 3'd4);
    wire count_down    = (element == 3'd3) || (element == 3'd4);
    wire last_address  = count_down ? (address == {ADDR_WIDTH{1'b0}}) : (address == {ADDR_WIDTH{1'b1}});
    wire address_done  = !two_ops || write_op;
    wire element_done  = address_done && last_address;
    wire test_done     = element_done && (element == ELEMENT_CLEAR);
    wire hold_address  = (element == 3'd2) || (element == 3'd4);

    reg [2:0]            next_element;
    reg                  next_background;
    reg                  next_write_op;
    reg [ADDR_WIDTH-1:0] next_address;

    always @(*) begin
        next_element    = element;
        next_background = background;
        next_write_op   = write_op;
        next_address    = address;
        if (two_ops && !write_op) begin
            next_write_op = 1'b1;
        end else if (!element_done) begin
            next_write_op = two_ops ? 1'b0 : write_op;
            next_address  = count_down ? address - 1'b1 : address + 1'b1;
        end else begin
            // elements 3 and 5 start on the address where 2 and 4 ended, the others wrap around
            if (!hold_address)
                next_address = count_down ? address - 1'b1 : address + 1'b1;
            if (element == 3'd5) begin
                next_background = 1'b1;
                next_element    = background ? ELEMENT_CLEAR : 3'd0;
            end else begin
                next_element = element + 1'b1;
            end
            next_write_op = (next_element == 3'd0) || (next_element == ELEMENT_CLEAR);
        end
    end

    // data polarity: writes of w1 in elements 1 and 3, reads of r1 in elements 2 and 4
    wire next_invert = next_write_op ? ((next_element == 3'd1) || (next_element == 3'd3))
                                     : ((next_element == 3'd2) || (next_element == 3'd4));
    wire next_clear  = (next_element == ELEMENT_CLEAR);

    always @(posedge clk) begin
        if (!rst_n) begin
            running      <= 1'b0;
            finished     <= 1'b0;
            element      <= 3'd0;
            background   <= 1'b0;
            write_op     <= 1'b0;
            address      <= {ADDR_WIDTH{1'b0}};
            pattern_even <= 1'b0;
            pattern_odd  <= 1'b0;
        end else if (start && !running) begin
            running      <= 1'b1;
            finished     <= 1'b0;
            element      <= 3'd0;
            background   <= 1'b0;
            write_op     <= 1'b1;
            address      <= {ADDR_WIDTH{1'b0}};
            pattern_even <= 1'b0;
            pattern_odd  <= 1'b0;
        end else if (running) begin
            if (test_done) begin
                running  <= 1'b0;
                finished <= 1'b1;
                write_op <= 1'b0;
            end else begin
                element      <= next_element;
                background   <= next_background;
                write_op     <= next_write_op;
                address      <= next_address;
                // background a is 0 and all ones, background b is 5555 and aaaa
                pattern_even <= !next_clear && (next_invert ^ next_background);
                pattern_odd  <= !next_clear && next_invert;
            end
        end
    end

    // read check, one cycle after the read edge
    reg check_valid;
    reg check_even;
    reg check_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= running && !write_op;
        end
    end

    always @(posedge clk) begin
        check_even <= pattern_even;
        check_odd  <= pattern_odd;
    end

    wire [63:0] expected = {32{check_odd, check_even}};

    wire [NUM_MEMS-1:0] mismatch;

    genvar m;
    generate
        for (m = 0; m < NUM_MEMS; m = m + 1) begin : g_compare
            assign mismatch[m] = |(mem_rdata[64*m+63:64*m] ^ expected);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            fail_flags <= {NUM_MEMS{1'b0}};
        else if (start && !running)
            fail_flags <= {NUM_MEMS{1'b0}};
        else if (check_valid)
            fail_flags <= fail_flags | mismatch;
    end

    assign busy      = running;
    assign done      = finished;
    assign fail      = fail_flags;
    assign mem_en    = running;
    assign mem_we    = write_op;
    assign mem_addr  = address;
    assign mem_wdata = {32{pattern_odd, pattern_even}};

endmodule
