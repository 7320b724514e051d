`timescale 1ns/1ps

module dmp_part_tb;

  localparam integer K = 8;
  localparam integer WIDTH = 28 * K;
  localparam integer STIM_DEPTH = 4096;
  localparam integer EXP_DEPTH = 1024;
  localparam integer RING_DEPTH = 256;
  localparam integer BLOCK_CYCLES = 128;
  localparam integer LAG_LINES = 320;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WRITE_SETTLE_NS = 110.0;
  localparam real RING_RESET_SETTLE_NS = 140.0;
  localparam [35:0] RESET_CONFIG = 36'h610101010;
  localparam string CASE_FOLDER = "tests/cases/";

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [63:0] cr_data = 64'd0;
  reg cr_valid = 1'b0;
  reg cr_block_start = 1'b0;
  wire [WIDTH-1:0] dec_data;
  wire dec_valid;
  wire dec_block_start;
  wire cfg_ready;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [8:0] scan_out;

  dmp_part dut (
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
  string test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.969697;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd phase and has no fixed relation to clk
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  integer cycle = 0;
  integer ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // errors
  integer errors = 0;
  integer line_now = -1;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("BENCH FAIL %s (test %s, cycle %0d, line %0d, %0t)", text, test, cycle, line_now, $time);
  endtask

  // case files
  reg [143:0] stim_mem [0:STIM_DEPTH-1];
  reg [247:0] exp_mem [0:EXP_DEPTH-1];
  reg [35:0] cfg_mem [0:15];
  integer line_edge [0:STIM_DEPTH-1];
  string case_name = "";
  string case_folder = CASE_FOLDER;

  task automatic load_case(input string name);
    integer index;
    for (index = 0; index < STIM_DEPTH; index = index + 1)
      stim_mem[index] = {144{1'bx}};
    for (index = 0; index < EXP_DEPTH; index = index + 1)
      exp_mem[index] = {248{1'bx}};
    $readmemh({case_folder, name, ".stim"}, stim_mem);
    $readmemh({case_folder, name, ".exp"}, exp_mem);
    $readmemh({case_folder, name, ".cfg"}, cfg_mem);
    if ((^stim_mem[0] === 1'bx) || (^exp_mem[0] === 1'bx) || (^cfg_mem[0] === 1'bx))
      fail({"case files of ", name, " missing or unreadable"});
    case_name = name;
  endtask

  function automatic [15:0] case_counter(input integer line, input integer which);
    reg [143:0] entry;
    begin
      if (line < 0) begin
        case_counter = 16'd0;
      end else begin
        entry = stim_mem[line];
        case (which)
          0: case_counter = entry[143:128];
          1: case_counter = entry[127:112];
          default: case_counter = entry[111:96];
        endcase
      end
    end
  endfunction

  // output checker
  reg exp_active = 1'b0;
  integer exp_index = 0;
  integer block_position = 0;
  reg [WIDTH-1:0] dec_hold = {WIDTH{1'b0}};
  reg [1:0] core_reset_history = 2'b11;
  integer core_reset_left = 0;
  reg core_reset_hold = 1'b1;
  integer latency_max = 0;
  integer valid_cycles = 0;
  integer first_valid_cycle = -1;
  integer last_valid_cycle = -1;
  integer candidates_min = 99;

  function automatic integer candidate_count(input [14*K-1:0] element);
    integer k;
    integer j;
    integer count;
    reg stop;
    begin
      count = 0;
      stop = 1'b0;
      for (k = 0; k < K; k = k + 1) begin
        if (!stop && k > 0 && element[14*k +: 6] < element[14*(k-1) +: 6])
          stop = 1'b1;
        for (j = 0; j < k; j = j + 1)
          if (element[14*k+6 +: 8] == element[14*j+6 +: 8])
            stop = 1'b1;
        if (!stop)
          count = count + 1;
      end
      candidate_count = count;
    end
  endfunction

  reg capture_active = 1'b0;
  integer capture_count = 0;
  reg [WIDTH-1:0] capture [0:BLOCK_CYCLES-1];

  task automatic capture_valid_cycle;
    if (capture_count >= BLOCK_CYCLES) begin
      fail("dec_valid after the captured block");
    end else begin
      if (dec_block_start !== (capture_count == 0))
        fail($sformatf("dec_block_start %b at drain cycle %0d", dec_block_start, capture_count));
      capture[capture_count] = dec_data;
      capture_count = capture_count + 1;
    end
    valid_cycles = valid_cycles + 1;
    dec_hold = dec_data;
  endtask

  task automatic check_valid_cycle;
    reg [247:0] entry;
    integer latency;
    integer read_issue;
    integer k;
    integer count;
    entry = exp_mem[exp_index];
    if (!exp_active || entry[231] !== 1'b0) begin
      fail("dec_valid with no block expected");
    end else begin
      if (dec_data !== entry[WIDTH-1:0]) begin
        for (k = 0; k < 2 * K; k = k + 1)
          if (dec_data[14*k +: 14] !== entry[14*k +: 14]) begin
            fail($sformatf("%s block line %0d drain cycle %0d element %0d candidate %0d: got %h expected %h",
                           case_name, entry[247:232], block_position, k / K, k % K,
                           dec_data[14*k +: 14], entry[14*k +: 14]));
            k = 2 * K;
          end
      end
      if (dec_block_start !== entry[224])
        fail($sformatf("%s dec_block_start %b at drain cycle %0d", case_name, dec_block_start, block_position));
      if (entry[224])
        block_position = 0;
      read_issue = line_edge[entry[247:232]] + 8 + block_position;
      latency = cycle - read_issue;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > K + 6 || latency < 1)
        fail($sformatf("read latency %0d at drain cycle %0d", latency, block_position));
      for (k = 0; k < 2; k = k + 1) begin
        count = candidate_count(dec_data[14*K*k +: 14*K]);
        if (count < candidates_min)
          candidates_min = count;
      end
      exp_index = exp_index + 1;
      block_position = (block_position + 1) % BLOCK_CYCLES;
    end
    valid_cycles = valid_cycles + 1;
    if (first_valid_cycle < 0)
      first_valid_cycle = cycle;
    last_valid_cycle = cycle;
    dec_hold = dec_data;
  endtask

  // the partition registers its reset once, so the core is cleared at the
  // second edge that samples rst_n low
  always @(negedge clk) begin
    core_reset_history = {core_reset_history[0], rst_n};
    if (cycle < 2) begin
      dec_hold = {WIDTH{1'b0}};
    end else if (core_reset_history[1] == 1'b0) begin
      if (dec_valid !== 1'b0 || dec_block_start !== 1'b0 || dec_data !== {WIDTH{1'b0}})
        fail("dec_ outputs not cleared in core reset");
      if (cfg_ready !== 1'b0)
        fail("cfg_ready high in core reset");
      dec_hold = {WIDTH{1'b0}};
      exp_active = 1'b0;
      block_position = 0;
    end else if (dec_valid === 1'b1) begin
      if (capture_active)
        capture_valid_cycle();
      else
        check_valid_cycle();
    end else begin
      if (dec_valid !== 1'b0)
        fail("dec_valid unknown");
      if (dec_block_start !== 1'b0)
        fail("dec_block_start without dec_valid");
      if (dec_data !== dec_hold)
        fail("dec_data changed while dec_valid low");
      if (exp_active && block_position != 0)
        fail($sformatf("dec_valid fell inside a block at drain cycle %0d", block_position));
    end

    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_left - 1;
    end else begin
      rst_n = !core_reset_hold;
    end
  end

  // ring driver and monitor
  reg [31:0] ring_word [0:RING_DEPTH-1];
  reg ring_served [0:RING_DEPTH-1];
  reg [31:0] ring_return [0:RING_DEPTH-1];
  integer ring_head = 0;
  integer ring_tail = 0;
  integer ring_returned = 0;
  integer ring_reset_left = 0;
  reg ring_reset_hold = 1'b1;
  reg [1:0] ring_reset_history = 2'b11;
  reg ring_manual = 1'b0;
  reg [31:0] ring_manual_word = 32'd0;
  reg [15:0] shadow [0:4];
  real settle_until = 0.0;

  task automatic check_return(input integer seq, input [31:0] word);
    reg [31:0] sent;
    reg [5:0] hop;
    sent = ring_word[seq % RING_DEPTH];
    hop = sent[29:24] - 6'd1;
    if (ring_served[seq % RING_DEPTH]) begin
      if (word[31:16] !== {sent[31], 1'b1, sent[29:16]} || (sent[31] && word[15:0] !== sent[15:0]))
        fail($sformatf("ring word %h returned as %h", sent, word));
    end else if (word !== {sent[31], sent[30], hop, sent[23:0]}) begin
      fail($sformatf("ring word %h returned as %h, expected forwarded", sent, word));
    end
  endtask

  always @(negedge ring_clk) begin
    ring_reset_history = {ring_reset_history[0], ring_rst_n};
    if (ring_cycle < 2) begin
      ring_in_valid = 1'b0;
    end else if (ring_reset_history[1] == 1'b0) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid in ring reset");
    end else if (ring_out_valid === 1'b1) begin
      if (ring_returned >= ring_head) begin
        fail($sformatf("ring word %h returned that was never sent", ring_out_data));
      end else begin
        check_return(ring_returned, ring_out_data);
        ring_return[ring_returned % RING_DEPTH] = ring_out_data;
        ring_returned = ring_returned + 1;
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (ring_returned < ring_head) begin
      fail($sformatf("ring word %h lost", ring_word[ring_returned % RING_DEPTH]));
      ring_returned = ring_head;
    end

    // a word is sent only when the partition's registered ring reset is off
    // at the edge that takes it
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    if (ring_manual) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_manual_word;
      ring_manual = 1'b0;
    end else if (ring_rst_n && ring_reset_left == 0 && ring_head != ring_tail) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_word[ring_head % RING_DEPTH];
      ring_head = ring_head + 1;
    end

    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left = ring_reset_left - 1;
    end else begin
      ring_rst_n = !ring_reset_hold;
    end
  end

  function automatic [31:0] ring_format(input bit write, input [5:0] hop, input [7:0] address, input [15:0] data);
    ring_format = {write, 1'b0, hop, address, data};
  endfunction

  task automatic ring_post(input [31:0] word, input bit served, output integer seq);
    seq = ring_tail;
    ring_word[seq % RING_DEPTH] = word;
    ring_served[seq % RING_DEPTH] = served;
    ring_tail = ring_tail + 1;
  endtask

  task automatic ring_wait(input integer seq, output [31:0] word);
    integer waited;
    waited = 0;
    while (ring_returned <= seq && waited < 400) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (ring_returned <= seq) begin
      fail("ring word never returned");
      word = 32'd0;
    end else begin
      word = ring_return[seq % RING_DEPTH];
    end
  endtask

  task automatic ring_read(input [7:0] address, output [15:0] data);
    integer seq;
    reg [31:0] word;
    ring_post(ring_format(1'b0, 6'd0, address, 16'd0), 1'b1, seq);
    ring_wait(seq, word);
    data = word[15:0];
  endtask

  function automatic [15:0] rw_mask(input [7:0] address);
    rw_mask = (address == 8'h04) ? 16'h000f : 16'h00ff;
  endfunction

  task automatic ring_write(input [7:0] address, input [15:0] data, input bit wait_return);
    integer seq;
    reg [31:0] word;
    ring_post(ring_format(1'b1, 6'd0, address, data), 1'b1, seq);
    if (address <= 8'h04)
      shadow[address] = data & rw_mask(address);
    settle_until = $realtime + WRITE_SETTLE_NS;
    if (wait_return)
      ring_wait(seq, word);
  endtask

  task automatic ring_idle;
    while (ring_returned < ring_tail)
      @(negedge ring_clk);
  endtask

  task automatic shadow_reset;
    integer index;
    for (index = 0; index < 4; index = index + 1)
      shadow[index] = 16'h0010;
    shadow[4] = {12'd0, RESET_CONFIG[35:32]};
  endtask

  task automatic ring_reset(input integer length);
    ring_idle();
    @(posedge ring_clk);
    ring_reset_left = length;
    settle_until = $realtime + RING_RESET_SETTLE_NS;
    @(negedge ring_clk);
    shadow_reset();
    while (ring_reset_left > 0 || ring_rst_n == 1'b0)
      @(negedge ring_clk);
  endtask

  task automatic core_reset(input integer length);
    @(posedge clk);
    core_reset_left = length;
    @(negedge clk);
    while (core_reset_left > 0 || rst_n == 1'b0)
      @(negedge clk);

    // the core takes a fresh copy of the ring registers before it accepts input
    settle_until = 0.0;
  endtask

  task automatic check_rw_registers;
    reg [15:0] data;
    integer address;
    for (address = 0; address <= 4; address = address + 1) begin
      ring_read(address[7:0], data);
      if (data !== shadow[address])
        fail($sformatf("register %0d reads %h, expected %h", address, data, shadow[address]));
    end
  endtask

  // counters kept by the core since its last reset, before the current case
  reg [15:0] base [0:2];

  task automatic read_status(output [15:0] short_blocks, output [15:0] dropped, output [15:0] completed,
                             output [15:0] flags);
    ring_read(8'h08, short_blocks);
    ring_read(8'h09, dropped);
    ring_read(8'h0a, completed);
    ring_read(8'h0b, flags);
  endtask

  task automatic check_final_status(input integer last_line);
    reg [15:0] value [0:3];
    reg [15:0] expected;
    integer which;
    repeat (40) @(negedge ring_clk);
    read_status(value[0], value[1], value[2], value[3]);
    for (which = 0; which < 3; which = which + 1) begin
      expected = base[which] + case_counter(last_line, which);
      if (value[which] !== expected)
        fail($sformatf("%s counter %0d reads %0d, model %0d", case_name, which, value[which], expected));
      base[which] = expected;
    end
    if (value[3] !== 16'h0001)
      fail($sformatf("core_flags reads %h", value[3]));
  endtask

  // status reads under traffic lag the core by a few snapshots, so each read
  // must lie between the model's counters some lines back and now
  reg status_active = 1'b0;
  integer status_reads = 0;

  task automatic status_reader;
    reg [15:0] data;
    reg [15:0] previous [0:2];
    reg [15:0] start [0:2];
    reg [15:0] low;
    reg [15:0] high;
    integer which;
    integer line_sent;
    for (which = 0; which < 3; which = which + 1) begin
      previous[which] = base[which];
      start[which] = base[which];
    end
    while (status_active) begin
      for (which = 0; which < 3; which = which + 1) begin
        line_sent = line_now;
        ring_read(8'h08 + which[7:0], data);
        low = start[which] + case_counter(line_sent - LAG_LINES, which);
        high = start[which] + case_counter(line_now, which);
        if (data < low || data > high || data < previous[which])
          fail($sformatf("status %0d reads %0d outside %0d to %0d (last %0d)", which, data, low, high,
                         previous[which]));
        previous[which] = data;
        status_reads = status_reads + 1;
      end
      repeat (7) @(negedge ring_clk);
    end
  endtask

  task automatic wait_cfg_ready;
    integer waited;
    waited = 0;
    while (cfg_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (cfg_ready !== 1'b1)
      fail("cfg_ready never rose");
  endtask

  // the case's starting configuration; values that the ring registers hold
  // already are not written again
  task automatic apply_config(input [35:0] config_word);
    integer address;
    reg [15:0] value;
    reg changed;
    changed = 1'b0;
    for (address = 0; address <= 4; address = address + 1) begin
      value = (address == 4) ? {12'd0, config_word[35:32]} : {8'd0, config_word[8*address +: 8]};
      if (shadow[address] !== value) begin
        ring_write(address[7:0], value, 1'b1);
        changed = 1'b1;
      end
    end
    if (changed)
      repeat (400) @(negedge clk);
    wait_cfg_ready();
  endtask

  // plays one case; returns early if a core reset is asserted
  reg played_whole = 1'b0;

  task automatic play(input string name, input bit configure);
    reg [143:0] entry;
    integer line;
    integer waited;
    integer seq;
    line_now = -1;
    load_case(name);
    if (configure)
      apply_config(cfg_mem[0]);
    else
      wait_cfg_ready();
    @(negedge clk);
    line = 0;
    exp_index = 0;
    block_position = 0;
    played_whole = 1'b0;
    exp_active = 1'b1;
    while (stim_mem[line][71] === 1'b0 && rst_n) begin
      entry = stim_mem[line];
      line_edge[line] = cycle + 1;
      line_now = line;
      cr_data = entry[63:0];
      cr_valid = entry[64];
      cr_block_start = entry[65];
      if (!cfg_ready)
        fail("cfg_ready low during a case");
      if (entry[65] && entry[64] && $realtime < settle_until)
        fail("case timing: a block start falls in the settle window of a ring event");
      if (entry[66])
        ring_write(entry[95:88], entry[87:72], 1'b0);
      if (entry[67])
        fork
          ring_reset(4);
        join_none
      line = line + 1;
      @(negedge clk);
    end
    cr_data = 64'd0;
    cr_valid = 1'b0;
    cr_block_start = 1'b0;
    if (!rst_n)
      return;
    waited = 0;
    while (exp_mem[exp_index][231] !== 1'b1 && rst_n && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!rst_n)
      return;
    if (exp_mem[exp_index][231] !== 1'b1) begin
      waited = exp_index;
      while (waited < EXP_DEPTH && exp_mem[waited][231] === 1'b0)
        waited = waited + 1;
      fail($sformatf("%s: %0d output cycles missing", name, waited - exp_index));
    end
    repeat (20) @(negedge clk);
    exp_active = 1'b0;
    ring_idle();
    check_final_status(line - 1);
    played_whole = 1'b1;
  endtask

  // access in the first cycle after a core reset ends: the core holds no
  // configuration yet, so this block start is ignored and not counted
  task automatic core_first_access(input [7:0] address);
    reg [15:0] data;
    fork
      begin
        if (cfg_ready !== 1'b0)
          fail("cfg_ready high in the first cycle after core reset");
        cr_valid = 1'b1;
        cr_block_start = 1'b1;
        cr_data = 64'h1f2e_3d4c_5b6a_7988;
        @(negedge clk);
        cr_valid = 1'b0;
        cr_block_start = 1'b0;
        cr_data = 64'd0;
      end
      begin
        ring_read(address, data);
        if (data !== shadow[address])
          fail($sformatf("register %0d reads %h after core reset, expected %h", address, data, shadow[address]));
      end
    join
  endtask

  // runs
  task automatic run_workload;
    real rate;
    status_active = 1'b1;
    fork
      status_reader();
      begin
        play("workload", 1'b1);
        status_active = 1'b0;
      end
    join
    rate = 4.0 * valid_cycles / (last_valid_cycle - first_valid_cycle + 1);
    if (status_reads < 6)
      fail("too few status reads under traffic");
    if (rate < 4.0)
      fail("output rate below four symbols per cycle");
    $display("FIGURE symbols_per_cycle %0.2f", rate);
    $display("FIGURE read_latency_cycles %0d", latency_max);
    $display("FIGURE candidates_per_element %0d", candidates_min);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // status copies around a change of the counters. Reads served while a
  // dropped cycle is counted return the old or the new count and never go
  // back. During a long core reset the ring side takes at most the sender's
  // reset snapshot, so all copies read either the last snapshot before the
  // reset or zero, never a mix of the two.
  task automatic status_copies;
    reg [15:0] data;
    reg [15:0] old_count;
    reg [15:0] copy [0:3];
    reg [31:0] word;
    reg changed;
    integer trial;
    integer first;
    integer seq;
    integer k;
    for (trial = 0; trial < 6; trial = trial + 1) begin
      if (trial > 0) begin
        wait_cfg_ready();
        old_count = base[1];
        for (k = 0; k < 8; k = k + 1)
          ring_post(ring_format(1'b0, 6'd0, 8'h09, 16'd0), 1'b1, seq);
        first = seq - 7;
        while (ring_head < first + 2)
          @(negedge clk);
        cr_valid = 1'b1;
        repeat (trial) @(negedge clk);
        cr_valid = 1'b0;
        base[1] = old_count + 4 * trial;
        ring_wait(seq, word);
        changed = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
          data = ring_return[(first + k) % RING_DEPTH][15:0];
          if (data === base[1])
            changed = 1'b1;
          else if (changed || data !== old_count)
            fail($sformatf("dropped_records read %0d after %0d dropped cycles returns %0d, expected %0d or %0d",
                           k, trial, data, old_count, base[1]));
        end
        repeat (40) @(negedge ring_clk);
      end
      read_status(copy[0], copy[1], copy[2], copy[3]);
      if (copy[1] !== base[1] || copy[3] !== 16'h0001)
        fail($sformatf("dropped_records %0d and core_flags %h before the core reset, expected %0d and 0001",
                       copy[1], copy[3], base[1]));

      fork
        core_reset(300 + 7 * trial);
        begin
          repeat (15) @(negedge ring_clk);
          read_status(copy[0], copy[1], copy[2], copy[3]);
        end
      join
      if ({copy[0], copy[1], copy[2], copy[3]} !== {base[0], base[1], base[2], 16'h0001} &&
          {copy[0], copy[1], copy[2], copy[3]} !== 64'd0)
        fail($sformatf("status copies in a core reset read %0d %0d %0d %h, neither the last snapshot nor zero",
                       copy[0], copy[1], copy[2], copy[3]));
      base[0] = 16'd0;
      base[1] = 16'd0;
      base[2] = 16'd0;
    end
  endtask

  task automatic run_long_missing;
    play("long_missing", 1'b1);
    status_copies();
  endtask

  // two writes in consecutive ring cycles, the second served while the
  // first one's transfer is in flight. The core clock runs at 20 ns here, so
  // the core takes a transfer after the ring cycle that serves the second
  // write. Every block must use one of the three configurations that the
  // writes can leave, and the one after the first write alone must be seen.
  task automatic write_race;
    integer offset;
    integer line;
    integer waited;
    integer which;
    integer choice;
    integer index;
    integer count [0:2];
    reg same;
    real nominal_ns;
    load_case("write_race");
    nominal_ns = period_ns;
    period_ns = 20.0;
    for (choice = 0; choice < 3; choice = choice + 1)
      count[choice] = 0;
    for (offset = 0; offset < 14; offset = offset + 1) begin
      apply_config(cfg_mem[1]);
      ring_write(8'h03, {8'd0, cfg_mem[2][31:24]}, 1'b0);
      ring_write(8'h00, {8'd0, cfg_mem[3][7:0]}, 1'b0);
      while (ring_head < ring_tail - 1)
        @(negedge clk);
      repeat (offset) @(negedge clk);

      capture_count = 0;
      capture_active = 1'b1;
      for (line = 0; line < BLOCK_CYCLES; line = line + 1) begin
        cr_data = stim_mem[line][63:0];
        cr_valid = stim_mem[line][64];
        cr_block_start = stim_mem[line][65];
        @(negedge clk);
      end
      cr_data = 64'd0;
      cr_valid = 1'b0;
      cr_block_start = 1'b0;
      waited = 0;
      while (capture_count < BLOCK_CYCLES && waited < 400) begin
        @(negedge clk);
        waited = waited + 1;
      end
      repeat (4) @(negedge clk);
      capture_active = 1'b0;

      which = -1;
      for (choice = 0; choice < 3; choice = choice + 1) begin
        same = capture_count == BLOCK_CYCLES;
        for (index = 0; index < BLOCK_CYCLES; index = index + 1)
          if (capture[index] !== exp_mem[BLOCK_CYCLES * choice + index][WIDTH-1:0])
            same = 1'b0;
        if (same)
          which = choice;
      end
      if (which < 0)
        fail($sformatf("write race, block %0d cycles after the first write: %0d output cycles match none of the three configurations",
                       offset, capture_count));
      else
        count[which] = count[which] + 1;
      if (offset == 13 && which != 2)
        fail("write race: the last block does not use the newest configuration");
    end
    $display("write race: %0d blocks before the writes, %0d after the first, %0d after both",
             count[0], count[1], count[2]);
    if (count[1] == 0)
      fail("write race: no block used the configuration of the first write alone");
    period_ns = nominal_ns;
  endtask

  task automatic run_config;
    play("config_change", 1'b1);
    write_race();
  endtask

  task automatic run_gain_labels;
    play("noiseless_gains", 1'b1);
    play("boundaries", 1'b1);
  endtask

  task automatic run_core_reset;
    fork
      play("workload", 1'b1);
      begin
        while (exp_index < 2 * BLOCK_CYCLES + 60)
          @(negedge clk);
        if (dec_valid !== 1'b1)
          fail("core reset test: dec_valid not high in mid-drain");
        $display("core reset in mid-drain at cycle %0d", cycle);
        core_reset(4);
        base[0] = 16'd0;
        base[1] = 16'd0;
        base[2] = 16'd0;
        core_first_access(8'h01);
      end
    join
    if (played_whole)
      fail("core reset test: the case was not interrupted");
    play("workload", 1'b1);
  endtask

  task automatic run_ring_reset;
    play("ring_reset", 1'b1);
    check_rw_registers();
  endtask

  task automatic run_ring_regs;
    reg [15:0] data;
    reg [31:0] word;
    integer seq;
    integer address;
    for (address = 0; address <= 4; address = address + 1)
      ring_write(address[7:0], 16'ha5c3 ^ address[15:0], 1'b1);
    check_rw_registers();
    for (address = 0; address <= 4; address = address + 1)
      ring_write(address[7:0], 16'h5a3c + address[15:0], 1'b1);
    check_rw_registers();
    for (address = 8; address <= 11; address = address + 1) begin
      ring_write(address[7:0], 16'h7777, 1'b1);
    end
    read_status(data, data, data, data);
    if (data !== 16'h0001)
      fail($sformatf("core_flags reads %h after writes to it", data));
    ring_read(8'h08, data);
    if (data !== 16'd0)
      fail("short_blocks changed by a write");
    for (address = 5; address < 256; address = address + 1)
      if (address < 8 || address > 11) begin
        ring_post(ring_format(address[0], 6'd0, address[7:0], 16'h1234), 1'b0, seq);
      end
    ring_post(ring_format(1'b0, 6'd1, 8'h00, 16'd0), 1'b0, seq);
    ring_post(ring_format(1'b1, 6'd5, 8'h02, 16'h00ee), 1'b0, seq);
    ring_post(ring_format(1'b0, 6'd63, 8'h0b, 16'd0), 1'b0, seq);
    ring_post({1'b1, 1'b1, 6'd0, 8'h00, 16'h0044}, 1'b1, seq);
    ring_post({1'b0, 1'b1, 6'd0, 8'h01, 16'h9999}, 1'b1, seq);
    ring_wait(seq, word);
    if (word !== {1'b0, 1'b1, 6'd0, 8'h01, 16'h9999})
      fail($sformatf("done word changed to %h", word));
    check_rw_registers();
    play("one_block", 1'b1);
  endtask

  task automatic run_reset_lengths;
    reg [15:0] data;
    reg [31:0] word;
    integer seq;

    $display("core reset alone at minimum length");
    play("one_block", 1'b1);
    core_reset(4);
    base[0] = 16'd0;
    base[1] = 16'd0;
    base[2] = 16'd0;
    core_first_access(8'h04);
    play("one_block", 1'b1);

    $display("ring reset alone at minimum length, words sent in reset ignored");
    @(posedge ring_clk);
    ring_reset_left = 4;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_manual_word = ring_format(1'b1, 6'd0, 8'h00, 16'h0077);
    ring_manual = 1'b1;
    @(negedge ring_clk);
    ring_manual_word = ring_format(1'b0, 6'd0, 8'h00, 16'h0000);
    ring_manual = 1'b1;
    shadow_reset();
    ring_post(ring_format(1'b0, 6'd0, 8'h00, 16'd0), 1'b1, seq);
    fork
      begin
        ring_wait(seq, word);
        if (word[15:0] !== 16'h0010)
          fail($sformatf("gain0 reads %h in the first cycle after ring reset", word[15:0]));
      end
      begin
        while (ring_rst_n == 1'b0 || ring_reset_left > 0)
          @(negedge clk);
        play("one_block", 1'b0);
      end
    join
    check_rw_registers();

    $display("both resets together at minimum length");
    play("one_block_gain", 1'b1);
    fork
      core_reset(4);
      ring_reset(4);
    join
    base[0] = 16'd0;
    base[1] = 16'd0;
    base[2] = 16'd0;
    check_rw_registers();
    play("one_block", 1'b1);

    $display("ring reset released 100 ns before core reset");
    play("one_block_gain", 1'b1);
    release_order(1'b1);
    play("one_block", 1'b0);

    $display("core reset released 100 ns before ring reset");
    play("one_block_gain", 1'b1);
    release_order(1'b0);
    play("one_block", 1'b0);
  endtask

  task automatic release_order(input bit ring_first);
    @(posedge clk);
    core_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    #40;
    if (ring_first)
      ring_reset_hold = 1'b0;
    else
      core_reset_hold = 1'b0;
    #100;
    ring_reset_hold = 1'b0;
    core_reset_hold = 1'b0;
    shadow_reset();
    base[0] = 16'd0;
    base[1] = 16'd0;
    base[2] = 16'd0;
    repeat (4) @(negedge ring_clk);
  endtask

  // a reset asserted at each point of a ring-to-core transfer; pass 0 hits
  // the first write after a settled state, pass 1 the second
  task automatic run_cdc_resets;
    integer pass;
    integer offset;
    reg [15:0] data;
    for (pass = 0; pass < 2; pass = pass + 1) begin
      for (offset = 0; offset < 48; offset = offset + 1) begin
        play("one_block", 1'b1);
        if (pass == 1) begin
          ring_write(8'h00, 16'h0044, 1'b1);
          repeat (200) @(negedge clk);
        end
        ring_write(8'h00, 16'h0033, 1'b1);
        repeat (offset) @(negedge clk);
        core_reset(4);
        base[0] = 16'd0;
        base[1] = 16'd0;
        base[2] = 16'd0;
        play("one_block_gain", 1'b0);
      end
      $display("core reset swept over a transfer, pass %0d", pass);
      for (offset = 0; offset < 10; offset = offset + 1) begin
        play("one_block_gain", 1'b1);
        if (pass == 1) begin
          ring_write(8'h00, 16'h0044, 1'b1);
          repeat (200) @(negedge clk);
        end
        ring_write(8'h01, 16'h0055, 1'b1);
        repeat (offset) @(negedge ring_clk);
        ring_reset(4);
        repeat (300) @(negedge clk);
        play("one_block", 1'b0);
      end
      $display("ring reset swept over a transfer, pass %0d", pass);
    end
  endtask

  // scale reset value of ECO 1
  task automatic check_scale(input string when);
    reg [15:0] data;
    ring_read(8'h04, data);
    if (data !== shadow[4])
      fail($sformatf("scale reads %h %s, expected %h", data, when, shadow[4]));
  endtask

  task automatic run_scale_reset_read;
    check_scale("after power-up");
    ring_write(8'h04, 16'h000d, 1'b1);
    check_scale("after a write");
    ring_reset(4);
    check_scale("after a ring reset");
    check_rw_registers();
    repeat (300) @(negedge clk);
    play("one_block", 1'b0);
  endtask

  // the core's copy of the reset configuration after power-up, after a ring
  // reset that follows a scale write, and after a core reset
  task automatic run_scale_reset_block;
    play("one_block", 1'b0);
    ring_write(8'h04, 16'h000d, 1'b1);
    repeat (200) @(negedge clk);
    ring_reset(4);
    repeat (300) @(negedge clk);
    play("one_block", 1'b0);
    core_reset(4);
    base[0] = 16'd0;
    base[1] = 16'd0;
    base[2] = 16'd0;
    play("one_block", 1'b0);
    check_scale("after the blocks");
  endtask

  // the case writes the scale while block 1 fills and resets the ring while
  // block 3 fills; the written value is read back between the two
  task automatic run_scale_reset_traffic;
    fork
      play("scale_reset", 1'b0);
      begin
        while (line_now < 2 * BLOCK_CYCLES)
          @(negedge clk);
        if (shadow[4] === {12'd0, RESET_CONFIG[35:32]})
          fail("scale_reset case: no scale written before the ring reset");
        check_scale("in traffic after the write");
      end
    join
    check_scale("after the ring reset in traffic");
  endtask

  // a ring read taken at the first edge after a ring reset, the second after
  // ring_rst_n rises; a scale write at the edge before it must be ignored
  task automatic run_scale_reset_first;
    reg [31:0] ignored;
    reg [31:0] read;
    reg [31:0] word;
    integer seq;
    ring_write(8'h04, 16'h000d, 1'b1);
    ring_idle();
    @(posedge ring_clk);
    ring_reset_left = 4;
    settle_until = $realtime + RING_RESET_SETTLE_NS;
    @(posedge ring_clk);
    while (ring_reset_left > 0 || ring_rst_n !== 1'b0)
      @(posedge ring_clk);
    shadow_reset();
    ignored = ring_format(1'b1, 6'd0, 8'h04, 16'h0003);
    read = ring_format(1'b0, 6'd0, 8'h04, 16'h0000);
    ring_manual_word = ignored;
    ring_manual = 1'b1;
    ring_post(read, 1'b1, seq);
    @(posedge ring_clk);
    if (ring_rst_n !== 1'b1 || ring_in_valid !== 1'b1 || ring_in_data !== ignored)
      fail("scale write not driven at the first edge after ring_rst_n rises");
    @(posedge ring_clk);
    if (ring_in_valid !== 1'b1 || ring_in_data !== read)
      fail("scale read not driven at the second edge after ring_rst_n rises");
    ring_wait(seq, word);
    if (word[15:0] !== shadow[4])
      fail($sformatf("scale reads %h in the first cycle after ring reset, expected %h", word[15:0], shadow[4]));
    repeat (300) @(negedge clk);
    play("one_block", 1'b0);
    check_scale("after the first-cycle read");
  endtask

  task automatic run_scale_reset;
    run_scale_reset_read();
    run_scale_reset_block();
    run_scale_reset_traffic();
    run_scale_reset_first();
  endtask

  // the configuration receiver is held while the ring reset is seen, so
  // after a core reset nothing is taken until the ring reset ends
  reg hold_check = 1'b0;
  string hold_step = "";

  always @(negedge clk)
    if (hold_check && cfg_ready !== 1'b0) begin
      fail({"cfg_ready rose while the ring reset held the configuration receiver, ", hold_step});
      hold_check = 1'b0;
    end

  task automatic ring_reset_end;
    hold_check = 1'b0;
    ring_reset_hold = 1'b0;
    @(negedge ring_clk);
    shadow_reset();
    repeat (14) @(negedge ring_clk);
    if (cfg_ready !== 1'b1)
      fail("no configuration 14 ring_clk cycles after the ring reset's release");
    check_rw_registers();
    play("one_block", 1'b0);
  endtask

  // power-up from the run's random start with the core reset released
  // first, three clk edges after ring_rst_n falls and before the ring side
  // is reset. Then the same order from a known state, with a transfer that
  // the ring side starts (for a write served one edge earlier) at the edge
  // that registers the ring reset. The core reset is held for 10 ring_clk
  // cycles first, so that the copy asked for by its reset snapshot is
  // acknowledged and the sender is idle at that edge.
  task automatic run_power_up;
    integer trial;
    integer seq;

    repeat (4) @(posedge clk);
    core_reset_hold = 1'b0;
    repeat (3) @(negedge clk);
    hold_step = "power-up";
    hold_check = 1'b1;
    repeat (30) @(negedge ring_clk);
    ring_reset_end();

    for (trial = 0; trial < 2; trial = trial + 1) begin
      if (trial == 1) begin
        ring_write(8'h02, 16'h0021, 1'b1);
        repeat (300) @(negedge clk);
      end
      ring_idle();
      repeat (20) @(negedge ring_clk);
      core_reset_hold = 1'b1;
      repeat (10) @(negedge ring_clk);
      hold_step = $sformatf("transfer at the reset edge, trial %0d", trial);
      hold_check = 1'b1;
      ring_post(ring_format(1'b1, 6'd0, trial ? 8'h04 : 8'h01, trial ? 16'h000b : 16'h00c4), 1'b1, seq);
      while (ring_head <= seq)
        @(posedge ring_clk);
      ring_reset_hold = 1'b1;
      @(negedge ring_clk);
      repeat (3) @(posedge clk);
      core_reset_hold = 1'b0;
      base[0] = 16'd0;
      base[1] = 16'd0;
      base[2] = 16'd0;
      repeat (30) @(negedge ring_clk);
      ring_reset_end();
    end
  endtask

  // watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = CASE_FOLDER;
    shadow_reset();
    base[0] = 16'd0;
    base[1] = 16'd0;
    base[2] = 16'd0;

    // power-up: ring reset released first, as the specification requires;
    // the power-up run makes its own order
    if (test != "power_up") begin
      repeat (8) @(negedge ring_clk);
      ring_reset_hold = 1'b0;
      repeat (2) @(negedge ring_clk);
      core_reset_hold = 1'b0;
      repeat (4) @(negedge clk);
    end

    case (test)
      "workload": run_workload();
      "short_blocks": play("short_blocks", 1'b1);
      "long_missing": run_long_missing();
      "config": run_config();
      "gain_labels": run_gain_labels();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_regs": run_ring_regs();
      "reset_lengths": run_reset_lengths();
      "cdc_resets": run_cdc_resets();
      "scale_reset": run_scale_reset();
      "scale_reset_read": run_scale_reset_read();
      "scale_reset_block": run_scale_reset_block();
      "scale_reset_traffic": run_scale_reset_traffic();
      "scale_reset_first": run_scale_reset_first();
      "power_up": run_power_up();
      default: fail({"unknown test ", test});
    endcase

    repeat (10) @(negedge clk);
    if (errors == 0 && test != "workload" && valid_cycles == 0)
      fail("no output seen");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
      $error("test %s failed", test);
    end
    $finish;
  end

endmodule
