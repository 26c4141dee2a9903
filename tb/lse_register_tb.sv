`timescale 1ns/1ps

// Reset values through the ring, beside a BIST of the idle engine (+test=bist_fault +expect_fail=none). The run
// sends no event, so every register read here holds its reset value through the BIST and its restart.
module lse_register_tb;

    lse_tb bench ();

    bit checked = 1'b0;

    task automatic expect_register(input int node, input int address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        bench.ring_read(node, address, value);
        if (value != expected)
            bench.fail($sformatf("node %0d %s (address %0x) reads %08x after reset, expected %08x", node, name, address,
                                 value, expected));
    endtask

    initial begin
        wait (bench.sink_on);

        // top node, less BIST_CTRL and STATUS, which the BIST of lse_tb changes
        expect_register(0, 0, 32'h4C53_0001, "ID");
        expect_register(0, 1, 32'h0010_0000, "EPOCH_LEN");
        expect_register(0, 2, 32'h4000_0000, "TIMEOUT");
        expect_register(0, 3, 32'h0010_0000, "SCRUB_INTERVAL");
        expect_register(0, 5, 32'h0, "BIST_TABLE_FAIL");
        expect_register(0, 6, 32'h0, "BIST_BANK_FAIL");
        expect_register(0, 7, 32'h0, "EPOCH_NUMBER");
        expect_register(0, 8, 32'h0, "EVENTS");
        expect_register(0, 9, 32'h0, "SAMPLES");
        expect_register(0, 10, 32'h0, "DUPLICATES");
        expect_register(0, 11, 32'h0, "DROPS");
        expect_register(0, 12, 32'h0, "UNMATCHED");
        expect_register(0, 13, 32'h0, "RECLAIMS");
        expect_register(0, 14, 32'h0, "TABLE_STATS");

        // slice nodes
        for (int node = 1; node < 5; node++) begin
            expect_register(node, 0, 32'h4C53_0100 + node - 1, "ID");
            expect_register(node, 1, 32'h0, "SHIFT");
            expect_register(node, 2, 32'h0, "SAMPLES");
            expect_register(node, 3, 32'h0, "COALESCED");
            expect_register(node, 4, 32'h0, "STALLS");
            for (int address = 5; address < 8; address++)
                expect_register(node, address, 32'h0, "reserved register");
        end
        $display("reset values read on all five nodes by cycle %0d", bench.cycle);
        checked = 1'b1;
    end

    // lse_tb prints its verdict on its own, so reads cut short by its end show here
    final
        if (!checked)
            $display("BENCH FAIL the reset values were not all read before the run ended");

endmodule

// STALLS past 2^15 on the slice's own ports. No short run at the top stalls a slice that often, and a value
// cannot be deposited into the counter, because the mutant check simulates a flattened netlist whose registers
// have no names of the RTL. So one bank takes a single burst of FLOOD samples to distinct rows, which stalls the
// FIFO head for FLOOD - 24 cycles.
module lse_slice_stall_tb;

    localparam int FLOOD = 32800;
    localparam int QUEUE_DEPTH = 12;
    localparam int MAX_ERRORS = 10;

    localparam int STATUS_OK = 1;
    localparam int STATUS_LOST = 8;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [38:0] smp_data = '0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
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
        .drn_credit    (1'b0),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .bist_run      (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // clocks
    string  test_name = "stall_flood";
    real    period_ns = 0.88889;
    real    clk_high_ns;
    real    clk_low_ns;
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
        forever
            #2.0 ring_clk = ~ring_clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // verdict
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

    initial begin
        #1;
        #(100 * 1000.0);
        fail($sformatf("watchdog: test %s still running after 100 us", test_name));
        finish_bench();
    end

    // ring host for node 1 alone
    logic [7:0] answer [0:5];
    int         answer_length = 0;
    int         answers = 0;

    always @(negedge ring_clk) begin
        if (ring_out_valid && ring_rst_n) begin
            if (answer_length < 6)
                answer[answer_length] = ring_out_data;
            answer_length++;
        end
        else if (answer_length != 0) begin
            if (answer_length != 6)
                fail($sformatf("ring answer of %0d bytes", answer_length));
            answers++;
            answer_length = 0;
        end
    end

    task automatic ring_frame(input int op, input int address, input logic [31:0] data, output int status,
                              output logic [31:0] read_data);
        int answers_sent;
        int waited;
        logic [7:0] frame [0:5];
        frame[0] = {3'd1, 3'd0, op[1:0]};
        frame[1] = address[7:0];
        for (int index = 0; index < 4; index++)
            frame[index + 2] = data[8 * index +: 8];
        answers_sent = answers;
        for (int index = 0; index < 6; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = frame[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        waited = 0;
        while (answers == answers_sent && waited < 40) begin
            @(negedge ring_clk);
            waited++;
        end
        status = answers == answers_sent ? STATUS_LOST : int'(answer[0][4:2]);
        read_data = {answer[5], answer[4], answer[3], answer[2]};
    endtask

    task automatic ring_access(input int op, input int address, input logic [31:0] data, output logic [31:0] value);
        int status;
        int tries;
        tries = 0;
        do begin
            ring_frame(op, address, data, status, value);
            tries++;
            if (status != STATUS_OK)
                repeat (4) @(negedge ring_clk);
        end while (status != STATUS_OK && tries < 30);
        if (status != STATUS_OK)
            fail($sformatf("ring access to address %0d not answered after %0d tries (status %0d)", address, tries, status));
    endtask

    task automatic expect_register(input int address, input logic [31:0] expected, input string name, input string when);
        logic [31:0] value;
        ring_access(1, address, 32'h0, value);
        if (value != expected)
            fail($sformatf("%s: %s reads %0d (%08x), expected %0d (%08x)", when, name, value, value, expected, expected));
    endtask

    task automatic expect_reset_values(input string when);
        expect_register(0, 32'h4C53_0100, "ID", when);
        expect_register(1, 32'h0, "SHIFT", when);
        expect_register(2, 32'h0, "SAMPLES", when);
        expect_register(3, 32'h0, "COALESCED", when);
        expect_register(4, 32'h0, "STALLS", when);
    endtask

    // credits
    int credits = 0;

    always @(negedge clk)
        if (!rst_n)
            credits = 0;
        else if (smp_credit)
            credits++;

    // bucket b at shift 0 and its lowest latency
    function automatic logic [31:0] latency_of(int bucket);
        int octave;
        if (bucket < 4)
            return bucket;
        octave = bucket / 4 + 1;
        return (32'd1 << octave) + (bucket % 4) * (32'd1 << (octave - 2));
    endfunction

    // Sample i goes to service i mod 16 and bucket {(i / 16) mod 8, service[2:0]}, so every sample lands in bank 0
    // and 128 samples pass before a row comes back, far more than a queue holds.
    task automatic flood();
        int sent;
        sent = 0;
        while (sent < FLOOD) begin
            @(negedge clk);
            smp_valid = 1'b0;
            if (credits > 0) begin
                int service;
                int bucket;
                service = sent % 16;
                bucket = 8 * ((sent / 16) % 8) + service % 8;
                smp_data = {1'b0, 1'b0, 1'b0, service[3:0], latency_of(bucket)};
                smp_valid = 1'b1;
                credits--;
                sent++;
            end
        end
        @(negedge clk);
        smp_valid = 1'b0;
        while (credits < 16)
            @(negedge clk);
        repeat (100) @(negedge clk);
    endtask

    task automatic core_reset(input int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        logic [31:0] value;
        longint flood_start;
        void'($value$plusargs("test=%s", test_name));
        if (test_name != "stall_flood")
            fail($sformatf("unknown test %s", test_name));

        repeat (60) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        while (credits < 16)
            @(negedge clk);
        expect_reset_values("power-up");

        // the first-byte shift, which the handshake samples below do not use
        ring_access(2, 1, 32'h0000_0300, value);
        expect_register(1, 32'h0000_0300, "SHIFT", "after its write");

        flood_start = cycle;
        flood();
        $display("%0d samples to bank 0 in %0d cycles", FLOOD, cycle - flood_start);
        expect_register(2, FLOOD, "SAMPLES", "after the flood");
        expect_register(3, 32'h0, "COALESCED", "after the flood");
        expect_register(4, FLOOD - 2 * QUEUE_DEPTH, "STALLS", "after the flood");

        // a ring reset keeps every register, a core reset clears them
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        expect_register(1, 32'h0000_0300, "SHIFT", "after a ring reset");
        expect_register(2, FLOOD, "SAMPLES", "after a ring reset");
        expect_register(4, FLOOD - 2 * QUEUE_DEPTH, "STALLS", "after a ring reset");
        core_reset(8);
        while (credits < 16)
            @(negedge clk);
        expect_reset_values("after a core reset");

        $display("%s: %0d cycles", test_name, cycle);
        $display("FIGURE cycles %0d", cycle);
        finish_bench();
    end

endmodule
