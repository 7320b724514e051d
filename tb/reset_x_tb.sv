`timescale 1ns/1ps

module reset_x_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    wire [1791:0] dec_data;
    wire [7:0] dec_valid;
    wire [7:0] dec_block_start;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [80:0] scan_out;
    int errors = 0;
    bit core_check = 1'b0;
    bit ring_check = 1'b0;

    // +cr_active holds every lane valid with a block start in every cycle, so
    // that an unknown configuration in any partition reaches dec_valid
    logic [7:0] cr_active = 8'h00;

    initial
        if ($test$plusargs("cr_active"))
            cr_active = 8'hff;

    dmp_top dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .cr_data(512'd0),
        .cr_valid(cr_active),
        .cr_block_start(cr_active),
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

    always #0.485 clk = ~clk;

    // a run moves ring_clk's first rising edge against clk
    real ring_phase_ns = 7.7;

    initial begin
        void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
        #(ring_phase_ns);
        forever begin
            ring_clk = 1'b1;
            #5;
            ring_clk = 1'b0;
            #5;
        end
    end

    always @(negedge clk)
        if (core_check && errors < 10) begin
            if ($isunknown(dec_valid)) begin
                $error("RESET-X FAIL dmp_top dec_valid %b at %0t", dec_valid, $realtime);
                errors++;
            end
            if ($isunknown(dec_block_start)) begin
                $error("RESET-X FAIL dmp_top dec_block_start %b at %0t", dec_block_start, $realtime);
                errors++;
            end
        end

    always @(negedge ring_clk)
        if (ring_check && errors < 10 && $isunknown({ring_out_valid, ring_out_data})) begin
            $error("RESET-X FAIL dmp_top ring_out_valid %b ring_out_data %h at %0t", ring_out_valid, ring_out_data, $realtime);
            errors++;
        end

    // rst_n rises release_ns after ring_clk edge release_edge of the ring
    // reset, and after at least 4 clk edges. The power-up rule needs edge 3 or
    // later, and an earlier edge serves only the self-test
    int release_edge = 3;
    real release_ns = 0.3;
    realtime assert_time;
    realtime edge_time;

    initial begin
        void'($value$plusargs("release_edge=%d", release_edge));
        void'($value$plusargs("release_ns=%f", release_ns));
        #3.1;
        ring_rst_n = 1'b0;
        rst_n = 1'b0;
        assert_time = $realtime;
        fork
            begin
                fork
                    repeat (4) @(posedge clk);
                    begin
                        repeat (release_edge) @(posedge ring_clk);
                        edge_time = $realtime;
                        #(release_ns);
                    end
                join
                rst_n = 1'b1;
                core_check = 1'b1;
                $display("power-up: ring_rst_n low at %0.3f ns, ring_clk edge %0d at %0.3f ns, rst_n high at %0.3f ns",
                    assert_time, release_edge, edge_time, $realtime);
            end
            begin
                repeat (4) @(posedge ring_clk);
                #3;
                ring_rst_n = 1'b1;
                ring_check = 1'b1;
            end
        join
        repeat (40) @(posedge ring_clk);
        if (errors == 0)
            $display("RESET-X PASS dmp_top ring_phase_ns %0.2f release_edge %0d release_ns %0.2f cr_active %b",
                ring_phase_ns, release_edge, release_ns, cr_active[0]);
        $finish;
    end

endmodule
