`timescale 1ns/1ps

// Epoch timer and BIST restart rules at the ports, timed against evt_ready. lse_tb loads tests/cases/NAME.hex
// for +test=NAME and runs it as its table run, which sends the vectors and checks every header and data beat.
module lse_bist_epoch_tb;

    lse_tb bench ();

    string test_name = "";
    bit checked = 1'b0;

    // port watch, sampled at falling edges like lse_tb
    longint low_start = -1;
    longint high_start = -1;
    longint markers = 0;
    longint marker_cycle = -1;
    longint close_cycle = -1;
    longint rise_cycle = -1;
    longint transfers = 0;
    bit     close_armed = 1'b0;
    bit     rise_armed = 1'b0;

    always @(negedge bench.clk) begin
        if (bench.rst_n && bench.evt_valid && bench.evt_ready)
            transfers++;
        if (!bench.evt_ready) begin
            if (low_start < 0)
                low_start = bench.cycle;
            high_start = -1;
            if (close_armed && bench.cycle - low_start == 1) begin
                close_cycle = low_start;
                close_armed = 1'b0;
            end
        end
        else begin
            // with the port idle, a single low cycle is a marker slot
            if (low_start >= 0 && bench.cycle - low_start == 1) begin
                markers++;
                marker_cycle = low_start;
            end
            low_start = -1;
            if (high_start < 0)
                high_start = bench.cycle;
            if (rise_armed) begin
                rise_cycle = bench.cycle;
                rise_armed = 1'b0;
            end
        end
    end

    // EPOCH_LEN lowered below the running count
    task automatic epoch_lowered();
        localparam logic [31:0] LONG = 32'd100_000;
        localparam logic [31:0] SHORT = 32'd2048;
        longint started;
        longint answered;
        int headers_before;
        logic [31:0] value;

        wait (bench.headers_seen >= 1);
        while (bench.cycle < bench.header_cycle + 100)
            @(negedge bench.clk);
        started = bench.header_cycle;
        bench.configure(0, 1, LONG);
        headers_before = bench.headers_seen;

        // about 5,000 cycles into the long epoch, with traffic
        while (bench.cycle < started + 5000)
            @(negedge bench.clk);
        if (bench.headers_seen != headers_before)
            bench.fail($sformatf("EPOCH_LEN %0d: an epoch ended %0d cycles after the last one", LONG,
                                 bench.header_cycle - started));
        headers_before = bench.headers_seen;
        bench.ring_write(0, 1, SHORT);
        answered = bench.cycle;
        while (bench.headers_seen == headers_before && bench.cycle < answered + 64)
            @(negedge bench.clk);
        if (bench.headers_seen == headers_before)
            bench.fail($sformatf("EPOCH_LEN lowered to %0d, %0d cycles into an epoch: no header within 64 cycles of the write's answer",
                                 SHORT, answered - started));
        else
            $display("EPOCH_LEN lowered to %0d, %0d cycles into an epoch: header %0d cycles after the write's answer",
                     SHORT, answered - started, bench.header_cycle - answered);
        bench.ring_read(0, 1, value);
        if (value != SHORT)
            bench.fail($sformatf("EPOCH_LEN reads %0d after a write of %0d", value, SHORT));
        bench.shadow_epoch_len = SHORT;
    endtask

    // an event offered during a BIST waits at the port until the restart's memory clear has ended
    task automatic bist_wait();
        // 21 x 256 cycles of the banks' March test, then the 128-row clear of the restart
        localparam int SHORTEST = 21 * 256 + 128;
        longint offered;
        longint low_run;
        logic [31:0] value;

        wait (bench.driver_running);
        if (!bench.evt_ready)
            bench.fail("the port is not open before the BIST");
        close_armed = 1'b1;
        bench.ring_write(0, 4, 32'h1);
        wait (close_cycle >= 0);
        rise_armed = 1'b1;

        // the driver offers the opening event after its quiet period
        wait (bench.evt_valid);
        offered = bench.cycle;
        if (rise_cycle >= 0 || bench.evt_ready)
            bench.fail($sformatf("the opening event was offered %0d cycles after the port closed, with the port open",
                                 offered - close_cycle));
        wait (rise_cycle >= 0);
        if (rise_cycle - close_cycle < SHORTEST)
            bench.fail($sformatf("evt_ready rose %0d cycles after the port closed for the BIST, before the BIST and the restart's memory clear (%0d cycles at least) can have ended",
                                 rise_cycle - close_cycle, SHORTEST));

        // once open, the idle port closes again only for a cycle or two
        low_run = 0;
        repeat (400) begin
            @(negedge bench.clk);
            low_run = bench.evt_ready ? 0 : low_run + 1;
            if (low_run == 3)
                bench.fail($sformatf("evt_ready rose %0d cycles after the port closed for the BIST and fell again %0d cycles later: the port opened before the restart's memory clear ended",
                                     rise_cycle - close_cycle, bench.cycle - 3 - rise_cycle));
        end
        if (transfers != 2)
            bench.fail($sformatf("%0d events taken at the port, expected the waiting opening event and its closing event",
                                 transfers));
        bench.ring_read(0, 4, value);
        if (value[2:0] != 3'b110)
            bench.fail($sformatf("BIST_CTRL %0x after the restart", value[2:0]));
        $display("port closed at cycle %0d, event offered %0d cycles later, port open again after %0d cycles",
                 close_cycle, offered - close_cycle, rise_cycle - close_cycle);
    endtask

    // export watch for the marker run, which takes every beat itself
    bit     watch_beats = 1'b0;
    longint next_header = 0;
    longint exporting = -1;
    longint data_beats = 0;
    longint complete_epoch = -1;
    longint aborts = 0;
    longint abort_number = -1;
    longint headers = 0;

    always @(negedge bench.clk)
        if (watch_beats && bench.rst_n && bench.exp_tvalid && bench.exp_tready) begin
            if (bench.exp_tuser == 11'h400 && bench.exp_tlast && bench.exp_tdata[255]) begin
                aborts++;
                abort_number = bench.exp_tdata[31:0];
                if (bench.exp_tdata[254:32] != 0)
                    bench.fail("abort beat carries data besides the flag and the epoch number");
                exporting = -1;
            end
            else if (bench.exp_tuser == 11'h400) begin
                if (bench.exp_tdata[31:0] != next_header)
                    bench.fail($sformatf("header of epoch %0d, expected %0d", bench.exp_tdata[31:0], next_header));
                if (exporting >= 0)
                    bench.fail($sformatf("header of epoch %0d after %0d data beats of epoch %0d",
                                         bench.exp_tdata[31:0], data_beats, exporting));
                exporting = bench.exp_tdata[31:0];
                next_header = exporting + 1;
                data_beats = 0;
                headers++;
            end
            else begin
                data_beats++;
                if (exporting < 0)
                    bench.fail("data beat outside an export");
                if (bench.exp_tlast != (data_beats == 1024))
                    bench.fail($sformatf("data beat %0d has tlast %0d", data_beats, bench.exp_tlast));
                if (data_beats == 1024) begin
                    complete_epoch = exporting;
                    exporting = -1;
                end
            end
        end

    task automatic next_marker();
        longint counted;
        int waited;
        counted = markers;
        waited = 0;
        while (markers == counted && waited < 6000) begin
            @(negedge bench.clk);
            waited++;
        end
    endtask

    // A BIST whose port closes 2 to 8 cycles after a marker slot must abort the epoch that the marker ended.
    // The ring write takes about 45 cycles to close the port, so the starts are sent from 46 to 34 cycles
    // ahead of the slot, and each one is judged by where the close actually fell.
    task automatic bist_marker();
        localparam int STARTS = 7;
        longint first;
        longint period;
        longint started;
        longint slot;
        longint offset;
        longint ended;
        longint owed;
        longint markers_before;
        longint markers_at_restart;
        longint headers_at_restart;
        bit merged;
        int landed;
        int waited;

        bench.sink_on = 1'b0;
        bench.exp_tready = 1'b1;
        watch_beats = 1'b1;
        bench.configure(0, 1, 32'd2048);
        landed = 0;
        markers_at_restart = 0;
        for (int start = 0; start < STARTS; start++) begin
            // two markers give the period and the phase
            next_marker();
            first = marker_cycle;
            next_marker();
            if (marker_cycle == first) begin
                bench.fail($sformatf("BIST start %0d: two markers not seen", start));
                break;
            end
            period = marker_cycle - first;
            if (period != 2053)
                bench.fail($sformatf("markers %0d cycles apart at EPOCH_LEN 2048", period));

            // the write leaves on the first ring edge from its start cycle, spread over 13 cycles
            slot = marker_cycle + period;
            while (bench.cycle < slot - 46 + 2 * start)
                @(negedge bench.clk);
            @(negedge bench.ring_clk);
            started = bench.cycle;
            markers_before = markers;
            aborts = 0;
            abort_number = -1;
            close_cycle = -1;
            close_armed = 1'b1;
            bench.ring_write(0, 4, 32'h1);
            wait (close_cycle >= 0);
            rise_cycle = -1;
            rise_armed = 1'b1;

            // A close in the cycle after a marker slot hides the slot, and it may then have ended an epoch or not.
            offset = close_cycle - marker_cycle;
            merged = markers == markers_before && offset >= period - 1 && offset <= period + 1;
            ended = markers - markers_at_restart - 1;
            owed = ended >= 0 && complete_epoch != ended ? ended : -1;
            if (offset >= 2 && offset <= 8)
                landed++;

            // after the restart the epochs count from 0, and the first header settles the abort
            wait (rise_cycle >= 0);
            markers_at_restart = markers;
            headers_at_restart = headers;
            complete_epoch = -1;
            next_header = 0;
            waited = 0;
            while (headers == headers_at_restart && waited < 4000) begin
                @(negedge bench.clk);
                waited++;
            end
            if (headers == headers_at_restart)
                bench.fail($sformatf("BIST start %0d: no header within %0d cycles of the restart", start, waited));
            if (merged) begin
                if (aborts > 1 || aborts == 1 && abort_number != ended + 1)
                    bench.fail($sformatf("port closed for BIST start %0d in the cycle after a marker slot: %0d abort beats, the last naming %0d",
                                         start, aborts, abort_number));
                $display("BIST start %0d: port closed in the cycle after the marker slot, %0d abort beats", start,
                         aborts);
            end
            else if (owed >= 0 && (aborts != 1 || abort_number != owed))
                bench.fail($sformatf("port closed for BIST start %0d %0d cycles after the marker slot that ended epoch %0d: %0d abort beats (the last naming %0d) before the header of epoch 0",
                                     start, offset, owed, aborts, abort_number));
            else if (owed < 0 && aborts != 0)
                bench.fail($sformatf("BIST start %0d %0d cycles after a marker slot, with no export owed, gave an abort beat naming %0d",
                                     start, offset, abort_number));
            else
                $display("BIST start %0d: port closed %0d cycles after the marker slot of epoch %0d, %0d abort beats",
                         start, offset, ended, aborts);
        end
        if (landed < 4)
            bench.fail($sformatf("only %0d of %0d BIST starts closed the port 2 to 8 cycles after a marker slot",
                                 landed, STARTS));
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));

        // lse_tb has no run of these names, so it runs their vectors as its table run
        wait (bench.sink_on);
        bench.test_name = "table";
        case (test_name)
            "epoch_lowered": epoch_lowered();
            "bist_wait": bist_wait();
            "bist_marker": begin
                bist_marker();
                $display("%s: %0d cycles", test_name, bench.cycle);
                bench.finish_bench();
            end
            default: bench.fail($sformatf("unknown test %s", test_name));
        endcase
        checked = 1'b1;
    end

    final
        if (!checked)
            $display("BENCH FAIL %s ended before its checks were done", test_name);

endmodule
