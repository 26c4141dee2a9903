`timescale 1ns/1ps

// Core resets taken while a bank queue holds entries. lse_tb loads tests/cases/NAME.hex for +test=NAME and runs
// it as its table run, which checks every header and data beat. This bench takes a core reset of the minimum
// length in every gap of the vectors, a few cycles after the burst before it, so that the first export after
// the reset must carry only the traffic sent since.
module lse_reset_tb;

    lse_tb bench ();

    localparam int RESET_LENGTH = 27;

    // The bank alternates read and write-back cycles while its queue drains, so successive resets fall one
    // cycle later to meet both.
    localparam int RESET_DELAY = 8;

    string test_name = "";
    int    gaps = 0;
    int    resets = 0;
    bit    checked = 1'b0;

    initial begin
        int taken;
        int length;
        void'($value$plusargs("test=%s", test_name));
        wait (bench.sink_on);
        if (test_name != "reset_queue") begin
            bench.fail($sformatf("unknown test %s", test_name));
            bench.finish_bench();
        end
        for (int index = 0; index < bench.MAX_RECORDS && bench.records[index][191:188] != bench.RECORD_END; index++)
            if (bench.records[index][191:188] == bench.RECORD_GAP)
                gaps++;
        if (gaps == 0)
            bench.fail($sformatf("tests/cases/%s.hex has no gap for a core reset", test_name));
        bench.test_name = "table";

        // the bursts arrive one sample per cycle
        wait (bench.driver_running);
        bench.idle_pct = 0;

        taken = -1;
        while (resets < gaps) begin
            @(posedge bench.clk);
            if (bench.driver_running && bench.record_index != taken
                && bench.records[bench.record_index][191:188] == bench.RECORD_GAP) begin
                taken = bench.record_index;
                length = int'(bench.records[taken][31:0]);
                if (RESET_DELAY + resets + RESET_LENGTH + 4 > length)
                    bench.fail($sformatf("gap of %0d cycles too short for a core reset", length));
                repeat (RESET_DELAY + resets) @(negedge bench.clk);
                $display("core reset %0d: rst_n falls in cycle %0d, %0d cycles after the burst's last event",
                         resets, bench.cycle + 1, bench.cycle + 1 - bench.last_accept_cycle);
                bench.core_reset_pulse(RESET_LENGTH);
                bench.after_core_reset();
                resets++;
            end
        end
        checked = 1'b1;
    end

    final
        if (!checked)
            $display("BENCH FAIL %0d of %0d core resets taken before the run ended", resets, gaps);

endmodule
