`timescale 1ns/1ps

module lse_slice_tb;

    localparam int MAX_RECORDS = 4096;
    localparam int MAX_DRAINS = 16;
    localparam int MAX_ERRORS = 10;
    localparam int WORDS_PER_DRAIN = 1024;
    localparam int COUNTERS = 256 * 8;

    localparam logic [3:0] RECORD_SAMPLE = 4'd0;
    localparam logic [3:0] RECORD_GAP = 4'd1;
    localparam logic [3:0] RECORD_PHASE = 4'd4;
    localparam logic [3:0] RECORD_END = 4'd15;

    localparam int PHASE_DRAINED = 60;
    localparam int PHASE_MID_DRAIN = 61;
    localparam int PHASE_REFERENCE = 62;
    localparam int PHASE_BEHIND = 63;

    // ports
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [38:0] smp_data = '0;
    logic        drn_credit = 1'b0;
    wire         smp_credit;
    wire         drn_valid;
    wire [63:0]  drn_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [3:0]   scan_out;
    wire         bist_done;
    wire [7:0]   bist_fail;

    lse_slice dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .slice_id      (2'd0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_credit    (smp_credit),
        .drn_valid     (drn_valid),
        .drn_data      (drn_data),
        .drn_credit    (drn_credit),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .bist_run      (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // run options
    string test_name = "drain_wait";
    real   period_ns = 0.88889;
    string vector_path;

    // clocks
    real clk_high_ns;
    real clk_low_ns;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    initial begin
        #1.337;
        forever begin
            #2.0 ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // errors and the verdict
    int errors = 0;
    bit finished = 1'b0;

    task automatic finish_bench();
        if (!finished) begin
            finished = 1'b1;
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end
    endtask

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL (%0d errors)", errors);
            finished = 1'b1;
            $finish;
        end
    endfunction

    int watchdog_us = 60;

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
    end

    // vectors
    logic [95:0] records [0:MAX_RECORDS-1];

    task automatic load_vectors();
        vector_path = $sformatf("tests/cases/slice_%s.hex", test_name);
        for (int index = 0; index < MAX_RECORDS; index++)
            records[index] = {RECORD_END, 92'd0};
        $readmemh(vector_path, records);
    endtask

    // Counters expected in each drain. The samples sent before marker k are exported by drain k, at
    // row {service, kind, bucket[5:3]} and lane bucket[2:0].
    int unsigned expected [0:MAX_DRAINS-1][0:COUNTERS-1];
    longint      marker_cycle [0:MAX_DRAINS-1];
    longint      first_word_cycle [0:MAX_DRAINS-1];
    int          behind_extra [0:MAX_DRAINS-1];
    int markers = 0;
    int reference_marker = -1;

    // drain words as they arrive
    int drains_done = 0;
    int drain_words = 0;
    longint words_total = 0;

    function automatic void take_word(logic [63:0] data);
        int row;
        int lane;
        if (drains_done >= markers) begin
            fail($sformatf("drain word %016h with no marker waiting for it (%0d drains done)", data, drains_done));
            return;
        end
        if (drain_words == 0)
            first_word_cycle[drains_done] = cycle;
        row = drain_words / 4;
        lane = 2 * (drain_words % 4);
        for (int half = 0; half < 2; half++) begin
            logic [31:0] counter;
            counter = half ? data[63:32] : data[31:0];
            if (counter != expected[drains_done][8 * row + lane + half])
                fail($sformatf("drain %0d row %0d lane %0d: counter %0d, expected %0d", drains_done, row,
                               lane + half, counter, expected[drains_done][8 * row + lane + half]));
        end
        drain_words++;
        words_total++;
        if (drain_words == WORDS_PER_DRAIN) begin
            drains_done++;
            drain_words = 0;
        end
    endfunction

    // Outputs are sampled and inputs driven at falling clock edges, all from this one process. Every
    // drain word is returned as a credit in the next cycle, as an idle merger does.
    int credits = 0;

    task automatic tick();
        @(negedge clk);
        drn_credit = 1'b0;
        if (rst_n && smp_credit)
            credits++;
        if (rst_n && drn_valid) begin
            take_word(drn_data);
            drn_credit = 1'b1;
        end
    endtask

    task automatic send(logic [38:0] data, logic [5:0] bucket);
        while (credits == 0)
            tick();
        credits--;
        smp_valid = 1'b1;
        smp_data = data;
        if (data[38]) begin
            marker_cycle[markers] = cycle;
            markers++;
        end else begin
            expected[markers][{data[35:32], data[36], bucket[5:3], bucket[2:0]}]++;
        end
        tick();
        smp_valid = 1'b0;
        smp_data = '0;
    endtask

    task automatic wait_drained();
        while (drains_done < markers)
            tick();
    endtask

    task automatic run_records();
        int index = 0;
        while (records[index][95:92] != RECORD_END && !finished) begin
            logic [95:0] record;
            int argument;
            record = records[index];
            argument = int'(record[39:8]);
            case (record[95:92])
                RECORD_SAMPLE: begin
                    if (markers >= MAX_DRAINS - 1)
                        fail("more markers than the bench keeps");
                    send(record[38:0], record[44:39]);
                end
                RECORD_GAP: begin
                    repeat (int'(record[31:0]))
                        tick();
                end
                RECORD_PHASE: begin
                    case (int'(record[7:0]))
                        PHASE_DRAINED: wait_drained();
                        PHASE_MID_DRAIN: begin
                            while (words_total < longint'(argument))
                                tick();
                        end
                        PHASE_REFERENCE: reference_marker = markers;
                        PHASE_BEHIND: behind_extra[markers] = argument;
                        default: fail($sformatf("unknown phase %0d in %s", record[7:0], vector_path));
                    endcase
                end
                default: fail($sformatf("unknown record %h in %s", record, vector_path));
            endcase
            index++;
        end
    endtask

    // A marker one cycle behind a sample must wait at the head of the FIFO for that sample's read and
    // write-back, so its drain starts at least that much later than one behind idle banks.
    task automatic check_drain_start();
        longint reference;
        longint earliest = -1;
        if (reference_marker < 0)
            return;
        reference = first_word_cycle[reference_marker] - marker_cycle[reference_marker];
        $display("FIGURE drain_start_idle %0d", reference);
        for (int marker = 0; marker < markers; marker++) begin
            longint delay;
            if (behind_extra[marker] < 0)
                continue;
            delay = first_word_cycle[marker] - marker_cycle[marker];
            if (delay < reference + behind_extra[marker])
                fail($sformatf("drain %0d: first word %0d cycles after its marker, one behind idle banks took %0d",
                               marker, delay, reference));
            if (earliest < 0 || delay < earliest)
                earliest = delay;
        end
        $display("FIGURE drain_start_behind %0d", earliest);
    endtask

    initial begin
        for (int drain = 0; drain < MAX_DRAINS; drain++) begin
            behind_extra[drain] = -1;
            for (int index = 0; index < COUNTERS; index++)
                expected[drain][index] = 0;
        end
        load_vectors();

        ring_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (8)
            tick();
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // the bank clear, then 16 credits
        while (credits < 16)
            tick();

        run_records();
        wait_drained();
        repeat (64)
            tick();

        if (drains_done != markers)
            fail($sformatf("%0d drains for %0d markers", drains_done, markers));
        check_drain_start();
        $display("FIGURE cycles %0d", cycle);
        finish_bench();
    end

endmodule
