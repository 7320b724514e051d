module scan_shift_check
    import scan_chains::*;
(
    output logic clk,
    output logic ring_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int GAP = 8;
    localparam int WORD_BITS = 64;
    localparam int MARGIN = 16;

    bit [WORD_BITS-1:0] word [CHAINS];
    int shifts;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int one_seen [CHAINS];

    // stream of chain c: zeros while the chain fills, a single one, zeros,
    // a random word, then zeros
    function automatic bit stream(int c, int k);
        int start = LENGTH[c];
        if (k == start)
            return 1'b1;
        if (k >= start + GAP && k < start + GAP + WORD_BITS)
            return word[c][k - start - GAP];
        return 1'b0;
    endfunction

    // each scan flip-flop drives its successor from QN
    function automatic bit inverting(int c);
        return LENGTH[c] % 2 == 1;
    endfunction

    function automatic int total_shifts();
        int longest = 0;
        for (int c = 0; c < CHAINS; c++)
            if (LENGTH[c] > longest)
                longest = LENGTH[c];
        return 2 * longest + GAP + WORD_BITS + MARGIN;
    endfunction

    task automatic compare(int k);
        for (int c = 0; c < CHAINS; c++) begin
            logic expected;
            if (k < LENGTH[c])
                continue;
            expected = stream(c, k - LENGTH[c]) ^ inverting(c);
            if ($isunknown(scan_out[c])) begin
                unknowns[c]++;
                if (unknowns[c] <= 3)
                    $display("chain %0d: scan_out is %b after shift %0d", c, scan_out[c], k);
            end else if (scan_out[c] !== expected) begin
                mismatches[c]++;
                if (mismatches[c] <= 3)
                    $display("chain %0d: scan_out %b after shift %0d, expected %b", c, scan_out[c], k, expected);
            end
            if (one_seen[c] < 0 && k > LENGTH[c] && scan_out[c] === !inverting(c))
                one_seen[c] = k - LENGTH[c];
        end
    endtask

    initial begin
        automatic int failed = 0;
        automatic int total = total_shifts();

        for (int c = 0; c < CHAINS; c++) begin
            word[c] = {$urandom, $urandom};
            mismatches[c] = 0;
            unknowns[c] = 0;
            one_seen[c] = -1;
            if (LENGTH[c] < 1) begin
                $display("chain %0d: length %0d in the chain list", c, LENGTH[c]);
                failed++;
            end
        end

        clk = 1'b0;
        ring_clk = 1'b0;
        for (int c = 0; c < CHAINS; c++)
            scan_in[c] = stream(c, 0);

        // inputs change and outputs are sampled on the falling edge
        for (shifts = 1; shifts <= total; shifts++) begin
            #5ns;
            clk = 1'b1;
            ring_clk = 1'b1;
            #5ns;
            clk = 1'b0;
            ring_clk = 1'b0;
            compare(shifts);
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = stream(c, shifts);
        end

        // the single one entered after LENGTH[c] zeros, so it must leave
        // exactly LENGTH[c] shifts after that
        for (int c = 0; c < CHAINS; c++) begin
            automatic bit pass = mismatches[c] == 0 && unknowns[c] == 0 && one_seen[c] == LENGTH[c];
            $display("chain %0d length %0d %s one after %0d shifts, %0d mismatches, %0d unknown: %s",
                     c, LENGTH[c], inverting(c) ? "inverting" : "non-inverting", one_seen[c],
                     mismatches[c], unknowns[c], pass ? "PASS" : "FAIL");
            if (!pass)
                failed++;
        end

        if (failed == 0)
            $display("SCAN PASS %0d chains, %0d shifts", CHAINS, total);
        else
            $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
