`timescale 1ns/1ps

module dmp_top_tb;

    localparam int K = 8;
    localparam int GROUPS = 8;
    localparam int LINE_BITS = 28 * K;
    localparam int BLOCK_CYCLES = 128;
    localparam int CASE_BLOCKS = 9;
    localparam int CASE_LINES = GROUPS * CASE_BLOCKS * BLOCK_CYCLES;
    localparam int ALT_GROUP = 5;
    localparam int MAX_BLOCKS = 48;
    localparam int RING_LATENCY = 10;
    localparam int RING_NODES = 9;
    localparam int MAX_WORDS = 128;
    localparam real RING_PERIOD = 10.0;
    localparam real WATCHDOG_NS = 250000.0;

    // from a top-pin input edge to the top-pin output edge, with no delay line:
    // 2 to the partition input register, 8 to the first read issue, K + 5 to
    // the partition output register and 1 through the top output register
    localparam int PIPELINE = K + 16;

    localparam int EXPECT_NONE = 0;
    localparam int EXPECT_ALL = 1;
    localparam int EXPECT_CUT = 2;
    localparam int EXPECT_TAIL = 3;

    localparam int TOP_ALIGN_STATUS = 8'h00;
    localparam int TOP_SKEW_LOW = 8'h01;
    localparam int TOP_SKEW_HIGH = 8'h02;
    localparam int TOP_ALIGNED_BLOCKS = 8'h03;
    localparam int PART_GAIN0 = 8'h00;
    localparam int PART_SCALE = 8'h04;
    localparam int PART_SHORT_BLOCKS = 8'h08;
    localparam int PART_DROPPED_RECORDS = 8'h09;
    localparam int PART_BLOCKS_COMPLETED = 8'h0A;
    localparam int PART_CORE_FLAGS = 8'h0B;
    localparam int SCALE_RESET = 6;
    localparam string CASE_FOLDER = "tests/cases/";

    localparam int LOCKED = 1;
    localparam int FORWARDING = 2;
    localparam int MISMATCH = 4;
    localparam int SKEW_OVER = 8;
    localparam int MISSING = 16;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [64*GROUPS-1:0] cr_data = '0;
    logic [GROUPS-1:0] cr_valid = '0;
    logic [GROUPS-1:0] cr_block_start = '0;
    wire [LINE_BITS*GROUPS-1:0] dec_data;
    wire [GROUPS-1:0] dec_valid;
    wire [GROUPS-1:0] dec_block_start;
    logic ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    logic [80:0] scan_in = '0;
    wire [80:0] scan_out;

    dmp_top dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .cr_data(cr_data),
        .cr_valid(cr_valid),
        .cr_block_start(cr_block_start),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    string test_name = "workload";
    string then_name = "";
    int errors = 0;
    real period = 0.969697;

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period));
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #3.3;
        forever begin
            #(RING_PERIOD / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    int cycle = 0;
    int ring_cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors > 12)
            return;
        $display("BENCH FAIL %s: cycle %0d, ring cycle %0d: %s", test_name, cycle, ring_cycle, text);
        if (errors == 12) begin
            $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
            $finish;
        end
    endfunction

    task automatic wait_cycle(input int edge_index);
        while (cycle < edge_index)
            @(negedge clk);
    endtask

    task automatic wait_ring(input int edge_index);
        while (ring_cycle < edge_index)
            @(negedge ring_clk);
    endtask

    // case data
    logic [63:0] symbols [0:CASE_LINES-1];
    logic [LINE_BITS-1:0] expected [0:CASE_LINES-1];
    logic [LINE_BITS-1:0] expected_alt [0:CASE_LINES-1];
    logic [7:0] alt_config [0:4];
    logic [LINE_BITS-1:0] expected_scale [0:CASE_BLOCKS*BLOCK_CYCLES-1];
    logic [7:0] scale_config [0:1];

    initial begin
        $readmemh({CASE_FOLDER, "top_symbols.hex"}, symbols);
        $readmemh({CASE_FOLDER, "top_expected.hex"}, expected);
        $readmemh({CASE_FOLDER, "top_expected_alt.hex"}, expected_alt);
        $readmemh({CASE_FOLDER, "top_alt_config.hex"}, alt_config);
        $readmemh({CASE_FOLDER, "top_expected_scale.hex"}, expected_scale);
        $readmemh({CASE_FOLDER, "top_scale_config.hex"}, scale_config);
    end

    // block schedule, in top-pin sampling edges
    int block_count = 0;
    int block_start [MAX_BLOCKS];
    int block_case [MAX_BLOCKS];
    int block_length [MAX_BLOCKS];
    int block_hole_at [MAX_BLOCKS];
    int block_hole_length [MAX_BLOCKS];
    int block_skew [MAX_BLOCKS][GROUPS];
    bit block_missing [MAX_BLOCKS][GROUPS];
    bit block_alt [MAX_BLOCKS][GROUPS];
    bit block_scale [MAX_BLOCKS][GROUPS];
    int block_expect [MAX_BLOCKS];
    int block_lines [MAX_BLOCKS][GROUPS];

    int skew_pattern [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bit missing_pattern [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bit alt_now [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bit scale_now [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 0};

    function automatic int add_block(input int start, input int length, input int expect_kind);
        int i;
        i = block_count;
        if (i >= MAX_BLOCKS) begin
            fail("block schedule full");
            return 0;
        end
        block_start[i] = start;
        block_case[i] = i % CASE_BLOCKS;
        block_length[i] = length;
        block_hole_at[i] = 1 << 24;
        block_hole_length[i] = 0;
        block_expect[i] = expect_kind;
        for (int p = 0; p < GROUPS; p++) begin
            block_skew[i][p] = skew_pattern[p];
            block_missing[i][p] = missing_pattern[p];
            block_alt[i][p] = alt_now[p];
            block_scale[i][p] = scale_now[p];
            block_lines[i][p] = 0;
        end
        block_count++;
        return i;
    endfunction

    function automatic void add_blocks(input int count, input int start, input int spacing, input int first_expected);
        for (int n = 0; n < count; n++)
            void'(add_block(start + n * spacing, BLOCK_CYCLES, n >= first_expected ? EXPECT_ALL : EXPECT_NONE));
    endfunction

    function automatic int max_skew(input int i);
        int largest;
        largest = 0;
        for (int p = 0; p < GROUPS; p++)
            if (block_skew[i][p] > largest)
                largest = block_skew[i][p];
        return largest;
    endfunction

    function automatic int output_edge(input int i);
        int hole;
        hole = block_hole_at[i] < BLOCK_CYCLES ? block_hole_length[i] : 0;
        return block_start[i] + max_skew(i) + hole + BLOCK_CYCLES - 1 + PIPELINE;
    endfunction

    function automatic int last_output_edge();
        int last;
        last = 0;
        for (int i = 0; i < block_count; i++)
            if (output_edge(i) + BLOCK_CYCLES > last)
                last = output_edge(i) + BLOCK_CYCLES;
        return last;
    endfunction

    // input drive
    function automatic void group_input(input int p, input int at, output bit valid, output bit start, output logic [63:0] data);
        valid = 1'b0;
        start = 1'b0;
        data = {$urandom, $urandom};
        for (int i = 0; i < block_count; i++) begin
            int offset;
            offset = at - block_start[i] - block_skew[i][p];
            if (offset < 0 || offset >= block_length[i] + block_hole_length[i])
                continue;
            if (offset >= block_hole_at[i]) begin
                if (offset < block_hole_at[i] + block_hole_length[i])
                    continue;
                offset = offset - block_hole_length[i];
            end
            valid = 1'b1;
            start = offset == 0 && !block_missing[i][p];
            data = symbols[(p * CASE_BLOCKS + block_case[i]) * BLOCK_CYCLES + offset % BLOCK_CYCLES];
        end
    endfunction

    always @(negedge clk) begin
        for (int p = 0; p < GROUPS; p++) begin
            bit valid;
            bit start;
            logic [63:0] data;
            group_input(p, cycle + 1, valid, start, data);
            cr_valid[p] = valid;
            cr_block_start[p] = start;
            cr_data[64*p +: 64] = data;
        end
    end

    // output monitor
    int core_reset_edges = 0;
    bit core_reset_seen = 1'b0;
    int out_block [GROUPS];
    int out_line [GROUPS];
    logic [LINE_BITS-1:0] out_last [GROUPS];
    int measure_from = 1 << 30;
    int measure_to = 0;
    int measured_valid = 0;

    always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

    function automatic int find_block(input int at);
        for (int i = 0; i < block_count; i++)
            if (block_length[i] >= BLOCK_CYCLES && output_edge(i) == at)
                return i;
        return -1;
    endfunction

    function automatic void report_unexpected(input int p, input int at);
        int nearest;
        nearest = -1;
        for (int i = 0; i < block_count; i++)
            if (block_length[i] >= BLOCK_CYCLES && output_edge(i) - at < 64 && at - output_edge(i) < 64)
                nearest = i;
        if (nearest >= 0)
            fail($sformatf("group %0d: output block at cycle %0d, block %0d was due at cycle %0d", p, at, nearest, output_edge(nearest)));
        else
            fail($sformatf("group %0d: output block at cycle %0d matches no block sent", p, at));
    endfunction

    function automatic logic [LINE_BITS-1:0] expected_line(input int i, input int p, input int line);
        if (block_alt[i][p])
            return expected_alt[(p * CASE_BLOCKS + block_case[i]) * BLOCK_CYCLES + line];
        if (block_scale[i][p])
            return expected_scale[block_case[i] * BLOCK_CYCLES + line];
        return expected[(p * CASE_BLOCKS + block_case[i]) * BLOCK_CYCLES + line];
    endfunction

    function automatic void compare_line(input int i, input int p, input int line, input logic [LINE_BITS-1:0] seen);
        logic [LINE_BITS-1:0] want;
        string configuration;
        want = expected_line(i, p, line);
        configuration = block_alt[i][p] ? "alternate" : block_scale[i][p] ? "written scale" : "reset";
        if (seen === want)
            return;
        for (int e = 0; e < 2; e++)
            for (int k = 0; k < K; k++) begin
                logic [13:0] want_field;
                logic [13:0] seen_field;
                want_field = want[14*K*e + 14*k +: 14];
                seen_field = seen[14*K*e + 14*k +: 14];
                if (want_field !== seen_field) begin
                    fail($sformatf("group %0d block %0d (case %0d, %s configuration) line %0d element %0d candidate %0d: element %h metric %0d, expected element %h metric %0d",
                        p, i, block_case[i], configuration, line, e, k,
                        seen_field[13:6], seen_field[5:0], want_field[13:6], want_field[5:0]));
                    return;
                end
            end
    endfunction

    initial
        for (int p = 0; p < GROUPS; p++) begin
            out_block[p] = -1;
            out_line[p] = 0;
            out_last[p] = '0;
        end

    always @(negedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < GROUPS; p++)
                out_block[p] = -1;
            if (core_reset_edges >= 4) begin
                core_reset_seen = 1'b1;
                if (dec_valid !== '0 || dec_block_start !== '0)
                    fail($sformatf("dec_valid %b, dec_block_start %b after %0d edges of core reset", dec_valid, dec_block_start, core_reset_edges));
                if (dec_data !== '0)
                    fail($sformatf("dec_data not zero after %0d edges of core reset", core_reset_edges));
                for (int p = 0; p < GROUPS; p++)
                    out_last[p] = '0;
            end
        end else if (core_reset_seen) begin
            if (cycle >= measure_from && cycle <= measure_to)
                measured_valid += $countones(dec_valid);
            if (dec_block_start !== '0 && dec_block_start !== '1)
                fail($sformatf("dec_block_start %b: the groups do not start together", dec_block_start));
            for (int p = 0; p < GROUPS; p++) begin
                logic [LINE_BITS-1:0] seen;
                seen = dec_data[LINE_BITS*p +: LINE_BITS];
                if ($isunknown(dec_valid[p]) || $isunknown(dec_block_start[p]))
                    fail($sformatf("group %0d: dec_valid or dec_block_start unknown", p));
                else if (dec_block_start[p] && !dec_valid[p])
                    fail($sformatf("group %0d: dec_block_start without dec_valid", p));
                else if (dec_valid[p]) begin
                    if (dec_block_start[p]) begin
                        if (out_block[p] >= 0)
                            fail($sformatf("group %0d: block %0d cut short after %0d lines", p, out_block[p], out_line[p]));
                        out_block[p] = find_block(cycle);
                        out_line[p] = 0;
                        if (out_block[p] < 0)
                            report_unexpected(p, cycle);
                        else if (block_expect[out_block[p]] == EXPECT_NONE)
                            fail($sformatf("group %0d: block %0d was not to be forwarded", p, out_block[p]));
                    end else if (out_block[p] < 0)
                        fail($sformatf("group %0d: dec_valid outside a block", p));
                    if (out_block[p] >= 0) begin
                        compare_line(out_block[p], p, out_line[p], seen);
                        out_line[p]++;
                        block_lines[out_block[p]][p] = out_line[p];
                        if (out_line[p] == BLOCK_CYCLES)
                            out_block[p] = -1;
                    end
                    out_last[p] = seen;
                end else begin
                    if (out_block[p] >= 0) begin
                        fail($sformatf("group %0d: block %0d has a gap after %0d lines", p, out_block[p], out_line[p]));
                        out_block[p] = -1;
                    end
                    if (seen !== out_last[p]) begin
                        fail($sformatf("group %0d: dec_data changed while dec_valid is low", p));
                        out_last[p] = seen;
                    end
                end
            end
        end
    end

    int tail_blocks = 0;
    int tail_first = -1;

    function automatic void check_blocks();
        bit tail_started;
        int tail_seen;
        tail_started = 1'b0;
        tail_seen = 0;
        tail_first = -1;
        for (int i = 0; i < block_count; i++) begin
            int lines;
            lines = block_lines[i][0];
            for (int p = 1; p < GROUPS; p++)
                if (block_lines[i][p] != lines)
                    fail($sformatf("block %0d: group %0d gave %0d lines, group 0 %0d", i, p, block_lines[i][p], lines));
            case (block_expect[i])
                EXPECT_ALL:
                    if (lines != BLOCK_CYCLES)
                        fail($sformatf("block %0d: %0d lines of %0d on the output", i, lines, BLOCK_CYCLES));
                EXPECT_NONE:
                    if (lines != 0)
                        fail($sformatf("block %0d: forwarded, but it was not to be", i));
                EXPECT_TAIL: begin
                    if (lines != 0 && lines != BLOCK_CYCLES)
                        fail($sformatf("block %0d: %0d lines, neither none nor whole", i, lines));
                    if (lines == BLOCK_CYCLES) begin
                        if (!tail_started)
                            tail_first = i;
                        tail_started = 1'b1;
                        tail_seen++;
                    end else if (tail_started)
                        fail($sformatf("block %0d: not forwarded after forwarding had resumed", i));
                end
                default: ;
            endcase
            if (block_expect[i] != EXPECT_TAIL) begin
                tail_started = 1'b0;
                tail_seen = 0;
            end
        end
        tail_blocks = tail_seen;
    endfunction

    task automatic wait_outputs();
        wait_cycle(last_output_edge() + 8);
    endtask

    // register ring
    logic [31:0] ring_words [MAX_WORDS];
    int ring_sent_cycle [MAX_WORDS];
    int ring_expect_kind [MAX_WORDS];
    int ring_expect_value [MAX_WORDS];
    int ring_queued = 0;
    localparam int RETURN_SIZE = 1024;

    logic [31:0] ring_returned [RETURN_SIZE];
    int ring_returned_cycle [RETURN_SIZE];
    int ring_received = 0;
    int ring_base = 0;
    bit ring_reset_seen = 1'b0;

    localparam int RING_SERVED = 0;
    localparam int RING_UNSERVED = 1;
    localparam int RING_PASSED = 2;

    always @(negedge ring_clk) begin
        if (!ring_rst_n)
            ring_reset_seen = 1'b1;
        else if (ring_reset_seen) begin
            if ($isunknown(ring_out_valid))
                fail("ring_out_valid unknown");
            else if (ring_out_valid) begin
                if ($isunknown(ring_out_data))
                    fail("ring_out_data unknown in a valid word");
                ring_returned[ring_received % RETURN_SIZE] = ring_out_data;
                ring_returned_cycle[ring_received % RETURN_SIZE] = ring_cycle;
                ring_received++;
            end
        end
    end

    function automatic logic [31:0] ring_word(input bit write, input int hop, input int address, input int data);
        logic [5:0] hop_field;
        logic [7:0] address_field;
        logic [15:0] data_field;
        hop_field = hop[5:0];
        address_field = address[7:0];
        data_field = data[15:0];
        return {write, 1'b0, hop_field, address_field, data_field};
    endfunction

    function automatic void queue_word(input logic [31:0] word, input int kind, input int value);
        if (ring_queued >= MAX_WORDS) begin
            fail("ring queue full");
            return;
        end
        ring_words[ring_queued] = word;
        ring_expect_kind[ring_queued] = kind;
        ring_expect_value[ring_queued] = value;
        ring_queued++;
    endfunction

    // value -1 takes any read data
    function automatic void queue_read(input int hop, input int address, input int value);
        queue_word(ring_word(1'b0, hop, address, $urandom), RING_SERVED, value);
    endfunction

    function automatic void queue_write(input int hop, input int address, input int data);
        queue_word(ring_word(1'b1, hop, address, data), RING_SERVED, -1);
    endfunction

    function automatic void queue_unserved(input int hop, input int address);
        queue_word(ring_word(1'b0, hop, address, $urandom), RING_UNSERVED, -1);
    endfunction

    // a word sent with done set passes every node unchanged
    function automatic void queue_done(input bit write, input int hop, input int address);
        logic [31:0] word;
        word = ring_word(write, hop, address, $urandom);
        word[30] = 1'b1;
        queue_word(word, RING_PASSED, -1);
    endfunction

    task automatic ring_send_queued();
        for (int k = 0; k < ring_queued; k++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = ring_words[k];
            ring_sent_cycle[k] = ring_cycle;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
    endtask

    // sends the queued words back to back and checks each returned word
    task automatic ring_run(input string what);
        int waited;
        int count;
        count = ring_queued;
        ring_base = ring_received;
        ring_send_queued();
        waited = 0;
        while (ring_received < ring_base + count && waited < 3 * RING_LATENCY) begin
            @(negedge ring_clk);
            waited++;
        end
        repeat (2) @(negedge ring_clk);
        if (ring_received != ring_base + count)
            fail($sformatf("%s: %0d ring words sent, %0d returned", what, count, ring_received - ring_base));
        else
            for (int k = 0; k < count; k++)
                check_returned(what, k);
        ring_queued = 0;
    endtask

    function automatic void check_returned(input string what, input int k);
        logic [31:0] sent;
        logic [31:0] back;
        int hop_back;
        int latency;
        sent = ring_words[k];
        back = ring_returned[(ring_base + k) % RETURN_SIZE];
        latency = ring_returned_cycle[(ring_base + k) % RETURN_SIZE] - ring_sent_cycle[k];
        if (latency != RING_LATENCY)
            fail($sformatf("%s: word %0d (%h) took %0d ring cycles", what, k, sent, latency));
        if (ring_expect_kind[k] == RING_PASSED) begin
            if (back !== sent)
                fail($sformatf("%s: word %0d sent %h with done set, returned %h", what, k, sent, back));
        end else if (ring_expect_kind[k] == RING_UNSERVED) begin
            hop_back = (int'(sent[29:24]) - RING_NODES) & 63;
            if (back !== {sent[31], 1'b0, hop_back[5:0], sent[23:0]})
                fail($sformatf("%s: word %0d sent %h, returned %h, expected done clear and hop %0d",
                    what, k, sent, back, hop_back));
        end else if (back[31] !== sent[31] || back[30] !== 1'b1 || back[29:24] !== 6'd0 || back[23:16] !== sent[23:16])
            fail($sformatf("%s: word %0d sent %h, returned %h, expected done set and hop 0", what, k, sent, back));
        else if (sent[31] && back[15:0] !== sent[15:0])
            fail($sformatf("%s: write %0d sent %h, returned %h with other data", what, k, sent, back));
        else if (!sent[31] && ring_expect_value[k] >= 0 && back[15:0] !== ring_expect_value[k][15:0])
            fail($sformatf("%s: read of node %0d address %h returned %h, expected %h",
                what, sent[29:24], sent[23:16], back[15:0], ring_expect_value[k][15:0]));
    endfunction

    function automatic int returned_data(input int k);
        return int'(ring_returned[(ring_base + k) % RETURN_SIZE][15:0]);
    endfunction

    // polls core_flags until every partition reports cfg_ready; after a core
    // reset the ring side still holds the last snapshot from before it, so
    // the first poll waits for fresh snapshots
    task automatic wait_config();
        bit ready;
        repeat (24) @(negedge ring_clk);
        for (int tries = 0; tries < 40; tries++) begin
            for (int p = 0; p < GROUPS; p++)
                queue_read(1 + p, PART_CORE_FLAGS, -1);
            ring_run("core_flags poll");
            ready = 1'b1;
            for (int p = 0; p < GROUPS; p++)
                if (returned_data(p) != 1)
                    ready = 1'b0;
            if (ready)
                return;
            repeat (4) @(negedge ring_clk);
        end
        fail("cfg_ready was not reported by every partition");
    endtask

    // resets: the pin falls and rises at a random point of the second half
    // of a cycle, and is low at the rising edges first_low to last_low
    function automatic real phase();
        return 0.05 + 0.4 * real'($urandom_range(1000)) / 1000.0;
    endfunction

    task automatic core_reset(input int first_low, input int last_low);
        wait_cycle(first_low - 1);
        #(period * phase());
        rst_n = 1'b0;
        wait_cycle(last_low);
        #(period * phase());
        rst_n = 1'b1;
    endtask

    task automatic ring_reset(input int first_low, input int last_low);
        wait_ring(first_low - 1);
        #(RING_PERIOD * phase());
        ring_rst_n = 1'b0;
        wait_ring(last_low);
        #(RING_PERIOD * phase());
        ring_rst_n = 1'b1;
    endtask

    // both resets are low from time 0
    task automatic power_up(input int core_edges, input int ring_edges);
        fork
            begin
                wait_ring(ring_edges);
                #(RING_PERIOD * 0.3);
                ring_rst_n = 1'b1;
            end
            begin
                wait_cycle(core_edges);
                #(period * 0.3);
                rst_n = 1'b1;
            end
        join
    endtask

    // ring words in each of the first 8 ring cycles after the ring reset ends:
    // the top node first takes a word at the fourth edge after the pin rises,
    // and every word that it takes must come back served by partition 7
    task automatic ring_reset_with_access(input int first_low, input int last_low);
        int returned_before;
        int taken;
        ring_reset(first_low, last_low);
        returned_before = ring_received;
        ring_queued = 0;
        for (int k = 0; k < 8; k++)
            queue_read(GROUPS, PART_SCALE, SCALE_RESET);
        for (int k = 0; k < 8; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_words[k];
            ring_sent_cycle[k] = ring_cycle;
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
        repeat (2 * RING_LATENCY) @(negedge ring_clk);
        taken = ring_received - returned_before;
        if (taken != 5)
            fail($sformatf("%0d of the 8 ring words sent in the first cycles after the ring reset returned, expected those of cycles 4 to 8", taken));
        else begin
            ring_base = returned_before - (8 - taken);
            for (int k = 8 - taken; k < 8; k++)
                check_returned("ring words after the ring reset", k);
        end
        ring_queued = 0;
    endtask

    task automatic check_top(input int status, input int skew_low, input int skew_high, input int aligned);
        queue_read(0, TOP_ALIGN_STATUS, status);
        queue_read(0, TOP_SKEW_LOW, skew_low);
        queue_read(0, TOP_SKEW_HIGH, skew_high);
        queue_read(0, TOP_ALIGNED_BLOCKS, aligned);
        ring_run("top registers");
    endtask

    task automatic check_status(input int status, input string what);
        queue_read(0, TOP_ALIGN_STATUS, status);
        ring_run(what);
    endtask

    task automatic check_counters(input int short_blocks, input int dropped, input int completed);
        for (int p = 0; p < GROUPS; p++) begin
            queue_read(1 + p, PART_SHORT_BLOCKS, short_blocks);
            queue_read(1 + p, PART_DROPPED_RECORDS, dropped);
            queue_read(1 + p, PART_BLOCKS_COMPLETED, completed);
            queue_read(1 + p, PART_CORE_FLAGS, 1);
        end
        ring_run("partition counters");
    endtask

    task automatic write_alt_config(input int p);
        for (int l = 0; l < 4; l++)
            queue_write(1 + p, PART_GAIN0 + l, alt_config[l]);
        queue_write(1 + p, PART_SCALE, alt_config[4]);
        for (int l = 0; l < 4; l++)
            queue_read(1 + p, PART_GAIN0 + l, alt_config[l]);
        queue_read(1 + p, PART_SCALE, alt_config[4]);
        ring_run("alternate configuration");
    endtask

    task automatic check_default_config(input int p);
        for (int l = 0; l < 4; l++)
            queue_read(1 + p, PART_GAIN0 + l, 16);
        queue_read(1 + p, PART_SCALE, SCALE_RESET);
        ring_run("reset configuration");
    endtask

    function automatic int skew_word(input int first);
        int word;
        int least;
        least = 64;
        for (int p = 0; p < GROUPS; p++)
            if (skew_pattern[p] < least)
                least = skew_pattern[p];
        word = 0;
        for (int p = 0; p < 4; p++)
            word |= (skew_pattern[first + p] - least) << (4 * p);
        return word;
    endfunction

    task automatic check_top_pattern(input int status, input int aligned);
        check_top(status, skew_word(0), skew_word(4), aligned);
    endtask

    // runs
    task automatic run_workload();
        int first;
        power_up(20, 6);
        wait_config();
        skew_pattern = '{0, 2, 1, 3, 0, 2, 1, 3};
        first = cycle + 20;
        add_blocks(16, first, BLOCK_CYCLES, 1);
        measure_from = output_edge(2);
        measure_to = output_edge(15) + BLOCK_CYCLES - 1;
        wait_outputs();
        begin
            int cycles;
            int symbols_seen;
            cycles = measure_to - measure_from + 1;
            symbols_seen = 4 * measured_valid;
            if (symbols_seen % cycles == 0)
                $display("FIGURE symbols_per_cycle %0d", symbols_seen / cycles);
            else
                $display("FIGURE symbols_per_cycle %0.3f", real'(symbols_seen) / cycles);
            if (symbols_seen != 4 * GROUPS * cycles)
                fail($sformatf("%0d symbols in %0d cycles, expected %0d per cycle", symbols_seen, cycles, 4 * GROUPS));
        end
        check_top_pattern(LOCKED | FORWARDING, 15);
        check_counters(0, 0, 15);
    endtask

    task automatic run_align_skew0();
        int first;
        int i;
        power_up(20, 6);
        wait_config();
        check_status(0, "status returned_before traffic");
        first = cycle + 20;
        add_blocks(2, first, 180, 1);
        i = add_block(first + 360, BLOCK_CYCLES, EXPECT_ALL);
        block_hole_at[i] = 50;
        block_hole_length[i] = 5;
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 2);
        check_counters(0, 0, 2);
    endtask

    task automatic run_align_skew7();
        power_up(20, 6);
        wait_config();
        skew_pattern = '{5, 9, 2, 7, 3, 8, 4, 6};
        add_blocks(4, cycle + 20, BLOCK_CYCLES, 1);
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 3);
    endtask

    task automatic run_align_skew_over();
        int first;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{0, 1, 2, 3, 0, 9, 1, 2};
        add_blocks(2, first, 400, 2);
        skew_pattern = '{0, 1, 2, 3, 0, 7, 1, 2};
        void'(add_block(first + 800, BLOCK_CYCLES, EXPECT_NONE));
        void'(add_block(first + 1200, BLOCK_CYCLES, EXPECT_ALL));
        wait_cycle(first + 250);
        check_status(0, "status after the first attempt");
        wait_cycle(first + 650);
        check_top(SKEW_OVER, 0, 0, 0);
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING | SKEW_OVER, 1);
    endtask

    // group 3's block start moves 6 cycles later, after the aligner has seen
    // the others and unlocked, so the first attempt after the mismatch sees
    // group 3 alone and must set no error bit
    task automatic run_align_mismatch();
        int first;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{0, 1, 0, 1, 0, 1, 0, 1};
        add_blocks(2, first, 400, 1);
        skew_pattern = '{0, 1, 0, 7, 0, 1, 0, 1};
        void'(add_block(first + 800, BLOCK_CYCLES, EXPECT_NONE));
        void'(add_block(first + 1200, BLOCK_CYCLES, EXPECT_NONE));
        void'(add_block(first + 1600, BLOCK_CYCLES, EXPECT_ALL));
        wait_cycle(first + 650);
        check_status(LOCKED | FORWARDING, "status while locked");
        wait_cycle(first + 1050);
        check_top(MISMATCH, 16'h1010, 16'h1010, 1);
        wait_cycle(first + 1450);
        check_status(LOCKED | MISMATCH, "status after the relock");
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING | MISMATCH, 2);
    endtask

    task automatic run_align_missing();
        int first;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{1, 0, 2, 1, 0, 2, 1, 0};
        missing_pattern = '{0, 0, 0, 0, 0, 0, 1, 0};
        add_blocks(2, first, 400, 2);
        missing_pattern = '{0, 0, 0, 0, 0, 0, 0, 0};
        void'(add_block(first + 800, BLOCK_CYCLES, EXPECT_NONE));
        void'(add_block(first + 1200, BLOCK_CYCLES, EXPECT_ALL));
        wait_cycle(first + 250);
        check_status(0, "status after the first attempt");
        wait_cycle(first + 650);
        check_status(MISSING, "status after the second attempt");
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING | MISSING, 1);
    endtask

    // the core reset ends between the block starts of groups 2 and 3 of block
    // 1, so the aligner's first attempt sees only part of that block
    task automatic run_reset_in_window();
        int first;
        first = 700;
        skew_pattern = '{0, 1, 2, 3, 4, 5, 6, 7};
        add_blocks(5, first, 400, 3);
        power_up(first + 402, 6);
        wait_cycle(first + 650);
        check_status(0, "status after the first attempt");
        wait_cycle(first + 1050);
        check_status(LOCKED, "status after the lock");
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 2);
        check_counters(0, 0, 2);
    endtask

    // core reset alone in mid-traffic, released just before block 5 starts:
    // the top takes no input before the fourth edge after the release, so
    // block 5 is seen in part, block 6 locks, and the configuration copy (at
    // most 24 ring cycles) is in before block 7, which must be forwarded
    task automatic run_core_reset();
        int first;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{1, 0, 3, 2, 1, 0, 3, 2};
        add_blocks(3, first, BLOCK_CYCLES, 1);
        void'(add_block(first + 3 * BLOCK_CYCLES, BLOCK_CYCLES, EXPECT_CUT));
        void'(add_block(first + 4 * BLOCK_CYCLES, BLOCK_CYCLES, EXPECT_NONE));
        for (int n = 5; n < 12; n++)
            void'(add_block(first + n * BLOCK_CYCLES, BLOCK_CYCLES, EXPECT_TAIL));
        core_reset(first + 4 * BLOCK_CYCLES + 60, first + 5 * BLOCK_CYCLES - 1);
        wait_outputs();
        check_blocks();
        $display("core reset released at cycle %0d, forwarding resumed with block %0d at cycle %0d",
            first + 5 * BLOCK_CYCLES - 1, tail_first, tail_first >= 0 ? block_start[tail_first] : -1);
        if (tail_first != 7)
            fail($sformatf("forwarding resumed with block %0d, expected 7", tail_first));
        check_top_pattern(LOCKED | FORWARDING, tail_blocks);
        check_counters(0, 0, tail_blocks);
    endtask

    // ring reset alone in mid-traffic: the outputs go on, group 5 returns to
    // the reset configuration from the next block start
    task automatic run_ring_reset();
        int first;
        int reset_at;
        power_up(20, 6);
        wait_config();
        write_alt_config(ALT_GROUP);
        repeat (20) @(negedge ring_clk);
        first = cycle + 20;
        alt_now[ALT_GROUP] = 1'b1;
        add_blocks(5, first, 400, 1);
        alt_now[ALT_GROUP] = 1'b0;
        for (int n = 5; n < 7; n++)
            void'(add_block(first + n * 400, BLOCK_CYCLES, EXPECT_ALL));
        wait_cycle(first + 4 * 400 + 20);

        // three words in flight are lost; one that survived would show up
        // among the words checked after the reset
        reset_at = ring_cycle + 4;
        queue_read(0, TOP_ALIGN_STATUS, -1);
        queue_read(1 + ALT_GROUP, PART_SCALE, -1);
        queue_read(8, PART_CORE_FLAGS, -1);
        ring_send_queued();
        ring_queued = 0;
        ring_reset_with_access(reset_at, reset_at + 5);

        check_default_config(ALT_GROUP);
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 6);
        check_counters(0, 0, 6);
    endtask

    // minimum-length resets: both at power-up, the core reset over a
    // configuration transfer, the ring reset over one, and both together
    task automatic run_reset_min();
        int first;
        int sent;
        power_up(4, 4);
        wait_config();
        first = cycle + 20;
        add_blocks(3, first, 160, 1);
        wait_outputs();

        for (int l = 1; l < 4; l++)
            queue_write(1 + ALT_GROUP, PART_GAIN0 + l, alt_config[l]);
        queue_write(1 + ALT_GROUP, PART_SCALE, alt_config[4]);
        ring_run("configuration returned_before the sweep");
        for (int n = 0; n < 26; n++) begin
            queue_write(1 + ALT_GROUP, PART_GAIN0, n % 2 == 1 ? alt_config[0] : 8'h55);
            sent = cycle;
            fork
                ring_run("write during a core reset");
                begin
                    wait_cycle(sent + 35 + 5 * n);
                    core_reset(cycle + 1, cycle + 4);
                end
            join
            wait_config();
        end
        first = cycle + 20;
        alt_now[ALT_GROUP] = 1'b1;
        add_blocks(3, first, 160, 1);
        alt_now[ALT_GROUP] = 1'b0;
        wait_outputs();

        for (int n = 0; n < 16; n++) begin
            queue_write(1 + ALT_GROUP, PART_SCALE, 3);
            sent = ring_cycle;
            ring_send_queued();
            ring_queued = 0;
            ring_reset_with_access(sent + 3 + n, sent + 6 + n);
            repeat (20) @(negedge ring_clk);
            check_default_config(ALT_GROUP);
        end
        first = cycle + 20;
        add_blocks(2, first, 160, 0);
        wait_outputs();

        // a block start in the last cycle that the top ignores after the core
        // reset, the third edge after the release, must open no lock attempt
        first = cycle + 8;
        void'(add_block(first, BLOCK_CYCLES, EXPECT_NONE));
        for (int n = 1; n < 4; n++)
            void'(add_block(first + n * 600, BLOCK_CYCLES, n == 1 ? EXPECT_NONE : EXPECT_ALL));
        fork
            core_reset(first - 6, first - 3);
            ring_reset(ring_cycle + 1, ring_cycle + 4);
        join
        wait_config();
        wait_cycle(first + 400);
        check_status(0, "status after a block start in the third cycle after the core reset");
        check_default_config(ALT_GROUP);
        wait_outputs();

        // the core leaves its reset while the ring is held in reset, so no
        // partition holds a configuration and nothing may be forwarded until
        // the ring reset ends; the core reset waits until the ring reset has
        // passed the synchronizer and both register stages
        wait_ring(ring_cycle + 1);
        #(RING_PERIOD * 0.3);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        core_reset(cycle + 2, cycle + 5);
        first = cycle + 20;
        for (int n = 0; n < 4; n++)
            void'(add_block(first + n * 160, BLOCK_CYCLES, EXPECT_NONE));
        wait_cycle(first + 4 * 160);
        ring_rst_n = 1'b1;
        for (int n = 4; n < 9; n++)
            void'(add_block(first + n * 160, BLOCK_CYCLES, EXPECT_TAIL));
        wait_outputs();
        check_blocks();
        if (tail_blocks < 2)
            fail($sformatf("%0d whole blocks after the ring reset ended, expected at least 2", tail_blocks));
        check_top_pattern(LOCKED | FORWARDING, tail_blocks);
        check_counters(0, 0, tail_blocks);
    endtask

    // every register, hop counts 0 to 9, and addresses that name no register
    task automatic run_ring_registers();
        int first;
        int i;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{2, 0, 1, 3, 2, 0, 1, 3};
        void'(add_block(first, BLOCK_CYCLES, EXPECT_NONE));
        void'(add_block(first + 200, BLOCK_CYCLES + 2, EXPECT_ALL));
        void'(add_block(first + 400, 40, EXPECT_NONE));
        void'(add_block(first + 440, BLOCK_CYCLES, EXPECT_ALL));
        wait_outputs();

        check_top_pattern(LOCKED | FORWARDING, 3);
        for (int p = 0; p < GROUPS; p++) begin
            for (int l = 0; l < 4; l++)
                queue_read(1 + p, PART_GAIN0 + l, 16);
            queue_read(1 + p, PART_SCALE, SCALE_RESET);
        end
        ring_run("configuration registers");
        check_counters(1, 8, 2);

        queue_unserved(0, 8'h04);
        queue_unserved(0, 8'hFF);
        for (int p = 0; p < GROUPS; p += 3) begin
            queue_unserved(1 + p, 8'h05);
            queue_unserved(1 + p, 8'h0C);
            queue_unserved(1 + p, 8'h80);
        end
        queue_unserved(9, 8'h00);
        queue_unserved(9, 8'h0B);
        queue_unserved(10, 8'h00);
        queue_unserved(63, 8'h00);
        queue_done(1'b0, 0, TOP_ALIGN_STATUS);
        queue_done(1'b1, 0, TOP_ALIGNED_BLOCKS);
        queue_done(1'b1, 1 + 4, PART_SCALE);
        queue_done(1'b0, 1 + 6, PART_CORE_FLAGS);
        ring_run("words that name no register");

        queue_write(0, TOP_ALIGNED_BLOCKS, 16'h1234);
        queue_write(0, TOP_ALIGN_STATUS, 16'hFFFF);
        queue_write(1 + 2, PART_BLOCKS_COMPLETED, 16'h4321);
        queue_write(1 + 7, PART_CORE_FLAGS, 16'h0000);
        queue_read(0, TOP_ALIGNED_BLOCKS, 3);
        queue_read(0, TOP_ALIGN_STATUS, LOCKED | FORWARDING);
        queue_read(1 + 2, PART_BLOCKS_COMPLETED, 2);
        queue_read(1 + 7, PART_CORE_FLAGS, 1);
        ring_run("writes to read-only registers");

        for (int p = 0; p < GROUPS; p++) begin
            for (int l = 0; l < 4; l++)
                queue_write(1 + p, PART_GAIN0 + l, 16'hA500 | (8'h20 + 16 * p + l));
            queue_write(1 + p, PART_SCALE, 16'hFFF0 | (p + 1));
        end
        for (int p = 0; p < GROUPS; p++) begin
            for (int l = 0; l < 4; l++)
                queue_read(1 + p, PART_GAIN0 + l, 8'h20 + 16 * p + l);
            queue_read(1 + p, PART_SCALE, p + 1);
        end
        ring_run("configuration writes");
    endtask

    // new gains and scale written to partition 5 during a block take effect
    // from its next block, on that group alone; the other partitions then get
    // the same configuration during a gap of 400 cycles inside block 4, which
    // must keep the configuration of its start to its end
    task automatic run_gains();
        int first;
        int i;
        power_up(20, 6);
        wait_config();
        first = cycle + 20;
        skew_pattern = '{0, 1, 0, 1, 0, 1, 0, 1};
        add_blocks(3, first, 400, 1);
        alt_now[ALT_GROUP] = 1'b1;
        void'(add_block(first + 1200, BLOCK_CYCLES, EXPECT_ALL));
        i = add_block(first + 1600, BLOCK_CYCLES, EXPECT_ALL);
        block_hole_at[i] = 20;
        block_hole_length[i] = 400;
        alt_now = '{1, 1, 1, 1, 1, 1, 1, 1};
        add_blocks(2, first + 2400, 400, 0);
        wait_cycle(first + 2 * 400 + 10);
        write_alt_config(ALT_GROUP);
        wait_cycle(first + 4 * 400 + 10);
        for (int address = PART_SCALE; address >= PART_GAIN0; address--)
            for (int p = 0; p < GROUPS; p++)
                if (p != ALT_GROUP)
                    queue_write(1 + p, address, alt_config[address]);
        ring_run("alternate configuration of the other partitions");
        for (int p = 0; p < GROUPS; p++) begin
            for (int l = 0; l < 4; l++)
                queue_read(1 + p, PART_GAIN0 + l, alt_config[l]);
            queue_read(1 + p, PART_SCALE, alt_config[4]);
        end
        ring_run("alternate configuration read back");
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 6);

        // the core clock at 20 ns, slower than the ring clock: every
        // partition must take each configuration transfer, wherever its
        // request falls between the core's clock edges
        begin
            real nominal;
            nominal = period;
            period = 20.0;
            for (int n = 0; n < 4; n++) begin
                for (int p = 0; p < GROUPS; p++)
                    for (int address = PART_GAIN0; address <= PART_SCALE; address++)
                        if (n % 2 == 1)
                            queue_write(1 + p, address, alt_config[address]);
                        else
                            queue_write(1 + p, address, address == PART_SCALE ? SCALE_RESET : 16);
                ring_run("configuration at a slow core clock");
                repeat (40) @(negedge ring_clk);
                alt_now = n % 2 == 1 ? '{1, 1, 1, 1, 1, 1, 1, 1} : '{0, 0, 0, 0, 0, 0, 0, 0};
                void'(add_block(cycle + 20, BLOCK_CYCLES, EXPECT_ALL));
                wait_outputs();
            end
            check_top_pattern(LOCKED | FORWARDING, 10);
            period = nominal;
        end
    endtask

    // scale reset value of ECO 1. Each test starts from power-up, or after
    // another test from both resets at minimum length.
    bit started = 1'b0;

    task automatic restart();
        wait_outputs();
        if (!started) begin
            power_up(20, 6);
        end else begin
            fork
                core_reset(cycle + 2, cycle + 5);
                ring_reset(ring_cycle + 2, ring_cycle + 5);
            join
        end
        started = 1'b1;
        skew_pattern = '{0, 0, 0, 0, 0, 0, 0, 0};
        missing_pattern = '{0, 0, 0, 0, 0, 0, 0, 0};
        alt_now = '{0, 0, 0, 0, 0, 0, 0, 0};
        scale_now = '{0, 0, 0, 0, 0, 0, 0, 0};
        wait_config();
    endtask

    task automatic check_scales(input int value, input string what);
        for (int p = 0; p < GROUPS; p++)
            queue_read(1 + p, PART_SCALE, value);
        ring_run(what);
    endtask

    task automatic write_scales(input int value);
        for (int p = 0; p < GROUPS; p++)
            queue_write(1 + p, PART_SCALE, value);
        ring_run("scale writes");
        check_scales(value, "written scales");
    endtask

    task automatic run_scale_reset_read();
        restart();
        check_scales(SCALE_RESET, "scales after power-up");
        write_scales(scale_config[1]);
        ring_reset(ring_cycle + 2, ring_cycle + 5);
        repeat (20) @(negedge ring_clk);
        for (int p = 0; p < GROUPS; p++)
            check_default_config(p);
    endtask

    // blocks on the reset configuration after power-up, after a ring reset
    // that follows written configurations, and after a core reset
    task automatic run_scale_reset_block();
        int first;
        restart();
        first = cycle + 20;
        add_blocks(3, first, 160, 1);
        wait_outputs();
        write_scales(scale_config[1]);
        write_alt_config(ALT_GROUP);
        repeat (20) @(negedge ring_clk);
        ring_reset(ring_cycle + 2, ring_cycle + 5);
        repeat (30) @(negedge ring_clk);
        first = cycle + 20;
        add_blocks(2, first, 160, 0);
        wait_outputs();
        write_scales(scale_config[1]);
        ring_reset(ring_cycle + 2, ring_cycle + 5);
        core_reset(cycle + 200, cycle + 203);
        wait_config();
        first = cycle + 20;
        add_blocks(3, first, 160, 1);
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 2);
        check_counters(0, 0, 2);
    endtask

    // the scale of one partition written while block 1 fills and the ring
    // reset while block 3 fills: blocks 2 and 3 use the written scale and
    // blocks 4 and 5 the reset scale
    task automatic run_scale_reset_traffic();
        int first;
        int group;
        int written;
        restart();
        group = scale_config[0];
        written = scale_config[1];
        first = cycle + 20;
        skew_pattern = '{1, 0, 3, 2, 1, 0, 3, 2};
        add_blocks(2, first, 400, 1);
        scale_now[group] = 1'b1;
        for (int n = 2; n < 4; n++)
            void'(add_block(first + n * 400, BLOCK_CYCLES, EXPECT_ALL));
        scale_now[group] = 1'b0;
        for (int n = 4; n < 6; n++)
            void'(add_block(first + n * 400, BLOCK_CYCLES, EXPECT_ALL));
        wait_cycle(first + 400 + 10);
        queue_write(1 + group, PART_SCALE, written);
        queue_read(1 + group, PART_SCALE, written);
        ring_run("scale write in traffic");
        wait_cycle(first + 2 * 400 + 140);
        queue_read(1 + group, PART_SCALE, written);
        ring_run("written scale before the ring reset");
        wait_cycle(first + 3 * 400 + 20);
        ring_reset(ring_cycle + 2, ring_cycle + 5);
        repeat (4) @(negedge ring_clk);
        queue_read(1 + group, PART_SCALE, SCALE_RESET);
        ring_run("scale after the ring reset in traffic");
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 5);
        check_counters(0, 0, 5);
    endtask

    // after a ring reset the top node first takes the word at the fourth
    // ring_clk edge after the pin rises: three scale writes at edges 1 to 3
    // must be lost, and a read at edge 4 must return the reset scale
    task automatic scale_first_read(input int p);
        int returned_before;
        returned_before = ring_received;
        ring_queued = 0;
        for (int k = 0; k < 3; k++)
            queue_write(1 + p, PART_SCALE, 3);
        queue_read(1 + p, PART_SCALE, SCALE_RESET);
        for (int k = 0; k < 4; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_words[k];
            ring_sent_cycle[k] = ring_cycle;
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
        repeat (2 * RING_LATENCY) @(negedge ring_clk);
        if (ring_received - returned_before != 1) begin
            fail($sformatf("%0d of the 4 ring words sent in the first cycles after the ring reset returned, expected the read of cycle 4",
                ring_received - returned_before));
        end else begin
            ring_base = returned_before - 3;
            check_returned($sformatf("partition %0d scale read in the first ring cycle after the reset", p), 3);
        end
        ring_queued = 0;
    endtask

    task automatic run_scale_reset_first();
        int first;
        restart();
        for (int p = 0; p < GROUPS; p++) begin
            write_scales(scale_config[1]);
            ring_reset(ring_cycle + 2, ring_cycle + 5);
            scale_first_read(p);
        end
        check_scales(SCALE_RESET, "scales after the first-cycle reads");
        first = cycle + 20;
        add_blocks(3, first, 160, 1);
        wait_outputs();
        check_top_pattern(LOCKED | FORWARDING, 2);
    endtask

    task automatic run_scale_reset();
        run_scale_reset_read();
        run_scale_reset_block();
        run_scale_reset_traffic();
        run_scale_reset_first();
    endtask

    localparam int POWER_UP_RING_HOLD = 30;
    localparam int TRIAL_RING_HOLD = 40;

    function automatic logic [31:0] fold_outputs();
        logic [31:0] word;
        word = {ring_out_valid, dec_valid, dec_block_start, 15'd0} ^ ring_out_data;
        for (int k = 0; k < LINE_BITS * GROUPS / 32; k++)
            word = {word[30:0], word[31]} ^ dec_data[32*k +: 32];
        return word;
    endfunction

    // the start state as the ports show it, before the first clock edge
    initial begin
        #0.2;
        if (test_name == "power_up")
            $display("power_up start state: outputs folded %h, ring_out_data %h, dec_valid %b",
                fold_outputs(), ring_out_data, dec_valid);
    end

    function automatic int ring_to_cycle(input int ring_edges);
        return int'(real'(ring_edges) * RING_PERIOD / period);
    endfunction

    // one round writes the same register of every partition with its
    // alternate value, and the next round waits until each transfer is in,
    // so that each write is one transfer of its own; extra rounds write gain
    // 0 again
    task automatic write_alt_rounds(input int extra_rounds);
        for (int round = 0; round <= PART_SCALE + extra_rounds; round++) begin
            int address;
            address = round <= PART_SCALE ? round : PART_GAIN0;
            for (int p = 0; p < GROUPS; p++)
                queue_write(1 + p, address, alt_config[address]);
            ring_run($sformatf("alternate configuration, round %0d", round));
            repeat (20) @(negedge ring_clk);
        end
        for (int p = 0; p < GROUPS; p++) begin
            for (int l = 0; l < 4; l++)
                queue_read(1 + p, PART_GAIN0 + l, alt_config[l]);
            queue_read(1 + p, PART_SCALE, alt_config[4]);
        end
        ring_run("alternate configuration read back");
    endtask

    // a ring reset alone in traffic, held over block starts with the
    // alternate configuration in every partition: the cores keep it until
    // the reset values arrive. Each configuration transfer inverts the
    // sender's request and a ring reset returns it to zero, so trials 1 and
    // 2, which differ by one transfer, have the request high at the reset in
    // one of them
    task automatic power_up_trial(input int trial, input int extra_rounds);
        int start_cycle;
        int start_ring;
        int fall_ring;
        int rise_ring;
        int first;
        int at;
        write_alt_rounds(extra_rounds);
        repeat (20) @(negedge ring_clk);
        start_cycle = cycle;
        start_ring = ring_cycle;
        fall_ring = start_ring + 20;
        rise_ring = fall_ring + TRIAL_RING_HOLD;

        // back to back from before the fall to before the rise, on the
        // alternate configuration; none starts from the rise until the reset
        // values are in, at most 14 ring_clk cycles later
        first = start_cycle + 20;
        alt_now = '{1, 1, 1, 1, 1, 1, 1, 1};
        for (at = first; at + 10 < start_cycle + ring_to_cycle(rise_ring - start_ring); at += BLOCK_CYCLES)
            void'(add_block(at, BLOCK_CYCLES, EXPECT_ALL));
        alt_now = '{0, 0, 0, 0, 0, 0, 0, 0};
        at = start_cycle + ring_to_cycle(rise_ring + 20 - start_ring);
        add_blocks(2, at, BLOCK_CYCLES, 0);
        ring_reset(fall_ring, rise_ring - 1);
        $display("power_up trial %0d: ring reset low from ring cycle %0d to %0d, %0d blocks in all",
            trial, fall_ring, rise_ring - 1, block_count);
        wait_outputs();
        check_default_config(trial % GROUPS);
    endtask

    // power-up from random register contents (the run's seed): both resets
    // are low from time 0, and rst_n rises just after the third rising
    // ring_clk edge, the earliest that the power-up rule allows, while the
    // ring reset is held 30 ring_clk cycles longer. Every core leaves its
    // reset with only the ring reset holding its configuration receiver, so
    // blocks sent meanwhile must not be forwarded
    task automatic run_power_up();
        int first;
        int delivered;
        skew_pattern = '{1, 0, 3, 2, 1, 0, 3, 2};
        repeat (3) @(posedge ring_clk);
        #0.05;
        rst_n = 1'b1;
        first = cycle + 12;
        add_blocks(2, first, BLOCK_CYCLES, 2);
        wait_ring(ring_cycle + POWER_UP_RING_HOLD);
        #(RING_PERIOD * 0.3);
        ring_rst_n = 1'b1;
        $display("power_up: rst_n released at cycle %0d, ring_rst_n at ring cycle %0d", first - 12, ring_cycle);
        wait_config();
        for (int p = 0; p < GROUPS; p++)
            check_default_config(p);

        // the reset configuration in traffic; the aligner may have locked
        // on the blocks sent during the ring reset, so the first two are
        // forwarded whole or not at all
        first = cycle + 20;
        for (int n = 0; n < 4; n++)
            void'(add_block(first + n * BLOCK_CYCLES, BLOCK_CYCLES, n < 2 ? EXPECT_TAIL : EXPECT_ALL));
        wait_outputs();

        power_up_trial(0, 0);
        power_up_trial(1, 0);
        power_up_trial(2, 1);

        check_blocks();
        delivered = 0;
        for (int i = 0; i < block_count; i++)
            if (block_lines[i][0] == BLOCK_CYCLES)
                delivered++;
        check_top(LOCKED | FORWARDING, skew_word(0), skew_word(4), delivered);
        check_counters(0, 0, delivered);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        #1;
        if ($isunknown(symbols[CASE_LINES-1]) || $isunknown(expected[CASE_LINES-1]) || $isunknown(expected_alt[CASE_LINES-1]) || $isunknown(alt_config[4]) ||
            $isunknown(expected_scale[CASE_BLOCKS*BLOCK_CYCLES-1]) || $isunknown(scale_config[1])) begin
            $display("BENCH FAIL %s: case files in %s missing or short", test_name, CASE_FOLDER);
            $finish;
        end
        case (test_name)
            "workload": run_workload();
            "align_skew0": run_align_skew0();
            "align_skew7": run_align_skew7();
            "align_skew_over": run_align_skew_over();
            "align_mismatch": run_align_mismatch();
            "align_missing": run_align_missing();
            "reset_in_window": run_reset_in_window();
            "core_reset": run_core_reset();
            "ring_reset": run_ring_reset();
            "reset_min": run_reset_min();
            "ring_registers": run_ring_registers();
            "gains": run_gains();
            "scale_reset": run_scale_reset();
            "scale_reset_read": run_scale_reset_read();
            "scale_reset_block": run_scale_reset_block();
            "scale_reset_traffic": run_scale_reset_traffic();
            "scale_reset_first": run_scale_reset_first();
            "power_up": run_power_up();
            default: fail({"unknown test ", test_name});
        endcase

        // the ECO 1 tests can follow another test in the same run, and so can
        // gains after both resets at minimum length, since the sign-off
        // bench takes twelve runs at most
        if ($value$plusargs("then=%s", then_name)) begin
            started = 1'b1;
            case (then_name)
                "scale_reset": run_scale_reset();
                "scale_reset_read": run_scale_reset_read();
                "scale_reset_block": run_scale_reset_block();
                "scale_reset_traffic": run_scale_reset_traffic();
                "scale_reset_first": run_scale_reset_first();
                "gains": begin
                    restart();
                    run_gains();
                end
                default: fail({"unknown test ", then_name});
            endcase
        end
        check_blocks();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
