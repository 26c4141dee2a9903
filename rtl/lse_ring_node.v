module lse_ring_node #(
    parameter NUM_REGS = 16
) (
    input                     ring_clk,
    input                     ring_rst_n,
    input                     clk,
    input                     rst_n,
    input                     scan_en,
    input  [2:0]              node_id,
    input                     in_valid,
    input  [7:0]              in_data,
    output                    out_valid,
    output [7:0]              out_data,
    output                    wr_valid,
    output [7:0]              wr_addr,
    output [31:0]             wr_data,
    input  [NUM_REGS*32-1:0]  regs
);

    localparam [1:0] OP_READ  = 2'b01;
    localparam [1:0] OP_WRITE = 2'b10;

    localparam [2:0] STATUS_OK    = 3'b001;
    localparam [2:0] STATUS_RESET = 3'b010;
    localparam [2:0] STATUS_BUSY  = 3'b011;

    // synchronizers
    wire req_sync;
    wire ack_sync;
    wire core_ready;

    reg                    request;
    reg                    acknowledge;
    reg [NUM_REGS*32-1:0]  snapshot;

    lse_sync u_req_sync (
        .clk(clk),
        .d  (request),
        .q  (req_sync)
    );

    lse_sync u_ack_sync (
        .clk(ring_clk),
        .d  (acknowledge),
        .q  (ack_sync)
    );

    lse_sync u_core_reset_sync (
        .clk(ring_clk),
        .d  (rst_n),
        .q  (core_ready)
    );

    // frame position
    reg [2:0] byte_count;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            byte_count <= 3'd0;
        else if (!in_valid || byte_count == 3'd5)
            byte_count <= 3'd0;
        else
            byte_count <= byte_count + 1'b1;
    end

    wire first_byte   = in_valid && (byte_count == 3'd0);
    wire address_byte = in_valid && (byte_count == 3'd1);
    wire data_byte    = in_valid && (byte_count >= 3'd2);
    wire last_byte    = in_valid && (byte_count == 3'd5);

    // access decision on the first byte
    reg        access_valid;
    reg        write_busy;
    reg        frame_read;
    reg        frame_write;
    reg [7:0]  frame_address;
    reg [23:0] frame_data;

    wire addressed = first_byte && (in_data[7:5] == node_id) && (in_data[4:2] == 3'b000);
    wire accepted  = access_valid && !write_busy;

    wire [2:0] status = !access_valid ? STATUS_RESET :
                        write_busy    ? STATUS_BUSY  : STATUS_OK;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            frame_read  <= 1'b0;
            frame_write <= 1'b0;
        end else if (first_byte) begin
            frame_read  <= addressed && accepted && (in_data[1:0] == OP_READ);
            frame_write <= addressed && accepted && (in_data[1:0] == OP_WRITE);
        end else if (!in_valid) begin
            frame_read  <= 1'b0;
            frame_write <= 1'b0;
        end
    end

    // frame registers, clocked only while bytes pass
    wire frame_clk;

    lse_clock_gate u_gate_frame (
        .clk    (ring_clk),
        .enable (in_valid),
        .rst_n  (ring_rst_n),
        .scan_en(scan_en),
        .gclk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (address_byte)
            frame_address <= in_data;
        if (data_byte)
            frame_data <= {in_data, frame_data[23:8]};
    end

    // read data, taken from the copy once per frame so that a copy update cannot tear it
    reg [31:0] copy [0:NUM_REGS-1];
    reg [31:0] read_word;

    localparam INDEX_WIDTH = $clog2(NUM_REGS);

    wire        mapped    = ({24'd0, frame_address} < NUM_REGS);
    wire [31:0] copy_word = mapped ? copy[frame_address[INDEX_WIDTH-1:0]] : 32'd0;

    always @(posedge frame_clk) begin
        if (in_valid && byte_count == 3'd2)
            read_word <= {8'd0, copy_word[31:8]};
        else if (data_byte)
            read_word <= {8'd0, read_word[31:8]};
    end

    // byte stream, one cycle through the node
    reg       out_valid_reg;
    reg [7:0] out_data_reg;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            out_valid_reg <= 1'b0;
        else
            out_valid_reg <= in_valid;
    end

    always @(posedge ring_clk) begin
        if (addressed)
            out_data_reg <= {in_data[7:5], status, in_data[1:0]};
        else if (frame_read && in_valid && byte_count == 3'd2)
            out_data_reg <= copy_word[7:0];
        else if (frame_read && data_byte)
            out_data_reg <= read_word[7:0];
        else
            out_data_reg <= in_data;
    end

    assign out_valid = out_valid_reg & ring_rst_n;
    assign out_data  = out_data_reg;

    // ring side of the handshake
    reg        carry_write;
    reg [7:0]  hold_address;
    reg [31:0] hold_data;

    wire take_write = last_byte && frame_write && core_ready;
    wire round_done = request && ack_sync;

    // The held write keeps its load condition behind the gate, because a ring reset opens the
    // gate and must leave the write alone.
    wire hold_clk;

    lse_clock_gate u_gate_hold (
        .clk    (ring_clk),
        .enable (take_write),
        .rst_n  (ring_rst_n),
        .scan_en(scan_en),
        .gclk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (take_write) begin
            hold_address <= frame_address;
            hold_data    <= {in_data, frame_data};
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n || !core_ready) begin
            request      <= 1'b0;
            access_valid <= 1'b0;
            write_busy   <= 1'b0;
        end else begin
            if (!request && !ack_sync) begin
                request <= 1'b1;
            end else if (round_done) begin
                request      <= 1'b0;
                access_valid <= 1'b1;
            end
            if (take_write)
                write_busy <= 1'b1;
            else if (round_done && carry_write)
                write_busy <= 1'b0;
        end
    end

    // the write flag is held data like the address and is left alone by a ring reset. It changes only
    // when a round starts, because a stale req_sync can still make the clk side sample it after a reset.
    always @(posedge ring_clk) begin
        if (ring_rst_n && core_ready && !request && !ack_sync)
            carry_write <= write_busy;
    end

    // the copy keeps its condition too, since a ring reset must not load it
    wire copy_clk;

    lse_clock_gate u_gate_copy (
        .clk    (ring_clk),
        .enable (round_done),
        .rst_n  (ring_rst_n),
        .scan_en(scan_en),
        .gclk   (copy_clk)
    );

    integer k;

    always @(posedge copy_clk) begin
        if (round_done && ring_rst_n && core_ready) begin
            for (k = 0; k < NUM_REGS; k = k + 1)
                copy[k] <= snapshot[32*k+31 -: 32];
        end
    end

    // clk side of the handshake
    localparam [1:0] CORE_IDLE   = 2'd0;
    localparam [1:0] CORE_APPLY  = 2'd1;
    localparam [1:0] CORE_SAMPLE = 2'd2;
    localparam [1:0] CORE_ACK    = 2'd3;

    reg [1:0]              core_state;
    reg [1:0]              settle_count;
    reg                    write_pulse;
    reg [7:0]              write_address;
    reg [31:0]             write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_state   <= CORE_IDLE;
            settle_count <= 2'd0;
            write_pulse  <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            write_pulse <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (req_sync) begin
                        write_pulse  <= carry_write;
                        settle_count <= 2'd0;
                        core_state   <= CORE_APPLY;
                    end
                end

                // a bist start reaches the status bits three edges after the write, so the
                // copy waits four cycles to show the effect of every register written
                CORE_APPLY: begin
                    settle_count <= settle_count + 1'b1;
                    if (settle_count == 2'd3)
                        core_state <= CORE_SAMPLE;
                end
                CORE_SAMPLE: begin
                    acknowledge <= 1'b1;
                    core_state  <= CORE_ACK;
                end
                default: begin
                    if (!req_sync) begin
                        acknowledge <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // held data from the ring side, stable while req_sync is high
    wire write_clk;

    lse_clock_gate u_gate_write (
        .clk    (clk),
        .enable (core_state == CORE_IDLE && req_sync),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (core_state == CORE_IDLE && req_sync) begin
            write_address <= hold_address;
            write_data    <= hold_data;
        end
    end

    // Taken one cycle after the write, so that the copy shows it. The snapshot keeps its condition
    // behind the gate, so that a core reset, which opens the gate, leaves the last snapshot for a
    // round that completes on the ring side before the reset reaches it.
    wire snapshot_clk;

    lse_clock_gate u_gate_snapshot (
        .clk    (clk),
        .enable (core_state == CORE_SAMPLE),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (core_state == CORE_SAMPLE)
            snapshot <= regs;
    end

    assign wr_valid = write_pulse;
    assign wr_addr  = write_address;
    assign wr_data  = write_data;

endmodule
