module lse_export (
    input          clk,
    input          core_rst_n,
    input          rst_n,
    input          scan_en,
    input          bist_active,
    input          header_load,
    input  [255:0] header,
    input  [3:0]   drn_valid,
    input  [255:0] drn_data,
    output [3:0]   drn_credit,
    output         drain_busy,
    output         exp_tvalid,
    input          exp_tready,
    output [255:0] exp_tdata,
    output         exp_tlast,
    output [10:0]  exp_tuser
);

    reg          out_valid;
    reg  [255:0] out_data;
    reg          out_last;
    reg  [10:0]  out_user;
    reg          skid_valid;

    // the merger sends whenever the skid entry is free, and no drain state or clock gate
    // waits for exp_tready, which arrives late from the sink
    wire room = !skid_valid;

    // drain words from the slices, registered at the top's pins
    reg  [3:0]   word_valid;
    reg  [255:0] word_data;

    always @(posedge clk) begin
        if (!rst_n)
            word_valid <= 4'd0;
        else
            word_valid <= bist_active ? 4'd0 : drn_valid;
    end

    always @(posedge clk) begin
        word_data <= drn_data;
    end

    // epoch drain state
    reg        header_pending;
    reg        header_sent;
    reg        busy;
    reg [9:0]  beat_count;
    reg [31:0] drain_epoch;

    wire abort_pending;
    wire send_abort  = room && abort_pending;
    wire send_header = room && !abort_pending && !bist_active && header_pending;
    wire data_open   = room && !abort_pending && !bist_active && header_sent;

    // beat buffers, two beats of four words per slice
    wire [3:0]    beat_ready;
    wire [1023:0] beat_words;
    wire [31:0]   beat_rows;
    wire [3:0]    grant;
    wire          send_data = data_open && (beat_ready != 4'd0);

    genvar k;
    genvar j;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            reg [1:0]   write_word;
            reg         write_slot;
            reg         read_slot;
            reg [1:0]   complete;
            reg [7:0]   row;
            reg [3:0]   credits_owed;
            reg         credit_pulse;
            wire [511:0] store;

            wire freed   = send_data && grant[k];
            wire arrived = word_valid[k] && (write_word == 2'd3);

            // each buffer word has its own clock gate in place of a load mux
            for (j = 0; j < 8; j = j + 1) begin : g_word
                wire       word_clk;
                reg [63:0] value;

                lse_clock_gate u_gate (
                    .clk    (clk),
                    .enable (word_valid[k] && ({write_slot, write_word} == j)),
                    .rst_n  (rst_n),
                    .scan_en(scan_en),
                    .gclk   (word_clk)
                );

                always @(posedge word_clk) begin
                    value <= word_data[64*k+63 -: 64];
                end

                assign store[64*j+63 -: 64] = value;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_word <= 2'd0;
                    write_slot <= 1'b0;
                    read_slot  <= 1'b0;
                    complete   <= 2'd0;
                    row        <= 8'd0;
                end else begin
                    if (word_valid[k]) begin
                        write_word <= write_word + 1'b1;
                        if (write_word == 2'd3)
                            write_slot <= !write_slot;
                    end
                    if (freed) begin
                        read_slot <= !read_slot;
                        row       <= row + 1'b1;
                    end
                    complete <= complete + arrived - freed;
                end
            end

            // one credit per freed word, a beat frees four
            wire credit_now = (credits_owed != 4'd0) || freed;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credits_owed <= 4'd0;
                    credit_pulse <= 1'b0;
                end else begin
                    credits_owed <= credits_owed + (freed ? 4'd4 : 4'd0) - (credit_now ? 4'd1 : 4'd0);
                    credit_pulse <= credit_now;
                end
            end

            // a beat whose last word is still in the pin register is sent straight from there, which takes
            // one cycle out of the credit loop so that eight credits keep a slice at one word per cycle
            wire [255:0] stored = read_slot ? store[511:256] : store[255:0];
            wire [255:0] passed = {word_data[64*k+63 -: 64], stored[191:0]};

            assign beat_ready[k]                = (complete != 2'd0) || arrived;
            assign beat_words[256*k+255 -: 256] = (complete != 2'd0) ? stored : passed;
            assign beat_rows[8*k+7 -: 8]     = row;
            assign drn_credit[k]             = credit_pulse;
        end
    endgenerate

    // round robin among slices with a complete beat, starting after the last grant
    reg [1:0] last_grant;

    reg [2:0] rotated;

    always @(*) begin
        case (last_grant)
            2'd0:    rotated = beat_ready[3:1];
            2'd1:    rotated = {beat_ready[0], beat_ready[3:2]};
            2'd2:    rotated = {beat_ready[1:0], beat_ready[3]};
            default: rotated = beat_ready[2:0];
        endcase
    end

    wire [1:0] offset = rotated[0] ? 2'd0 :
                        rotated[1] ? 2'd1 :
                        rotated[2] ? 2'd2 : 2'd3;
    wire [1:0] winner = last_grant + 2'd1 + offset;

    assign grant = 4'b0001 << winner;

    always @(posedge clk) begin
        if (!rst_n)
            last_grant <= 2'd3;
        else if (send_data)
            last_grant <= winner;
    end

    wire         last_beat   = (beat_count == 10'd1023);
    wire [255:0] winner_beat = beat_words[256*winner+255 -: 256];
    wire [7:0]   winner_row  = beat_rows[8*winner+7 -: 8];

    always @(posedge clk) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
            header_sent    <= 1'b0;
            busy           <= 1'b0;
            beat_count     <= 10'd0;
        end else begin
            if (header_load) begin
                header_pending <= 1'b1;
                busy           <= 1'b1;
            end else if (send_header) begin
                header_pending <= 1'b0;
                header_sent    <= 1'b1;
            end else if (send_data) begin
                beat_count <= beat_count + 1'b1;
                if (last_beat) begin
                    header_sent <= 1'b0;
                    busy        <= 1'b0;
                end
            end
        end
    end

    // the abort flag, the skid entry and the export register see only the core reset, so that
    // a beat presented before a BIST restart is held until accepted and the abort beat follows it.
    // a beat still in the skid entry at the BIST start was never presented, so it is dropped and
    // its epoch counts as open until the abort beat ends it. a header that loads during the BIST
    // belongs to an epoch whose marker was taken before the start, so its export is aborted too
    reg abort_flag;
    reg bist_seen;

    wire bist_start  = bist_active && !bist_seen;
    wire export_open = busy || skid_valid;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            abort_flag <= 1'b0;
            bist_seen  <= 1'b0;
        end else begin
            bist_seen <= bist_active;
            if ((bist_start && export_open) || (bist_active && header_load))
                abort_flag <= 1'b1;
            else if (send_abort)
                abort_flag <= 1'b0;
        end
    end

    assign abort_pending = abort_flag;

    // A header that arrives while the abort beat waits must not change its epoch number. The gate
    // sees only the core reset, because an abort beat can still wait through a BIST restart.
    wire epoch_clk;

    lse_clock_gate u_gate_drain_epoch (
        .clk    (clk),
        .enable (header_load && !abort_flag),
        .rst_n  (core_rst_n),
        .scan_en(scan_en),
        .gclk   (epoch_clk)
    );

    always @(posedge epoch_clk) begin
        drain_epoch <= header[31:0];
    end

    // next beat
    wire choose_abort  = abort_pending;
    wire choose_header = !abort_pending && !bist_active && header_pending;
    wire out_candidate = abort_pending || (!bist_active && (header_pending || (header_sent && beat_ready != 4'd0)));
    wire send_beat     = room && out_candidate;

    wire [255:0] next_data = choose_abort  ? {1'b1, 223'd0, drain_epoch} :
                             choose_header ? header : winner_beat;
    wire         next_last = choose_abort || (!choose_header && last_beat);
    wire [10:0]  next_user = (choose_abort || choose_header) ? {1'b1, 2'd0, 8'd0} : {1'b0, winner, winner_row};

    // skid entry and export register valid
    wire out_take  = !out_valid || exp_tready;
    wire skid_keep = skid_valid && !bist_start;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_take)
                out_valid <= skid_keep || send_beat;
            skid_valid <= !out_take && (skid_keep || send_beat);
        end
    end

    // the skid gate opens for every beat sent into a full export register, whether or not
    // exp_tready empties it in that cycle, to keep the port out of the gate's enable
    wire skid_clk;

    lse_clock_gate u_skid_gate (
        .clk    (clk),
        .enable (send_beat && out_valid),
        .rst_n  (core_rst_n),
        .scan_en(scan_en),
        .gclk   (skid_clk)
    );

    reg  [255:0] skid_data;
    reg          skid_last;
    reg  [10:0]  skid_user;

    always @(posedge skid_clk) begin
        skid_data <= next_data;
        skid_last <= next_last;
        skid_user <= next_user;
    end

    // export register
    wire out_clk;

    lse_clock_gate u_out_gate (
        .clk    (clk),
        .enable (skid_valid || out_candidate),
        .rst_n  (core_rst_n),
        .scan_en(scan_en),
        .gclk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (out_take)
            out_data <= skid_valid ? skid_data : next_data;
    end

    // tlast and tuser are cleared so that no control output is unknown after reset
    always @(posedge out_clk) begin
        if (!core_rst_n) begin
            out_last <= 1'b0;
            out_user <= 11'd0;
        end else if (out_take) begin
            out_last <= skid_valid ? skid_last : next_last;
            out_user <= skid_valid ? skid_user : next_user;
        end
    end

    assign drain_busy = export_open;
    assign exp_tvalid = out_valid;
    assign exp_tdata  = out_data;
    assign exp_tlast  = out_last;
    assign exp_tuser  = out_user;

endmodule
