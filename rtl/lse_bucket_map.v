module lse_bucket_map (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             head_valid,
    input      [38:0] head_data,
    output            pop,
    input      [4:0]  shift_handshake,
    input      [4:0]  shift_first_byte,
    input      [7:0]  bank_accept,
    input             banks_idle,
    input             drain_busy,
    input             bist_run,
    output     [7:0]  update_valid,
    output reg [7:0]  update_row,
    output reg        update_epoch,
    output            drain_start,
    output            stalled,
    output            empty
);

    // stage 1: shift
    reg        s1_valid;
    reg        s1_marker;
    reg        s1_epoch;
    reg        s1_kind;
    reg [3:0]  s1_service;
    reg [16:0] s1_value;
    reg        s1_over;

    wire        head_kind  = head_data[36];
    wire [4:0]  head_shift = head_kind ? shift_first_byte : shift_handshake;
    wire [31:0] shifted    = head_data[31:0] >> head_shift;

    // stage 2: bank and row, ready for the queues
    reg       s2_valid;
    reg       s2_marker;
    reg [7:0] s2_bank;

    wire sample_go = |(bank_accept & s2_bank);
    wire marker_go = bist_run || (banks_idle && !drain_busy);
    wire advance   = !s2_valid || (s2_marker ? marker_go : sample_go);

    assign pop = head_valid && advance;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= head_valid;
            s2_valid <= s1_valid;
        end
    end

    // The payload gates open only for a valid sample, because advance comes late from the queues'
    // row compare. Payload behind a clear valid bit is never read.
    wire s1_clk;

    lse_clock_gate u_gate_s1 (
        .clk    (clk),
        .enable (head_valid),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        if (advance) begin
            s1_marker  <= head_data[38];
            s1_epoch   <= head_data[37];
            s1_kind    <= head_kind;
            s1_service <= head_data[35:32];
            s1_value   <= shifted[16:0];
            s1_over    <= |shifted[31:17];
        end
    end

    // leading one of the shifted value gives the octave, the two bits below it the quarter
    reg     [3:0] octave;
    reg     [1:0] quarter;
    integer       p;

    always @(*) begin
        octave  = 4'd0;
        quarter = s1_value[1:0];
        for (p = 2; p <= 16; p = p + 1) begin
            if (s1_value[p]) begin
                octave  = p[3:0] - 4'd1;
                quarter = s1_value[p-1 -: 2];
            end
        end
    end

    wire [5:0] bucket = s1_over ? 6'd63 : {octave, quarter};
    wire [2:0] bank   = bucket[2:0] ^ s1_service[2:0];

    wire s2_clk;

    lse_clock_gate u_gate_s2 (
        .clk    (clk),
        .enable (s1_valid),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        if (advance) begin
            s2_marker    <= s1_marker;
            s2_bank      <= 8'd1 << bank;
            update_epoch <= s1_epoch;
            update_row   <= {s1_service, s1_kind, bucket[5:3]};
        end
    end

    // a marker starts the drain once every older update has been written back
    assign update_valid = s2_bank & {8{s2_valid && !s2_marker}};
    assign drain_start  = s2_valid && s2_marker && !bist_run && banks_idle && !drain_busy;
    assign stalled      = s2_valid && !s2_marker && !sample_go;
    assign empty        = !s1_valid && !s2_valid;

endmodule
