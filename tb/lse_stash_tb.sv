`timescale 1ns/1ps

// Stash rules on vectors of the reference model. lse_tb loads tests/cases/NAME.hex for +test=NAME and has no
// run of that name, so it runs the vectors as its table run, which checks every header, data beat and the
// stash occupancy that the vectors ask for.
module lse_stash_tb;

    lse_tb bench ();

    string test_name = "";

    initial begin
        void'($value$plusargs("test=%s", test_name));
        wait (bench.sink_on);
        case (test_name)
            "stash_expiry", "stash_moveback", "stash_index": bench.test_name = "table";
            default: bench.fail($sformatf("unknown test %s", test_name));
        endcase
    end

endmodule
