`timescale 1ns/1ps

module reset_cdc_top_tb;

    localparam real RING_PERIOD = 10.0;
    localparam integer BLOCK = 128;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    logic [7:0] cr_valid = 8'h00;
    logic [7:0] cr_block_start = 8'h00;
    wire [1791:0] dec_data;
    wire [7:0] dec_valid;
    wire [7:0] dec_block_start;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [80:0] scan_out;

    dmp_top dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .cr_data(512'd0),
        .cr_valid(cr_valid),
        .cr_block_start(cr_block_start),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .ring_in_valid(1'b0),
        .ring_in_data(32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_in(81'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    // clocks
    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.969697;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.3;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // errors
    string test;
    int errors = 0;

    task automatic fail(input string text);
        if (errors < 10)
            $display("RESET-CDC FAIL %s: %s at %0.3f ns", test, text, $realtime);
        errors++;
    endtask

    // the same traffic on every group, so that the aligner locks and its
    // snapshot differs from the reset values
    int cycle = 0;

    always @(posedge clk) begin
        #0.1;
        cr_valid = 8'hff;
        cr_block_start = (cycle % BLOCK == 0) ? 8'hff : 8'h00;
        cycle++;
    end

    // held data change only while the sender is idle, and the node takes
    // them only after one clk period of rest, the crossing's bound
    bit armed = 1'b0;
    logic [44:0] hold_last;
    logic idle_last = 1'b1;
    realtime hold_changed = 0;
    logic take_next = 1'b0;
    int changes = 0;
    int takes = 0;

    always @(dut.u_aligner.u_status_tx.data_hold)
        hold_changed = $realtime;

    always @(negedge clk) begin
        if (armed && dut.u_aligner.u_status_tx.data_hold !== hold_last) begin
            changes++;
            if (idle_last !== 1'b1)
                fail($sformatf("aligner status held data changed from %h to %h with its request unacknowledged",
                    hold_last, dut.u_aligner.u_status_tx.data_hold));
        end
        hold_last = dut.u_aligner.u_status_tx.data_hold;
        idle_last = dut.u_aligner.u_status_tx.idle;
    end

    always @(negedge ring_clk)
        take_next = dut.u_node.status_take;

    always @(posedge ring_clk)
        if (armed && take_next === 1'b1) begin
            takes++;
            if ($realtime - hold_changed < period_ns)
                fail($sformatf("top node took aligner status held data %0.3f ns after it changed",
                    $realtime - hold_changed));
        end

    // the aligner forwards again, so that its snapshot differs from the
    // reset values before the next reset
    task automatic wait_forwarding(input string what);
        int waited;
        waited = 0;
        while (dut.u_aligner.u_status_tx.data_hold[1] !== 1'b1 && waited < 4 * BLOCK) begin
            @(posedge clk);
            waited++;
        end
        if (dut.u_aligner.u_status_tx.data_hold[1] !== 1'b1)
            fail($sformatf("%s: the aligner's snapshot shows no forwarding", what));
    endtask

    // power-up: both resets low, rst_n released after the third ring_clk edge
    task automatic power_up;
        #2.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                repeat (3) @(posedge ring_clk);
                #0.3;
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ring_clk);
                #3.0;
                ring_rst_n = 1'b1;
            end
        join
        armed = 1'b1;
        wait_forwarding("power-up");
    endtask

    // a reset of minimum length asserted offset clk cycles after the
    // aligner's request toggles
    task automatic run_status(input bit ring);
        int offset;
        for (offset = 0; offset < 48; offset++) begin
            @(dut.u_aligner.u_status_tx.req);
            repeat (offset) @(posedge clk);
            #0.1;
            if (ring) begin
                ring_rst_n = 1'b0;
                repeat (4) @(posedge ring_clk);
                #1.0;
                ring_rst_n = 1'b1;
            end else begin
                rst_n = 1'b0;
                repeat (4) @(posedge clk);
                #0.1;
                rst_n = 1'b1;
            end
            wait_forwarding($sformatf("%s reset %0d clk cycles into a status transfer", ring ? "ring" : "core", offset));
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "core_status";
        rst_n = $urandom_range(1);
        ring_rst_n = $urandom_range(1);

        power_up();
        case (test)
            "core_status": run_status(1'b0);
            "ring_status": run_status(1'b1);
            default: fail("unknown test");
        endcase

        repeat (20) @(negedge ring_clk);
        if (takes == 0 || changes == 0)
            fail($sformatf("status crossing not exercised: %0d takes, %0d changes", takes, changes));
        if (errors == 0)
            $display("RESET-CDC PASS top %s, %0d takes, %0d changes of the held data", test, takes, changes);
        else
            $display("RESET-CDC FAIL top %s, %0d errors", test, errors);
        $finish;
    end

    initial begin
        #400_000;
        $display("RESET-CDC FAIL %s: watchdog", test);
        $finish;
    end

endmodule
