`timescale 1ns/1ps

module lse_gate_tb;

    lse_tb bench ();

    bind ICGx1_ASAP7_75t_R lse_gate_count u_count (.clk(CLK), .gclk(GCLK));

    localparam int MAX_LIMITS = 1024;

    string limit_path = "tests/cases/clock_gates.txt";
    string limit_gate [0:MAX_LIMITS-1];
    real   limit_share [0:MAX_LIMITS-1];
    real   limit_margin [0:MAX_LIMITS-1];
    int    limit_used [0:MAX_LIMITS-1];
    int    limit_count = 0;
    int    gates_judged = 0;
    bit    judged = 1'b0;

    // limits file
    initial begin
        int    file;
        int    line_number;
        int    hash;
        string line;
        string gate;
        string rest;
        string test_name;
        real   share;
        real   margin;
        void'($value$plusargs("gate_limits=%s", limit_path));
        file = $fopen(limit_path, "r");
        if (file == 0)
            bench.fail($sformatf("cannot read the clock gate limits %s", limit_path));
        else begin
            line_number = 0;
            while ($fgets(line, file) > 0) begin
                line_number++;
                line = {line, " "};
                hash = -1;
                for (int index = 0; index < line.len() && hash < 0; index++)
                    if (line[index] == "#")
                        hash = index;
                if (hash >= 0)
                    line = hash == 0 ? "" : line.substr(0, hash - 1);
                gate = "";
                rest = "";
                if ($sscanf(line, "%s", gate) != 1 || gate == "")
                    continue;
                // $sscanf returns -1 in Verilator when the line ends before the last field
                if ($sscanf(line, "%s %f %f", gate, share, margin) != 3 || $sscanf(line, "%s %f %f %s", gate, share, margin, rest) == 4
                        || limit_count == MAX_LIMITS)
                    bench.fail($sformatf("%s line %0d is not 'gate share margin': %s", limit_path, line_number, line));
                else begin
                    limit_gate[limit_count] = gate;
                    limit_share[limit_count] = share;
                    limit_margin[limit_count] = margin;
                    limit_used[limit_count] = 0;
                    limit_count++;
                end
            end
            $fclose(file);
            if (limit_count == 0)
                bench.fail($sformatf("%s lists no clock gate", limit_path));
        end
        test_name = "";
        void'($value$plusargs("test=%s", test_name));
        if (test_name != "workload")
            bench.fail($sformatf("clock gates are counted in the workload only, not in test %s", test_name));
    end

    // the burst window, as sign-off's power takes it
    longint window_cycles = 0;

    always @(posedge bench.clk)
        if (lse_gate_in_burst())
            window_cycles++;

    function automatic void judge(string gate, longint open, longint cycles);
        int  found;
        real share;
        real limit;
        found = -1;
        for (int index = 0; index < limit_count && found < 0; index++)
            if (lse_gate_matches(limit_gate[index], gate))
                found = index;
        share = cycles > 0 ? real'(open) / real'(cycles) : 0.0;
        limit = found < 0 ? 0.0 : limit_share[found] + limit_margin[found];
        gates_judged++;
        if (found < 0)
            $display("gate %s open %0d of %0d cycles, share %0.3f, not listed", gate, open, cycles, share);
        else begin
            limit_used[found]++;
            $display("gate %s open %0d of %0d cycles, share %0.3f, limit %0.2f", gate, open, cycles, share, limit);
        end

        // lse_tb stops at its tenth error, and the remaining gates are only listed
        if (bench.finished)
            return;
        if (found < 0)
            bench.fail($sformatf("clock gate %s (open share %0.3f) is not listed in %s", gate, share, limit_path));
        else if (cycles == 0)
            bench.fail($sformatf("clock gate %s saw no clock edge in the closing burst", gate));
        else if (share > limit + 1e-9)
            bench.fail($sformatf("clock gate %s open in %0.3f of the closing burst, above its limit %0.2f (%0.2f and margin %0.2f)",
                                 gate, share, limit, limit_share[found], limit_margin[found]));
    endfunction

    // Every counter judges its gate at the burst's end, so the listed entries are checked one cycle later.
    always @(negedge bench.rate_on) begin
        judged = 1'b1;
        @(posedge bench.clk);
        $display("clock gates: %0d judged over %0d cycles from %0.1f to %0.1f ns", gates_judged, window_cycles,
                 bench.rate_first_ns, bench.rate_last_ns);
        if (window_cycles == 0 || window_cycles != bench.rate_last - bench.rate_first)
            bench.fail($sformatf("clock gates counted %0d cycles, the closing burst has %0d", window_cycles,
                                 bench.rate_last - bench.rate_first));
        if (gates_judged == 0)
            bench.fail("no clock gate found in the design");
        for (int index = 0; index < limit_count; index++)
            if (limit_used[index] == 0)
                bench.fail($sformatf("%s entry %s matches no clock gate", limit_path, limit_gate[index]));
    end

    // lse_tb prints its verdict on its own, so a burst that never ended shows here
    final
        if (!judged)
            $display("BENCH FAIL clock gates were not judged: the closing burst did not end");

endmodule

function automatic bit lse_gate_in_burst();
    return lse_gate_tb.bench.rate_on && lse_gate_tb.bench.rate_first >= 0;
endfunction

// glob match with * only, so that the brackets of generate blocks stand for themselves
function automatic bit lse_gate_matches(input string pattern, input string name);
    int place = 0;
    int letter = 0;
    int star = -1;
    int resume = 0;
    while (letter < name.len()) begin
        if (place < pattern.len() && pattern[place] == "*") begin
            star = place;
            place++;
            resume = letter;
        end
        else if (place < pattern.len() && pattern[place] == name[letter]) begin
            place++;
            letter++;
        end
        else if (star >= 0) begin
            place = star + 1;
            resume++;
            letter = resume;
        end
        else
            return 1'b0;
    end
    while (place < pattern.len() && pattern[place] == "*")
        place++;
    return place == pattern.len();
endfunction

// The gate is named by its wrapper's path below dut. A flattened design gives the cell an
// escaped name of the same text.
function automatic string lse_gate_name(input string where);
    string name;
    int    start;
    int    last;
    start = 0;
    for (int index = 0; index + 4 < where.len(); index++)
        if (where.substr(index, index + 4) == ".dut.") begin
            start = index + 5;
            break;
        end
    name = "";
    for (int index = start; index < where.len(); index++)
        if (where[index] != "\\" && where[index] != " ")
            name = {name, where.substr(index, index)};
    for (int round = 0; round < 2; round++) begin
        last = -1;
        for (int index = 0; index < name.len(); index++)
            if (name[index] == ".")
                last = index;
        if (last > 0 && (round == 0 || name.substr(last + 1, name.len() - 1) == "u_icg"))
            name = name.substr(0, last - 1);
    end
    return name;
endfunction

module lse_gate_count (
    input clk,
    input gclk
);

    longint open = 0;
    longint cycles = 0;

    always @(posedge clk)
        if (lse_gate_in_burst())
            cycles++;

    always @(posedge gclk)
        if (lse_gate_in_burst())
            open++;

    always @(negedge lse_gate_tb.bench.rate_on)
        lse_gate_tb.judge(lse_gate_name($sformatf("%m")), open, cycles);

endmodule
