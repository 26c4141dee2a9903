module lse_sample_fifo (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         smp_valid,
    input  [38:0] smp_data,
    input         pop,
    output        head_valid,
    output [38:0] head_data,
    output        empty,
    output        sample_taken,
    input         clear_done,
    output reg    credit
);

    localparam [4:0] DEPTH = 5'd16;

    // port register
    reg        in_valid;
    reg [38:0] in_data;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= smp_valid;
    end

    // The port data loads only with a sample, gated by the port pin itself, so that the gate's
    // enable leaves the outside its whole budget. in_data is read only beside in_valid.
    wire in_clk;

    lse_clock_gate u_gate_in (
        .clk    (clk),
        .enable (smp_valid),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_data <= smp_data;
    end

    assign sample_taken = in_valid && !in_data[38];

    // storage, one clock gate for each entry in place of its load mux
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    reg [4:0]  count;

    wire [38:0] store [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [38:0] value;

            lse_clock_gate u_gate (
                .clk    (clk),
                .enable (in_valid && (write_ptr == i)),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .gclk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= in_data;
            end

            assign store[i] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 5'd0;
        end else begin
            if (in_valid)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            if (in_valid && !pop)
                count <= count + 1'b1;
            else if (pop && !in_valid)
                count <= count - 1'b1;
        end
    end

    assign head_valid = (count != 5'd0);
    assign head_data  = store[read_ptr];
    assign empty      = !head_valid && !in_valid;

    // credits: one per popped entry, and the initial credits once the memory clear is done
    reg  [4:0] owed;
    wire       owed_any = (owed != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            owed   <= 5'd0;
            credit <= 1'b0;
        end else begin
            owed   <= owed + (clear_done ? DEPTH : 5'd0) - {4'd0, owed_any && !pop};
            credit <= owed_any || pop;
        end
    end

endmodule
