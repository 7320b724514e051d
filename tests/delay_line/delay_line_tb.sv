`timescale 1ns/1ps

module delay_line_tb;

    localparam int MIN_LOCKS = 10;
    localparam int MIN_MISMATCHES = 5;
    localparam int MIN_FORWARDS = 50;
    localparam int MIN_LONGER_RELOCKS = 2;
    localparam int MIN_FAILED_ATTEMPTS = 5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [7:0] group_rst_n = 8'd0;
    logic [7:0] cr_valid = 8'd0;
    logic [7:0] cr_block_start = 8'd0;
    logic [511:0] cr_data = '0;
    logic [7:0] part_cfg_ready = 8'd0;
    logic [7:0] part_dec_valid = 8'd0;
    logic [7:0] part_dec_block_start = 8'd0;
    logic [1791:0] part_dec_data = '0;
    logic status_ack = 1'b0;

    always #0.5 clk = ~clk;

    // the groups take the aligner's reset one cycle later, as in the top
    always @(posedge clk)
        group_rst_n <= {8{rst_n}};

    // both copies
    wire [7:0] current_in_start, current_tap_start, current_ready, current_aligned_valid, current_aligned_block_start;
    wire [7:0] current_dec_valid, current_dec_block_start;
    wire [511:0] current_aligned_data;
    wire [1791:0] current_dec_data;
    wire [23:0] current_delay;
    wire current_forward, current_locked, current_status_req;
    wire [44:0] current_status_hold;

    wire [7:0] previous_in_start, previous_tap_start, previous_ready, previous_aligned_valid, previous_aligned_block_start;
    wire [7:0] previous_dec_valid, previous_dec_block_start;
    wire [511:0] previous_aligned_data;
    wire [1791:0] previous_dec_data;
    wire [23:0] previous_delay;
    wire previous_forward, previous_status_req;
    wire [44:0] previous_status_hold;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_group
            dmp_spine_group u_current (
                .clk(clk), .rst_n(group_rst_n[p]), .scan_en(1'b0),
                .cr_valid(cr_valid[p]), .cr_block_start(cr_block_start[p]), .cr_data(cr_data[64*p +: 64]),
                .in_start(current_in_start[p]), .delay(current_delay[3*p +: 3]), .locked(current_locked),
                .tap_start(current_tap_start[p]), .forward(current_forward),
                .aligned_valid(current_aligned_valid[p]), .aligned_block_start(current_aligned_block_start[p]),
                .aligned_data(current_aligned_data[64*p +: 64]),
                .part_cfg_ready(part_cfg_ready[p]), .ready(current_ready[p]),
                .part_dec_valid(part_dec_valid[p]), .part_dec_block_start(part_dec_block_start[p]),
                .part_dec_data(part_dec_data[224*p +: 224]),
                .dec_valid(current_dec_valid[p]), .dec_block_start(current_dec_block_start[p]),
                .dec_data(current_dec_data[224*p +: 224])
            );

            dmp_spine_group_rev2 u_previous (
                .clk(clk), .rst_n(group_rst_n[p]), .scan_en(1'b0),
                .cr_valid(cr_valid[p]), .cr_block_start(cr_block_start[p]), .cr_data(cr_data[64*p +: 64]),
                .in_start(previous_in_start[p]), .delay(previous_delay[3*p +: 3]),
                .tap_start(previous_tap_start[p]), .forward(previous_forward),
                .aligned_valid(previous_aligned_valid[p]), .aligned_block_start(previous_aligned_block_start[p]),
                .aligned_data(previous_aligned_data[64*p +: 64]),
                .part_cfg_ready(part_cfg_ready[p]), .ready(previous_ready[p]),
                .part_dec_valid(part_dec_valid[p]), .part_dec_block_start(part_dec_block_start[p]),
                .part_dec_data(part_dec_data[224*p +: 224]),
                .dec_valid(previous_dec_valid[p]), .dec_block_start(previous_dec_block_start[p]),
                .dec_data(previous_dec_data[224*p +: 224])
            );
        end
    endgenerate

    dmp_aligner u_current_aligner (
        .clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .in_start(current_in_start), .tap_start(current_tap_start), .ready(current_ready),
        .forward(current_forward), .locked(current_locked), .delay(current_delay),
        .status_ack(status_ack), .status_req(current_status_req), .status_hold(current_status_hold)
    );

    dmp_aligner_rev2 u_previous_aligner (
        .clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .in_start(previous_in_start), .tap_start(previous_tap_start), .ready(previous_ready),
        .forward(previous_forward), .delay(previous_delay),
        .status_ack(status_ack), .status_req(previous_status_req), .status_hold(previous_status_hold)
    );

    // event counts of the current copy
    int cycle = 0;
    int locks = 0;
    int mismatches = 0;
    int forwards = 0;
    int failed_attempts = 0;
    int skew_over_sets = 0;
    int missing_sets = 0;
    int longer_relocks = 0;
    int resets = 0;
    int shortest_relock = 0;
    int mismatch_cycle = 0;
    bit after_mismatch = 1'b0;
    bit last_locked = 1'b0;
    bit last_skew_over = 1'b0;
    bit last_missing = 1'b0;
    logic [23:0] last_delay = '0;

    function automatic string counts();
        return {$sformatf("%0d locks, %0d mismatches, %0d forwards, %0d longer relocks (shortest %0d cycles after a mismatch), ",
            locks, mismatches, forwards, longer_relocks, shortest_relock),
            $sformatf("%0d failed attempts, %0d skew_over, %0d missing, %0d resets", failed_attempts, skew_over_sets,
            missing_sets, resets)};
    endfunction

    // a lock after a mismatch that lengthens some group's delay reads entries
    // that were stopped during the lock before
    function automatic bit longer_delay(input logic [23:0] now, input logic [23:0] earlier);
        for (int group = 0; group < 8; group++)
            if (now[3*group +: 3] > earlier[3*group +: 3])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic count_events;
        if (!rst_n) begin
            after_mismatch = 1'b0;
        end else begin
            if (current_locked && !last_locked) begin
                locks++;
                if (after_mismatch && longer_delay(current_delay, last_delay)) begin
                    longer_relocks++;
                    if (shortest_relock == 0 || cycle - mismatch_cycle < shortest_relock)
                        shortest_relock = cycle - mismatch_cycle;
                end
            end
            if (current_locked && current_tap_start != 8'd0 && current_tap_start != 8'hFF) begin
                mismatches++;
                mismatch_cycle = cycle;
                after_mismatch = 1'b1;
            end
            if (current_forward && current_tap_start == 8'hFF)
                forwards++;
            if (u_current_aligner.window_fail)
                failed_attempts++;
            if (u_current_aligner.skew_over && !last_skew_over)
                skew_over_sets++;
            if (u_current_aligner.missing && !last_missing)
                missing_sets++;
        end
        last_locked = current_locked;
        last_delay = current_delay;
        last_skew_over = u_current_aligner.skew_over;
        last_missing = u_current_aligner.missing;
    endtask

    // comparison, group named where a signal has one slice per group
    task automatic compare(input string name, input logic [1791:0] current, input logic [1791:0] previous, input int slice);
        int index = 0;
        if (current === previous)
            return;
        while (current[index] === previous[index])
            index++;
        if (slice > 0)
            $error("DELAY-LINE FAIL cycle %0d: %s of group %0d is %0h, previously %0h (%s)", cycle, name, index / slice,
                (current >> (index / slice * slice)) & ~(~1792'd0 << slice),
                (previous >> (index / slice * slice)) & ~(~1792'd0 << slice), counts());
        else
            $error("DELAY-LINE FAIL cycle %0d: %s is %0h, previously %0h (%s)", cycle, name, current, previous, counts());
        $finish;
    endtask

    task automatic compare_all;
        compare("in_start", current_in_start, previous_in_start, 1);
        compare("tap_start", current_tap_start, previous_tap_start, 1);
        compare("aligned_valid", current_aligned_valid, previous_aligned_valid, 1);
        compare("aligned_block_start", current_aligned_block_start, previous_aligned_block_start, 1);
        compare("aligned_data", current_aligned_data, previous_aligned_data, 64);
        compare("ready", current_ready, previous_ready, 1);
        compare("dec_valid", current_dec_valid, previous_dec_valid, 1);
        compare("dec_block_start", current_dec_block_start, previous_dec_block_start, 1);
        compare("dec_data", current_dec_data, previous_dec_data, 224);
        compare("forward", current_forward, previous_forward, 0);
        compare("delay", current_delay, previous_delay, 3);
        compare("status_req", current_status_req, previous_status_req, 0);
        compare("status_hold", current_status_hold, previous_status_hold, 0);
    endtask

    // a known value is checked too, so that equal unknowns pass nothing
    task automatic check_known;
        if ($isunknown({current_in_start, current_tap_start, current_aligned_valid, current_aligned_block_start,
                current_aligned_data, current_ready, current_dec_valid, current_dec_block_start, current_dec_data,
                current_forward, current_locked, current_delay, current_status_req, current_status_hold})) begin
            $error("DELAY-LINE FAIL cycle %0d: an output of the current copy is unknown after reset (%s)", cycle, counts());
            $finish;
        end
    endtask

    // stimulus: a common stream of valids and block starts that each group
    // sees through its own skew, with its own gaps and dropped starts
    int valid_percent;
    int cycles;
    bit common_valid = 1'b0;
    int run_left = 0;
    int start_gap = 0;
    logic [15:0] history_valid = '0;
    logic [15:0] history_start = '0;
    int skew [0:7];
    int skew_left = 0;
    int reset_left = 0;
    int ready_low [0:7];
    int ack_wait = 0;

    task automatic next_valid_run;
        common_valid = $urandom_range(99) < valid_percent;
        if ($urandom_range(9) == 0)
            run_left = $urandom_range(400, 40);
        else
            run_left = $urandom_range(8, 1);
    endtask

    // skews mostly within the window, now and then one group 8 or 9 late
    task automatic next_skews;
        int spread = $urandom_range(3) == 0 ? 2 : 7;
        for (int group = 0; group < 8; group++)
            skew[group] = $urandom_range(spread);
        if ($urandom_range(4) == 0)
            skew[$urandom_range(7)] = $urandom_range(9, 8);
        skew_left = $urandom_range(1500, 200);
    endtask

    task automatic drive;
        bit start;

        // resets of 1 to 6 cycles
        if (reset_left > 0) begin
            reset_left--;
            rst_n = reset_left == 0;
            ring_rst_n = ring_rst_n || rst_n;
        end else if ($urandom_range(4999) == 0) begin
            reset_left = $urandom_range(6, 1);
            rst_n = 1'b0;
            resets++;
        end

        if (run_left == 0)
            next_valid_run();
        run_left--;
        if (skew_left == 0)
            next_skews();
        skew_left--;

        // block starts 1 to 60 valid cycles apart, mostly more than 8
        start = 1'b0;
        if (common_valid) begin
            if (start_gap == 0) begin
                start = 1'b1;
                start_gap = $urandom_range(3) == 0 ? $urandom_range(8, 1) : $urandom_range(60, 9);
            end
            start_gap--;
        end
        history_valid = {history_valid[14:0], common_valid};
        history_start = {history_start[14:0], start};

        for (int group = 0; group < 8; group++) begin
            cr_valid[group] = history_valid[skew[group]] && $urandom_range(99) != 0;
            if (cr_valid[group])
                cr_block_start[group] = history_start[skew[group]] && $urandom_range(199) != 0;
            else
                cr_block_start[group] = $urandom_range(1);
            cr_data[64*group +: 64] = {$urandom, $urandom};
            if (ready_low[group] > 0)
                ready_low[group]--;
            else if ($urandom_range(1999) == 0)
                ready_low[group] = $urandom_range(40, 1);
            part_cfg_ready[group] = ready_low[group] == 0;
        end
        part_dec_valid = $urandom;
        part_dec_block_start = $urandom;
        for (int word = 0; word < 56; word++)
            part_dec_data[32*word +: 32] = $urandom;

        // the ring side answers the status request after 2 to 12 cycles
        if (status_ack != current_status_req) begin
            if (ack_wait == 0)
                ack_wait = $urandom_range(12, 2);
            ack_wait--;
            if (ack_wait == 0)
                status_ack = current_status_req;
        end
    endtask

    initial begin
        if (!$value$plusargs("valid_percent=%d", valid_percent))
            valid_percent = 70;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 20000;
        for (int group = 0; group < 8; group++)
            ready_low[group] = 0;
        next_skews();
        reset_left = 4;

        // inputs change and outputs are compared between rising edges
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            if (cycle > 8)
                check_known();
            compare_all();
            count_events();
            drive();
        end

        if (locks < MIN_LOCKS || mismatches < MIN_MISMATCHES || forwards < MIN_FORWARDS || longer_relocks < MIN_LONGER_RELOCKS
                || failed_attempts < MIN_FAILED_ATTEMPTS || skew_over_sets == 0 || missing_sets == 0)
            $error("DELAY-LINE FAIL too few events: %s; needed %0d, %0d, %0d, %0d, %0d and one skew_over and missing each",
                counts(), MIN_LOCKS, MIN_MISMATCHES, MIN_FORWARDS, MIN_LONGER_RELOCKS, MIN_FAILED_ATTEMPTS);
        else
            $display("DELAY-LINE PASS %0d cycles at %0d%% valid: %s", cycles, valid_percent, counts());
        $finish;
    end

endmodule
