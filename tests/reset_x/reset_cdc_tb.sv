`timescale 1ns/1ps

module reset_cdc_tb;

    localparam real RING_PERIOD = 10.0;
    localparam [35:0] RESET_CONFIG = 36'h610101010;
    localparam [35:0] FIRST_CONFIG = 36'h9a5c3e271;
    localparam [35:0] SECOND_CONFIG = 36'h9a5c3e2d4;
    localparam integer RING_RESET_BOUND = 14;
    localparam integer CORE_RESET_BOUND = 24;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    logic ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = 32'd0;
    wire [223:0] dec_data;
    wire dec_valid;
    wire dec_block_start;
    wire cfg_ready;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [8:0] scan_out;

    dmp_part dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .cr_data(64'd0),
        .cr_valid(1'b0),
        .cr_block_start(1'b0),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .cfg_ready(cfg_ready),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_in(9'd0),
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
    real worst_ring_cycles = 0.0;

    task automatic fail(input string text);
        if (errors < 10)
            $display("RESET-CDC FAIL %s: %s at %0.3f ns", test, text, $realtime);
        errors++;
    endtask

    // what the core may hold with cfg_ready high
    wire [35:0] core_config = {dut.u_core_link.cfg_scale, dut.u_core_link.cfg_gain};
    logic [35:0] allowed [0:2];
    bit armed = 1'b0;
    bit any_config = 1'b0;
    bit ready_must_hold = 1'b0;

    // the core takes nothing while the ring reset has been low for more than
    // four clk cycles, which covers the pin's path and the synchronizer
    int ring_low_cycles = 0;
    logic [35:0] last_config;
    logic last_ready;

    always @(negedge clk) begin
        if (armed) begin
            if ($isunknown(cfg_ready))
                fail("cfg_ready unknown");
            if (!any_config && cfg_ready === 1'b1 && core_config !== allowed[0] && core_config !== allowed[1]
                && core_config !== allowed[2])
                fail($sformatf("cfg_ready high with configuration %h", core_config));
            if (ready_must_hold && cfg_ready !== 1'b1)
                fail("cfg_ready fell without a core reset");
            if (ring_low_cycles > 4 && (core_config !== last_config || (cfg_ready === 1'b1 && last_ready !== 1'b1)))
                fail($sformatf("configuration %h taken while the ring side is in reset", core_config));
        end
        ring_low_cycles = (ring_rst_n === 1'b0) ? ring_low_cycles + 1 : 0;
        last_config = core_config;
        last_ready = cfg_ready;
    end

    // held data change only while the sender is idle, and a receiver takes
    // them only after one clk period of rest, the crossing's bound; a change
    // at a rising edge must follow a falling edge with the sender idle
    logic [48:0] status_last;
    logic status_idle_last = 1'b1;
    logic [35:0] config_last;
    logic config_idle_last = 1'b1;
    realtime status_changed = 0;
    realtime config_changed = 0;
    int status_changes = 0;
    int status_takes = 0;

    always @(dut.u_core_link.u_status_tx.data_hold)
        status_changed = $realtime;

    always @(dut.u_ring_node.u_config_tx.data_hold)
        config_changed = $realtime;

    always @(negedge clk) begin
        if (armed && dut.u_core_link.u_status_tx.data_hold !== status_last) begin
            status_changes++;
            if (status_idle_last !== 1'b1)
                fail($sformatf("status held data changed from %h to %h with its request unacknowledged",
                    status_last, dut.u_core_link.u_status_tx.data_hold));
        end
        status_last = dut.u_core_link.u_status_tx.data_hold;
        status_idle_last = dut.u_core_link.u_status_tx.idle;
    end

    always @(negedge ring_clk) begin
        if (armed && dut.u_ring_node.u_config_tx.data_hold !== config_last && config_idle_last !== 1'b1)
            fail($sformatf("configuration held data changed from %h to %h with its request unacknowledged",
                config_last, dut.u_ring_node.u_config_tx.data_hold));
        config_last = dut.u_ring_node.u_config_tx.data_hold;
        config_idle_last = dut.u_ring_node.u_config_tx.idle;
    end

    // each receiver's take, sampled between its clock's edges
    logic status_take_next = 1'b0;
    logic config_take_next = 1'b0;

    always @(negedge ring_clk)
        status_take_next = dut.u_ring_node.status_take;

    always @(negedge clk)
        config_take_next = dut.u_core_link.config_take;

    always @(posedge ring_clk)
        if (armed && status_take_next === 1'b1) begin
            status_takes++;
            if ($realtime - status_changed < period_ns)
                fail($sformatf("ring node took status held data %0.3f ns after it changed",
                    $realtime - status_changed));
        end

    always @(posedge clk)
        if (armed && config_take_next === 1'b1 && $realtime - config_changed < period_ns)
            fail($sformatf("core took configuration held data %0.3f ns after it changed",
                $realtime - config_changed));

    // ring writes, each served at the rising edge between two falling ones
    task automatic ring_write(input [7:0] address, input [15:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b1, 1'b0, 6'd0, address, data};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 32'd0;
    endtask

    task automatic write_config(input [35:0] value);
        int address;
        for (address = 0; address < 4; address++)
            ring_write(address[7:0], {8'd0, value[8 * address +: 8]});
        ring_write(8'h04, {12'd0, value[35:32]});
    endtask

    task automatic set_allowed(input [35:0] first, input [35:0] second, input [35:0] third);
        allowed[0] = first;
        allowed[1] = second;
        allowed[2] = third;
    endtask

    // the core must hold the configuration within the bound from the time given
    task automatic expect_config(input [35:0] value, input realtime from, input integer bound, input string what);
        realtime limit;
        real cycles;
        limit = from + bound * RING_PERIOD;
        while (!(cfg_ready === 1'b1 && core_config === value) && $realtime < limit)
            @(negedge clk);
        if (cfg_ready === 1'b1 && core_config === value) begin
            cycles = ($realtime - from) / RING_PERIOD;
            if (cycles > worst_ring_cycles)
                worst_ring_cycles = cycles;
        end else begin
            fail($sformatf("%s: configuration %h, cfg_ready %b after %0d ring_clk cycles, expected %h",
                what, core_config, cfg_ready, bound, value));
        end
    endtask

    // settled configuration, with cfg_ready high; the ring node takes words
    // from the second edge after its reset, and the core may take a mix of
    // old and new values on the way
    task automatic settle(input [35:0] value);
        any_config = 1'b1;
        repeat (2) @(posedge ring_clk);
        write_config(value);
        repeat (30) @(negedge ring_clk);
        any_config = 1'b0;
        if (!(cfg_ready === 1'b1 && core_config === value))
            fail($sformatf("configuration %h did not settle, core holds %h", value, core_config));
        set_allowed(value, value, value);
    endtask

    // reset pins change shortly after an edge of their clock, as from the
    // spine registers; a reset of n edges is seen low by exactly n edges
    task automatic core_reset_low;
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
    endtask

    task automatic core_reset_release(input int edges, output realtime released);
        repeat (edges) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        released = $realtime;
    endtask

    task automatic ring_reset_release(input int edges, input real delay, output realtime released);
        repeat (edges) @(posedge ring_clk);
        #(delay);
        ring_rst_n = 1'b1;
        released = $realtime;
    endtask

    // from the second clk edge of a core reset on, cfg_ready is low until the
    // reset values arrive
    task automatic core_cleared;
        repeat (2) @(posedge clk);
        #0.1;
        set_allowed(RESET_CONFIG, RESET_CONFIG, RESET_CONFIG);
    endtask

    // both resets at their minimum lengths from a random start
    task automatic power_up;
        realtime core_released;
        realtime ring_released;
        repeat (1 + $urandom_range(3)) @(posedge clk);
        set_allowed(RESET_CONFIG, RESET_CONFIG, RESET_CONFIG);
        core_reset_low();
        ring_rst_n = 1'b0;
        fork
            core_reset_release(4, core_released);
            ring_reset_release(4, 1.0, ring_released);
            begin
                repeat (3) @(posedge clk);
                armed = 1'b1;
            end
        join
        expect_config(RESET_CONFIG, ring_released, RING_RESET_BOUND, "power-up");
    endtask

    task automatic run_core_alone;
        realtime released;
        settle(FIRST_CONFIG);
        core_reset_low();
        core_reset_release(4, released);
        expect_config(FIRST_CONFIG, released, CORE_RESET_BOUND, "core reset alone");
    endtask

    // ring reset alone, released in each clk cycle of a ring_clk cycle
    task automatic run_ring_alone;
        realtime released;
        int offset;
        for (offset = 0; offset <= 10; offset++) begin
            settle(FIRST_CONFIG);
            set_allowed(FIRST_CONFIG, RESET_CONFIG, RESET_CONFIG);
            ready_must_hold = 1'b1;
            @(posedge ring_clk);
            #1.0;
            ring_rst_n = 1'b0;
            ring_reset_release(4, 0.1 + offset * period_ns, released);
            expect_config(RESET_CONFIG, released, RING_RESET_BOUND, $sformatf("ring reset released %0d clk cycles after the edge", offset));
            ready_must_hold = 1'b0;
        end
    endtask

    // both resets together, asserted in each clk cycle of a ring_clk cycle
    task automatic run_both;
        realtime core_released;
        realtime ring_released;
        int offset;
        for (offset = 0; offset <= 10; offset++) begin
            settle(FIRST_CONFIG);
            set_allowed(FIRST_CONFIG, RESET_CONFIG, RESET_CONFIG);
            @(posedge ring_clk);
            repeat (offset) @(posedge clk);
            #0.1;
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            fork
                core_reset_release(4, core_released);
                ring_reset_release(4, 1.0, ring_released);
                core_cleared();
            join
            expect_config(RESET_CONFIG, ring_released, RING_RESET_BOUND, $sformatf("both resets, offset %0d", offset));
        end
    endtask

    // a ring reset asserted in each clk cycle of a configuration transfer
    task automatic run_ring_transfer;
        realtime released;
        int offset;
        for (offset = 0; offset < 48; offset++) begin
            settle(FIRST_CONFIG);
            set_allowed(FIRST_CONFIG, SECOND_CONFIG, RESET_CONFIG);
            ready_must_hold = 1'b1;
            ring_write(8'h00, {8'd0, SECOND_CONFIG[7:0]});
            repeat (offset) @(posedge clk);
            #0.1;
            ring_rst_n = 1'b0;
            ring_reset_release(4, 1.0, released);
            expect_config(RESET_CONFIG, released, RING_RESET_BOUND, $sformatf("ring reset %0d clk cycles into a transfer", offset));
            ready_must_hold = 1'b0;
        end
    endtask

    // a core reset released in each clk cycle of the transfer of the reset
    // values that follows a ring reset
    task automatic run_core_transfer;
        realtime core_released;
        realtime ring_released;
        realtime limit;
        int offset;
        for (offset = 0; offset < 40; offset++) begin
            settle(FIRST_CONFIG);
            set_allowed(FIRST_CONFIG, RESET_CONFIG, RESET_CONFIG);
            core_reset_low();
            ring_rst_n = 1'b0;
            fork
                ring_reset_release(4, 1.0, ring_released);
                core_cleared();
            join
            repeat (offset) @(posedge clk);
            #0.1;
            rst_n = 1'b1;
            core_released = $realtime;
            if (core_released + CORE_RESET_BOUND * RING_PERIOD > ring_released + RING_RESET_BOUND * RING_PERIOD)
                expect_config(RESET_CONFIG, core_released, CORE_RESET_BOUND, $sformatf("core reset released %0d clk cycles after the ring reset", offset));
            else
                expect_config(RESET_CONFIG, ring_released, RING_RESET_BOUND, $sformatf("core reset released %0d clk cycles after the ring reset", offset));
        end
    endtask

    // a core reset of minimum length asserted in each clk cycle of a status
    // transfer, counted from the request's toggle; the snapshot carries
    // cfg_ready high, so the sender's reset values differ from it
    task automatic run_core_status;
        realtime released;
        int offset;
        for (offset = 0; offset < 48; offset++) begin
            settle(FIRST_CONFIG);
            @(dut.u_core_link.u_status_tx.req);
            repeat (offset) @(posedge clk);
            core_reset_low();
            core_reset_release(4, released);
            expect_config(FIRST_CONFIG, released, CORE_RESET_BOUND, $sformatf("core reset %0d clk cycles into a status transfer", offset));
        end
        if (status_takes == 0 || status_changes == 0)
            fail($sformatf("status sender not exercised: %0d takes, %0d changes", status_takes, status_changes));
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "power_up";
        rst_n = $urandom_range(1);
        ring_rst_n = $urandom_range(1);

        power_up();
        case (test)
            "power_up": ;
            "core_alone": run_core_alone();
            "ring_alone": run_ring_alone();
            "both": run_both();
            "ring_transfer": run_ring_transfer();
            "core_transfer": run_core_transfer();
            "core_status": run_core_status();
            default: fail("unknown test");
        endcase

        repeat (20) @(negedge ring_clk);
        if (errors == 0)
            $display("RESET-CDC PASS %s, configuration within %0.1f ring_clk cycles", test, worst_ring_cycles);
        else
            $display("RESET-CDC FAIL %s, %0d errors", test, errors);
        $finish;
    end

    initial begin
        #200_000;
        $display("RESET-CDC FAIL %s: watchdog", test);
        $finish;
    end

endmodule
