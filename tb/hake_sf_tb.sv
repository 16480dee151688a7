`timescale 1ns/1ps
// Self-checking testbench of hake_sf
module hake_sf_tb;

  import hake_pkg::*;
  import hake_ref_pkg::*;
  import hake_tb_check::*;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL_TOP = 12'h018;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h01C;
  localparam logic [11:0] ADDR_ECC_LOG = 12'h020;
  localparam logic [11:0] ADDR_PROTO_ERR = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4853_4601;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_PASS = 4;
  localparam int STATUS_CORE_IN_RESET = 5;

  // March C- on 256 words and the sweep after it
  localparam int BIST_LEAST_CYCLES = 10 * 256 + 256;
  localparam int BIST_MOST_CYCLES = 5999;

  // Traffic profiles
  localparam int TRAFFIC_WORKLOAD = 0;
  localparam int TRAFFIC_DEVICE_ONLY = 1;
  localparam int TRAFFIC_STRESS = 2;
  localparam int TRAFFIC_SLOW = 3;

  // Clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  // 1 only at the end of test=bist (check_held_copies)
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5 pclk = ~pclk;
  always #5 scan_clk = ~scan_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic hreq_valid;
  logic [63:0] hreq_data;
  logic hreq_credit;
  logic dreq_valid;
  logic [63:0] dreq_data;
  logic dreq_credit;
  logic srsp_valid;
  logic [15:0] srsp_data;
  logic srsp_credit;
  logic res_valid;
  logic [39:0] res_data;
  logic res_credit;
  logic snp_valid;
  logic [67:0] snp_data;
  logic snp_credit;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [ALL_CHAINS-1:0] scan_out;

  hake_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hreq_valid(hreq_valid),
    .hreq_data(hreq_data),
    .hreq_credit(hreq_credit),
    .dreq_valid(dreq_valid),
    .dreq_data(dreq_data),
    .dreq_credit(dreq_credit),
    .srsp_valid(srsp_valid),
    .srsp_data(srsp_data),
    .srsp_credit(srsp_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .snp_valid(snp_valid),
    .snp_data(snp_data),
    .snp_credit(snp_credit),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // The bench's models take the core's reset as the block does: the core's
  // reset acts three rising edges of clk after rst_n is first seen low, so
  // results, snoops and credits launched before it can still leave at those
  // edges. The models treat the edge at which rst_n is first seen low and the
  // three after it as reset, as well as every edge at which rst_n is low.
  logic [3:0] low_edges = '0;
  logic bench_rst_n;

  always @(posedge clk) low_edges <= {low_edges[2:0], !rst_n};

  assign bench_rst_n = rst_n && !(low_edges[0] && !low_edges[1]) && !(low_edges[1] && !low_edges[2]) && !(low_edges[2] && !low_edges[3]);

  hake_tb_home_agent u_home (
    .clk(clk),
    .rst_n(bench_rst_n),
    .hreq_valid(hreq_valid),
    .hreq_data(hreq_data),
    .hreq_credit(hreq_credit),
    .dreq_valid(dreq_valid),
    .dreq_data(dreq_data),
    .dreq_credit(dreq_credit),
    .srsp_valid(srsp_valid),
    .srsp_data(srsp_data),
    .srsp_credit(srsp_credit)
  );

  hake_tb_port_logic u_port (
    .clk(clk),
    .rst_n(bench_rst_n),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .snp_valid(snp_valid),
    .snp_data(snp_data),
    .snp_credit(snp_credit)
  );

  hake_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Credit rules of every channel
  hake_tb_credit_rule #(.CHANNEL("hreq"), .MAXIMUM(64)) u_hreq_rule (.clk(clk), .rst_n(bench_rst_n), .credit(hreq_credit), .valid(hreq_valid));
  hake_tb_credit_rule #(.CHANNEL("dreq"), .MAXIMUM(64)) u_dreq_rule (.clk(clk), .rst_n(bench_rst_n), .credit(dreq_credit), .valid(dreq_valid));
  hake_tb_credit_rule #(.CHANNEL("srsp"), .MAXIMUM(4)) u_srsp_rule (.clk(clk), .rst_n(bench_rst_n), .credit(srsp_credit), .valid(srsp_valid));
  hake_tb_credit_rule #(.CHANNEL("res"), .MAXIMUM(31)) u_res_rule (.clk(clk), .rst_n(bench_rst_n), .credit(res_credit), .valid(res_valid));
  hake_tb_credit_rule #(.CHANNEL("snp"), .MAXIMUM(31)) u_snp_rule (.clk(clk), .rst_n(bench_rst_n), .credit(snp_credit), .valid(snp_valid));

  // Core outputs stay quiet in reset, once the synchronizer has acted
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 6) begin
        checking = 1'b1;
        if (res_valid || snp_valid || hreq_credit || dreq_credit || srsp_credit) begin
          fail("result, snoop or credit while rst_n is low");
        end
      end
    end else begin
      reset_edges = 0;
    end
  end

  // Watchdog
  int watchdog_us = 100;

  initial begin
    string run_test;
    // test=bist ends with twelve BIST runs at 10 ns (check_held_copies)
    if ($value$plusargs("test=%s", run_test) && run_test == "bist") watchdog_us = 600;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    finished = 1'b1;
    $display("BENCH FAIL watchdog: run still going after %0d us, %0d checks failed", watchdog_us, errors);
    $finish;
  end

  // Traffic
  bit traffic_on = 1'b0;
  int traffic_profile = TRAFFIC_WORKLOAD;
  int backlog_limit = 512;
  int unsigned tag_counter = 0;

  // Tags spread over all 36 bits, so every tag and key bit is driven both ways
  longint unsigned tag_salt = 0;

  function automatic logic [TAG_BITS-1:0] scramble(longint unsigned value);
    longint unsigned mixed;
    mixed = value + tag_salt + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[TAG_BITS-1:0];
  endfunction

  function automatic logic [LINE_BITS-1:0] fresh_line(int slice, int set);
    tag_counter++;
    return line_at(slice, set, scramble(64'h1_0000_0000 + longint'(tag_counter)));
  endfunction

  // A fresh line whose 12-bit match key is given
  function automatic logic [LINE_BITS-1:0] keyed_line(int slice, int set, logic [11:0] key);
    logic [TAG_BITS-1:0] tag;
    tag_counter++;
    tag = scramble(64'h1_0000_0000 + longint'(tag_counter));
    return line_at(slice, set, {tag[TAG_BITS-1:12], key});
  endfunction

  // 16 lines on each of the 1024 indices
  function automatic logic [LINE_BITS-1:0] spread_line(int unsigned number);
    logic [13:0] bits;
    bits = number[13:0];
    return rebuild_line(36'h0_a5f0_0000 | TAG_BITS'(bits[13:10]), bits[9:0]);
  endfunction

  // Lines crowded onto a few sets of every slice
  int dense_sets = 8;
  int dense_lines = 14;

  function automatic logic [LINE_BITS-1:0] dense_line(int unsigned number);
    int slot;
    int set;
    slot = int'(number % dense_sets);
    set = 17 + 29 * (slot / SLICES);
    return line_at(slot % SLICES, set % SETS, scramble(longint'(number / dense_sets)));
  endfunction

  function automatic void push(logic src, logic [3:0] opcode, int cache_id, logic [LINE_BITS-1:0] line);
    request_t request;
    request.opcode = opcode;
    request.cache_id = cache_id[CACHE_ID_BITS-1:0];
    request.line = line;
    if (src) device_backlog.push_back(request);
    else host_backlog.push_back(request);
  endfunction

  // Mix of the throughput figure, in percent of all requests
  function automatic void push_mix(bit device_only);
    int unsigned pick;
    logic [LINE_BITS-1:0] line;
    pick = device_only ? random_below(75) : random_below(100);
    line = spread_line(random_below(16384));
    if (pick < 35) push(1'b1, OP_RD_SHARED, random_below(16), line);
    else if (pick < 55) push(1'b1, OP_RD_OWN, random_below(16), line);
    else if (pick < 65) push(1'b1, OP_EVICT_CLEAN, random_below(16), line);
    else if (pick < 75) push(1'b1, OP_EVICT_DIRTY, random_below(16), line);
    else if (pick < 90) push(1'b0, OP_LOOKUP, 0, line);
    else push(1'b0, OP_LOOKUP_INV, 0, line);
  endfunction

  // Any opcode on either channel, reserved codes included
  logic [3:0] reserved_codes [10] = '{4'd4, 4'd5, 4'd6, 4'd7, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};

  function automatic void push_stress(logic src);
    int unsigned pick;
    logic [3:0] opcode;
    int cache_id;
    pick = random_below(100);
    if (pick < 30) opcode = OP_RD_SHARED;
    else if (pick < 48) opcode = OP_RD_OWN;
    else if (pick < 58) opcode = OP_EVICT_CLEAN;
    else if (pick < 68) opcode = OP_EVICT_DIRTY;
    else if (pick < 82) opcode = OP_LOOKUP;
    else if (pick < 94) opcode = OP_LOOKUP_INV;
    else opcode = reserved_codes[random_below(10)];
    cache_id = (src || opcode inside {OP_RD_SHARED, OP_RD_OWN, OP_EVICT_CLEAN, OP_EVICT_DIRTY}) ? random_below(16) : 0;

    // Now and then a request to a recent victim, which meets the victim's own match entry
    if (victim_lines.size() > 0 && random_below(100) < 15) begin
      push(src, opcode, cache_id, victim_lines.pop_front());
      return;
    end
    push(src, opcode, cache_id, dense_line(random_below(dense_sets * dense_lines)));
  endfunction

  always @(negedge clk) begin
    if (traffic_on && rst_n) begin
      case (traffic_profile)
        TRAFFIC_WORKLOAD: begin
          if (host_backlog.size() + device_backlog.size() < backlog_limit) push_mix(1'b0);
        end
        TRAFFIC_DEVICE_ONLY: begin
          while (device_backlog.size() < 8) push_mix(1'b1);
        end
        TRAFFIC_STRESS: begin
          if (host_backlog.size() < 16 && random_below(100) < 40) push_stress(1'b0);
          if (device_backlog.size() < 16 && random_below(100) < 60) push_stress(1'b1);
        end
        default: begin
          if (device_backlog.size() < 16 && random_below(100) < 60) begin
            push(1'b1, random_below(2) == 0 ? OP_RD_SHARED : OP_RD_OWN, random_below(16), dense_line(random_below(dense_sets * dense_lines)));
          end
          if (host_backlog.size() < 16 && random_below(100) < 30) push(1'b0, OP_LOOKUP, 0, spread_line(random_below(16384)));
        end
      endcase
    end
  end

  // Run control
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run(string reason);
    report_leftovers();
    $display("east credits held by the block: res %0d snp %0d; west credits held by the bench: hreq %0d dreq %0d srsp %0d",
             u_res_rule.held, u_snp_rule.held, u_hreq_rule.held, u_dreq_rule.held, u_srsp_rule.held);
    $display("results %0d (host %0d, device %0d), snoops %0d (%0d timed against their bound, %0d of them paced by the snoop before), victims %0d, responses %0d, results with rsp_due %0d, with ecc_err %0d, peak waiting mids %0d",
             results_seen, results_by_src[0], results_by_src[1], snoops_seen, snoops_timed, snoops_paced, victims_made, responses_sent, rsp_due_results, ecc_results, waiting_peak);
    if (reason != "") fail(reason);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed, first: %s", errors, first_error);
    $finish;
    forever @(negedge clk);
  endtask

  task automatic wait_drained(int limit, string step);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      finish_run($sformatf("traffic did not drain within %0d cycles after %s: %0d requests without result, %0d snoops and %0d responses due",
                           limit, step, outstanding.num(), expected_snoops.size(), responses.size()));
    end
    wait_cycles(4);
  endtask

  // APB
  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error, string name);
    logic [31:0] unused;
    bit error;
    bit completed;
    u_apb.access(1'b1, address, data, 1'b0, 1'b0, unused, error, completed);
    if (!completed) fail($sformatf("APB write of %s never completed", name));
    else if (error != expect_error) fail($sformatf("APB write of %s: pslverr %0d, expected %0d", name, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error, input string name);
    bit error;
    bit completed;
    u_apb.access(1'b0, address, 32'd0, 1'b0, 1'b0, data, error, completed);
    if (!completed) fail($sformatf("APB read of %s never completed", name));
    else if (error != expect_error) fail($sformatf("APB read of %s: pslverr %0d, expected %0d", name, error, expect_error));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data, 1'b0, name);
    if ((data & mask) !== value) fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic wait_status(int field, bit value, int polls, string name);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(ADDR_STATUS, status, 1'b0, "STATUS");
      if (status[field] == value) return;
    end
    finish_run($sformatf("STATUS bit %0d (%s) did not reach %0d", field, name, value));
  endtask

  // Resets, with the home agent and the port logic reset along with the core
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    core_reset();
    u_home.credits_allowed = 1'b0;
    u_home.reset_marks();
    u_port.reset_marks();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n low at exactly one rising edge of clk: it falls 150 ps before the
  // edge and rises 150 ps after it
  task automatic core_reset_one_edge();
    @(posedge clk);
    #(period_ns - 0.15);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    core_reset();
    u_home.credits_allowed = 1'b0;
    u_home.reset_marks();
    u_port.reset_marks();
    @(posedge clk);
    #0.15;
    rst_n = 1'b1;
  endtask

  // Enables the block with a write that may start in the first cycles after a
  // core reset, and waits for every west credit
  task automatic enable_after_reset(string name);
    int waited;
    u_home.credits_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'd1, 1'b0, name);
    waited = 0;
    while (waited < 600 && !(u_home.host_credits == 64 && u_home.device_credits == 64 && u_home.response_credits == 4)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 600) fail($sformatf("west credits after %s: host %0d device %0d response %0d, expected 64, 64 and 4", name, u_home.host_credits, u_home.device_credits, u_home.response_credits));
  endtask

  task automatic enable_block(bit wait_full);
    int waited;
    wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
    u_home.credits_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'd1, 1'b0, "CTRL.enable");
    if (!wait_full) return;
    waited = 0;
    while (waited < 400 && !(u_home.host_credits == 64 && u_home.device_credits == 64 && u_home.response_credits == 4)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) fail($sformatf("west credits after enable: host %0d device %0d response %0d, expected 64, 64 and 4", u_home.host_credits, u_home.device_credits, u_home.response_credits));
  endtask

  task automatic bring_up();
    power_on();
    enable_block(1'b1);
  endtask

  task automatic check_logs_clear();
    wait_cycles(8);
    macros_idle = 1'b1;
    wait_cycles(112);
    macros_idle = 1'b0;
    expect_reg(ADDR_PROTO_ERR, 32'hffff_ffff, 32'd0, "PROTO_ERR");
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'd0, "ECC_LOG");
  endtask

  // Idle latency and lookups to one slice a few cycles apart (R3), three completions in one cycle (R4)
  task automatic test_latency();
    logic [LINE_BITS-1:0] lines [4];
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] other;
    logic [LINE_BITS-1:0] third;
    logic [LINE_BITS-1:0] aligned [3];
    int worst;
    int best;
    int slice;

    bring_up();
    wait_cycles(100);
    if (u_home.host_credits != 64 || u_home.device_credits != 64 || u_home.response_credits != 4) begin
      fail($sformatf("west credits at rest: host %0d device %0d response %0d", u_home.host_credits, u_home.device_credits, u_home.response_credits));
    end

    // Both heads ready in one cycle for the first time after reset: the host queue goes first
    line = fresh_line(0, 7);
    other = fresh_line(0, 8);
    @(negedge clk);
    push(1'b1, OP_LOOKUP, 0, other);
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(400, "a pair on both queues after reset");
    if (line_result[longint'(line)] >= line_result[longint'(other)]) fail("the first pair after reset issued the device queue ahead of the host queue");

    // One request at a time
    for (int slice_number = 0; slice_number < SLICES; slice_number++) lines[slice_number] = fresh_line(slice_number, 3 + slice_number);
    worst = 0;
    best = 1000;
    for (int step = 0; step < 16; step++) begin
      @(negedge clk);
      case (step)
        0, 1, 2, 3: push(1'b1, OP_RD_SHARED, step + 1, lines[step]);
        4, 5, 6, 7: push(1'b0, OP_LOOKUP, 0, lines[step - 4]);
        8, 9: push(1'b1, OP_RD_OWN, 9, lines[step - 8]);
        10: push(1'b0, OP_LOOKUP_INV, 0, lines[2]);
        11: push(1'b1, OP_EVICT_DIRTY, 4, lines[3]);
        12: push(1'b0, OP_LOOKUP, 0, fresh_line(0, 40));
        13: push(1'b1, OP_RD_OWN, 6, fresh_line(1, 41));
        14: push(1'b0, OP_RD_SHARED, 6, fresh_line(2, 42));
        default: push(1'b1, OP_LOOKUP, 0, lines[0]);
      endcase
      wait_drained(400, "an idle request");
      wait_cycles(20);
      if (last_latency != 10) fail($sformatf("idle request %0d took %0d cycles from valid to res_valid, expected 10", step, last_latency));
      if (last_latency > worst) worst = last_latency;
      if (last_latency < best) best = last_latency;
    end
    $display("idle latency from %0d to %0d cycles", best, worst);
    $display("FIGURE idle_latency_cycles %0d", worst);

    // Two lookups to one slice, 1 to 5 cycles apart
    for (int gap = 1; gap <= 5; gap++) begin
      for (int variant = 0; variant < 4; variant++) begin
        slice = (gap + variant) % SLICES;
        other = fresh_line(slice, 100 + 8 * gap + variant);
        push(1'b1, OP_RD_SHARED, 1, other);
        wait_drained(400, "a set prepared");
        line = fresh_line(slice, 60 + 8 * gap + variant);
        third = fresh_line(slice, 200 + 8 * gap + variant);
        @(negedge clk);
        case (variant)
          0: push(1'b1, OP_RD_SHARED, 2, line);
          1: push(1'b1, OP_RD_SHARED, 5, other);
          2: push(1'b1, OP_RD_OWN, 2, line);
          default: push(1'b0, OP_RD_SHARED, 2, line);
        endcase
        wait_cycles(gap);
        case (variant)
          0: push(1'b1, OP_RD_SHARED, 3, other);
          1: push(1'b1, OP_RD_SHARED, 3, line);
          2: push(1'b1, OP_RD_OWN, 3, third);
          default: push(1'b1, OP_RD_SHARED, 3, other);
        endcase
        wait_drained(400, "two lookups to one slice");
        push(1'b0, OP_LOOKUP, 0, line);
        push(1'b0, OP_LOOKUP, 0, other);
        push(1'b0, OP_LOOKUP, 0, third);
        wait_drained(400, "lookups after a close pair");
      end
    end

    // Lookups to slices a, a, a, a, b, b, c, c in consecutive cycles read together at the
    // 4th, 6th and 7th, so three victims complete in one cycle
    for (int turn = 0; turn < SLICES; turn++) begin
      int slice_a;
      int slice_b;
      int slice_c;
      slice_a = turn;
      slice_b = (turn + 3) % SLICES;
      slice_c = (turn + 2) % SLICES;
      for (int way = 0; way < WAYS; way++) begin
        line = fresh_line(slice_a, 150 + turn);
        push(1'b1, OP_RD_SHARED, way, line);
        if (way % 3 == 0) push(1'b1, OP_RD_SHARED, way + 1, line);
        push(1'b1, OP_RD_OWN, way + 2, fresh_line(slice_b, 160 + turn));
        line = fresh_line(slice_c, 170 + turn);
        push(1'b1, OP_RD_SHARED, way + 3, line);
        if (way % 2 == 1) push(1'b0, OP_RD_SHARED, way + 4, line);
      end
      wait_drained(1000, "three sets filled");
      @(negedge clk);
      aligned[0] = fresh_line(slice_a, 150 + turn);
      aligned[1] = fresh_line(slice_b, 160 + turn);
      aligned[2] = fresh_line(slice_c, 170 + turn);
      push(1'b1, OP_LOOKUP, 0, fresh_line(slice_a, 180));
      push(1'b1, OP_LOOKUP, 0, fresh_line(slice_a, 181));
      push(1'b1, OP_LOOKUP, 0, fresh_line(slice_a, 182));
      push(1'b1, OP_RD_SHARED, 11, aligned[0]);
      push(1'b1, OP_LOOKUP, 0, fresh_line(slice_b, 183));
      push(1'b1, OP_RD_OWN, 12, aligned[1]);
      push(1'b1, OP_RD_SHARED, 13, aligned[2]);
      push(1'b1, OP_LOOKUP, 0, fresh_line(slice_c, 184));
      wait_drained(1000, "three victims in one cycle");
      $display("victim results of slices %0d, %0d and %0d left in cycles %0d, %0d and %0d", slice_a, slice_b, slice_c,
               line_result[longint'(aligned[0])], line_result[longint'(aligned[1])], line_result[longint'(aligned[2])]);
    end

    // Victims in all four slices on consecutive cycles
    for (int slice_number = 0; slice_number < SLICES; slice_number++) begin
      for (int way = 0; way < WAYS; way++) push(1'b1, OP_RD_SHARED, way + slice_number, fresh_line(slice_number, 190));
    end
    wait_drained(1000, "four sets filled");
    @(negedge clk);
    for (int slice_number = 0; slice_number < SLICES; slice_number++) push(1'b1, OP_RD_OWN, 14, fresh_line(slice_number, 190));
    for (int slice_number = 0; slice_number < SLICES; slice_number++) push(1'b0, OP_RD_SHARED, 15, fresh_line(SLICES - 1 - slice_number, 190));
    wait_drained(1000, "victims in four slices");

    check_logs_clear();
    finish_run("");
  endtask

  // Results and answers of directed cases
  task automatic start_log();
    result_log.delete();
    response_log.delete();
    keep_log = 1'b1;
  endtask

  function automatic int logged_result(logic src, logic [3:0] opcode, int cache_id, logic [LINE_BITS-1:0] line);
    foreach (result_log[index]) begin
      if (result_log[index].src == src && result_log[index].word[63:60] == opcode && result_log[index].word[59:56] == cache_id[CACHE_ID_BITS-1:0]
          && result_log[index].word[LINE_BITS-1:0] == line) return index;
    end
    return -1;
  endfunction

  // The result of one request, held to the outcome the case expects. Gives its cycle, or -1.
  function automatic longint expect_result(string name, logic src, logic [3:0] opcode, int cache_id, logic [LINE_BITS-1:0] line,
                                           logic [DEVICES-1:0] holders, bit hit, bit inv, bit rsp_due, bit ecc_err,
                                           output logic [MATCH_INDEX_BITS-1:0] mid);
    int index;
    logic [39:0] data;
    mid = '0;
    index = logged_result(src, opcode, cache_id, line);
    if (index < 0) begin
      fail($sformatf("%s: no result for %s %s id %0d", name, src ? "dreq" : "hreq", op_name(opcode), cache_id));
      return -1;
    end
    data = result_log[index].data;
    mid = data[39:35];
    if (data[30:15] !== holders || data[31] !== hit || data[32] !== inv || data[33] !== rsp_due || data[34] !== ecc_err) begin
      fail($sformatf("%s: %s id %0d gave %s, expected holders %h hit %0d inv %0d rsp_due %0d ecc_err %0d",
                     name, op_name(opcode), cache_id, result_text(data), holders, hit, inv, rsp_due, ecc_err));
    end
    return result_log[index].seen;
  endfunction

  // Cycle of the last answer of the given devices to a match index after a cycle, or -1
  // if one of them never answered
  function automatic longint last_answer(logic [MATCH_INDEX_BITS-1:0] mid, logic [DEVICES-1:0] devices, bit kind, longint after);
    logic [DEVICES-1:0] remaining;
    longint last;
    remaining = devices;
    last = -1;
    foreach (response_log[index]) begin
      if (response_log[index].sent > after && response_log[index].word[4:0] == mid && response_log[index].word[9] == kind
          && remaining[response_log[index].word[8:5]]) begin
        remaining[response_log[index].word[8:5]] = 1'b0;
        last = response_log[index].sent;
      end
    end
    return remaining == '0 ? last : -1;
  endfunction

  function automatic void expect_after_answers(string name, longint seen, logic [MATCH_INDEX_BITS-1:0] mid, logic [DEVICES-1:0] devices,
                                               bit kind, longint after);
    longint answer;
    answer = last_answer(mid, devices, kind, after);
    if (seen < 0) return;
    if (answer < 0) fail($sformatf("%s: devices %h did not all answer mid %0d with kind %0d", name, devices, mid, kind));
    else if (seen <= answer) fail($sformatf("%s: result in cycle %0d, before the last answer of devices %h in cycle %0d", name, seen, devices, answer));
    else $display("%s: result in cycle %0d, %0d cycles after the last answer of devices %h", name, seen, seen - answer, devices);
  endfunction

  // Waits until the device queue has issued a number of requests, seen by their credits
  task automatic wait_device_issues(int count, string name);
    int waited;
    waited = 0;
    while (u_home.device_credit_cycles.size() < count && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    u_home.record_credits = 1'b0;
    if (u_home.device_credit_cycles.size() < count) fail($sformatf("%s: %0d of %0d device requests issued", name, u_home.device_credit_cycles.size(), count));
  endtask

  // A full set in which line A alone has one holder (device 0), so the next read of
  // another line evicts it
  task automatic prepare_victim(int slice, int set, output logic [LINE_BITS-1:0] line);
    logic [LINE_BITS-1:0] filler;
    for (int way = 0; way < WAYS - 1; way++) begin
      filler = fresh_line(slice, set);
      push(1'b1, OP_RD_SHARED, 2, filler);
      push(1'b1, OP_RD_SHARED, 3, filler);
    end
    line = fresh_line(slice, set);
    push(1'b1, OP_RD_SHARED, 0, line);
    wait_drained(1000, "a set with line A as the next victim");
  endtask

  // RD_OWN on a line read shared by another device snoops the reader, and a host LOOKUP
  // issued behind it waits for that answer
  task automatic check_own_after_shared();
    logic [LINE_BITS-1:0] line;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint owned;
    longint seen;

    start_log();
    response_latency = 60;
    line = fresh_line(2, 160);
    u_home.device_credit_cycles.delete();
    u_home.record_credits = 1'b1;
    @(negedge clk);
    push(1'b1, OP_RD_SHARED, 0, line);
    push(1'b1, OP_RD_OWN, 1, line);
    wait_device_issues(2, "RD_OWN after RD_SHARED");
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(1000, "RD_OWN after RD_SHARED");
    void'(expect_result("RD_OWN after RD_SHARED", 1'b1, OP_RD_SHARED, 0, line, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, unused));
    owned = expect_result("RD_OWN after RD_SHARED", 1'b1, OP_RD_OWN, 1, line, 16'h0001, 1'b1, 1'b1, 1'b1, 1'b0, mid);
    seen = expect_result("LOOKUP after RD_OWN", 1'b0, OP_LOOKUP, 0, line, 16'h0002, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    expect_after_answers("LOOKUP after RD_OWN", seen, mid, 16'h0001, 1'b0, owned);
    keep_log = 1'b0;
    response_latency = 16;
  endtask

  // RD_SHARED on a line owned by another device downgrades the owner
  task automatic check_owner_downgrade();
    logic [LINE_BITS-1:0] line;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint shared;
    longint seen;

    start_log();
    response_latency = 60;
    line = fresh_line(3, 161);
    u_home.device_credit_cycles.delete();
    u_home.record_credits = 1'b1;
    @(negedge clk);
    push(1'b1, OP_RD_OWN, 0, line);
    push(1'b1, OP_RD_SHARED, 1, line);
    wait_device_issues(2, "RD_SHARED after RD_OWN");
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(1000, "RD_SHARED after RD_OWN");
    void'(expect_result("RD_SHARED after RD_OWN", 1'b1, OP_RD_OWN, 0, line, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, unused));
    shared = expect_result("RD_SHARED after RD_OWN", 1'b1, OP_RD_SHARED, 1, line, 16'h0001, 1'b1, 1'b0, 1'b1, 1'b0, mid);
    seen = expect_result("LOOKUP after a downgrade", 1'b0, OP_LOOKUP, 0, line, 16'h0003, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    expect_after_answers("LOOKUP after a downgrade", seen, mid, 16'h0001, 1'b0, shared);
    keep_log = 1'b0;
    response_latency = 16;
  endtask

  // The owner's evict waits behind the downgrade that snoops it, and the owner answers
  // meanwhile, so both complete and the line is left shared by the reader
  task automatic check_evict_behind_downgrade();
    logic [LINE_BITS-1:0] line;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint shared;
    longint seen;

    start_log();
    response_latency = 60;
    line = fresh_line(0, 162);
    push(1'b1, OP_RD_OWN, 0, line);
    wait_drained(400, "a line owned by device 0");
    @(negedge clk);
    push(1'b1, OP_RD_SHARED, 1, line);
    push(1'b1, OP_EVICT_DIRTY, 0, line);
    wait_drained(1000, "an evict behind a downgrade");
    shared = expect_result("evict behind a downgrade", 1'b1, OP_RD_SHARED, 1, line, 16'h0001, 1'b1, 1'b0, 1'b1, 1'b0, mid);
    seen = expect_result("evict behind a downgrade", 1'b1, OP_EVICT_DIRTY, 0, line, 16'h0000, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    expect_after_answers("evict behind a downgrade", seen, mid, 16'h0001, 1'b0, shared);

    // Left with device 1 alone, shared: a third reader snoops nobody
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(400, "a lookup after an evict behind a downgrade");
    push(1'b1, OP_RD_SHARED, 2, line);
    wait_drained(400, "a read after an evict behind a downgrade");
    void'(expect_result("line after the evict", 1'b0, OP_LOOKUP, 0, line, 16'h0002, 1'b1, 1'b0, 1'b0, 1'b0, unused));
    void'(expect_result("line after the evict", 1'b1, OP_RD_SHARED, 2, line, 16'h0000, 1'b1, 1'b0, 1'b0, 1'b0, unused));
    keep_log = 1'b0;
    response_latency = 16;
  endtask

  // A host LOOKUP of the victim one cycle after the evicting read waits for the victim's
  // holder, then misses
  task automatic check_victim_line_blocked();
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] other;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint evicted;
    longint seen;

    prepare_victim(1, 163, line);
    start_log();
    response_latency = 60;
    other = fresh_line(1, 163);
    @(negedge clk);
    push(1'b1, OP_RD_SHARED, 1, other);
    wait_cycles(1);
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(1000, "a lookup of a victim line");
    evicted = expect_result("lookup of a victim line", 1'b1, OP_RD_SHARED, 1, other, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, mid);
    seen = expect_result("lookup of a victim line", 1'b0, OP_LOOKUP, 0, line, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, unused);
    expect_after_answers("lookup of a victim line", seen, mid, 16'h0001, 1'b1, evicted);
    keep_log = 1'b0;
    response_latency = 16;
  endtask

  // A victim snoop answered with the wrong kind: the answer is dropped and flagged, the
  // line stays blocked, and the answer of kind 1 releases it
  task automatic check_wrong_kind();
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] other;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint evicted;
    longint snoops_before;
    longint seen;
    int waited;

    prepare_victim(2, 164, line);
    expect_reg(ADDR_PROTO_ERR, 32'hffff_ffff, 32'd0, "PROTO_ERR before a wrong kind");
    start_log();
    response_latency = 400;
    other = fresh_line(2, 164);
    snoops_before = snoops_seen;
    push(1'b1, OP_RD_SHARED, 1, other);
    waited = 0;
    while (snoops_seen == snoops_before && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (snoops_seen == snoops_before) finish_run("no victim snoop for line A");
    evicted = expect_result("victim answered with kind 0", 1'b1, OP_RD_SHARED, 1, other, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, mid);
    send_stray_response(mid, 4'd0, 1'b0);
    push(1'b0, OP_LOOKUP, 0, line);
    wait_cycles(150);
    expect_reg(ADDR_PROTO_ERR, 32'h0000_0007, 32'h0000_0001, "PROTO_ERR after a victim answered with kind 0");
    if (logged_result(1'b0, OP_LOOKUP, 0, line) >= 0) fail("LOOKUP of line A completed after a victim answer of kind 0");
    wait_drained(1000, "a victim answered with kind 0, then 1");
    seen = expect_result("victim answered with kind 0", 1'b0, OP_LOOKUP, 0, line, 16'h0000, 1'b0, 1'b0, 1'b0, 1'b0, unused);
    expect_after_answers("victim answered with kind 0", seen, mid, 16'h0001, 1'b1, evicted);
    reg_write(ADDR_PROTO_ERR, 32'd0, 1'b0, "PROTO_ERR clear");
    keep_log = 1'b0;
    response_latency = 16;
  endtask

  // Same-set and same-line pairs (R1), requests held for holders, res_credit withheld (R5)
  task automatic test_conflict();
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] second;
    logic [LINE_BITS-1:0] victim;
    logic [LINE_BITS-1:0] others [6];
    longint results_before;
    longint snoops_before;
    int slice;
    int set;

    bring_up();

    // Two lines of one set from one queue, 0 to 3 cycles apart
    for (int src = 0; src < 2; src++) begin
      for (int gap = 0; gap < 4; gap++) begin
        slice = (src * 2 + gap) % SLICES;
        set = 10 + src * 8 + gap;
        line = fresh_line(slice, set);
        second = fresh_line(slice, set);
        @(negedge clk);
        push(src[0], OP_RD_SHARED, 1, line);
        wait_cycles(gap);
        push(src[0], OP_RD_SHARED, 2, second);
        wait_drained(400, "a same-set pair");
        push(1'b0, OP_LOOKUP, 0, line);
        push(1'b1, OP_LOOKUP, 0, second);
        wait_drained(400, "lookups after a same-set pair");
      end
    end

    // One line from one queue
    for (int src = 0; src < 2; src++) begin
      for (int gap = 0; gap < 3; gap++) begin
        line = fresh_line(gap, 30 + src);
        @(negedge clk);
        push(src[0], OP_RD_SHARED, 1, line);
        wait_cycles(gap);
        push(src[0], OP_RD_SHARED, 2, line);
        wait_cycles(gap);
        push(src[0], OP_EVICT_CLEAN, 1, line);
        wait_cycles(gap);
        push(src[0], OP_RD_OWN, 3, line);
        push(src[0], OP_LOOKUP, 0, line);
        push(src[0], OP_EVICT_DIRTY, 3, line);
        push(src[0], OP_LOOKUP_INV, 0, line);
        wait_drained(600, "a same-line sequence");
      end
    end

    // Both queues, in one cycle and one or two cycles apart
    for (int stagger = 0; stagger < 3; stagger++) begin
      for (int variant = 0; variant < 4; variant++) begin
        slice = (stagger + variant) % SLICES;
        set = 40 + 4 * stagger + variant;
        line = fresh_line(slice, set);
        second = fresh_line(slice, set);
        push(1'b1, OP_RD_SHARED, 1, line);
        push(1'b1, OP_RD_SHARED, 2, line);
        wait_drained(400, "a line prepared");
        @(negedge clk);
        case (variant)
          0: push(1'b0, OP_LOOKUP_INV, 0, line);
          1: push(1'b0, OP_LOOKUP, 0, second);
          2: push(1'b0, OP_RD_SHARED, 4, second);
          default: push(1'b0, OP_EVICT_DIRTY, 1, line);
        endcase
        wait_cycles(stagger);
        case (variant)
          0: push(1'b1, OP_RD_SHARED, 3, line);
          1: push(1'b1, OP_RD_OWN, 4, second);
          2: push(1'b1, OP_RD_OWN, 5, second);
          default: push(1'b1, OP_RD_OWN, 2, line);
        endcase
        wait_drained(600, "a pair from both queues");
        push(1'b0, OP_LOOKUP, 0, line);
        push(1'b0, OP_LOOKUP, 0, second);
        wait_drained(400, "lookups after a pair from both queues");
      end
    end

    // A later request to a line waits for the holders named by LOOKUP_INV or RD_OWN
    response_latency = 60;
    for (int variant = 0; variant < 3; variant++) begin
      line = fresh_line(variant, 80);
      case (variant)
        0: begin
          push(1'b1, OP_RD_SHARED, 1, line);
          push(1'b1, OP_RD_SHARED, 2, line);
          push(1'b1, OP_RD_SHARED, 3, line);
        end
        1: begin
          push(1'b1, OP_RD_SHARED, 1, line);
          push(1'b1, OP_RD_SHARED, 2, line);
        end
        default: push(1'b1, OP_RD_OWN, 7, line);
      endcase
      wait_drained(400, "holders prepared");
      for (int index = 0; index < 6; index++) others[index] = fresh_line((variant + index) % SLICES, 90 + index);
      @(negedge clk);
      case (variant)
        0: begin
          push(1'b0, OP_LOOKUP_INV, 0, line);
          push(1'b1, OP_RD_SHARED, 4, line);
        end
        1: begin
          push(1'b1, OP_RD_OWN, 3, line);
          push(1'b1, OP_RD_SHARED, 1, line);
        end
        default: begin
          push(1'b0, OP_LOOKUP_INV, 0, line);
          push(1'b1, OP_EVICT_DIRTY, 7, line);
        end
      endcase
      for (int index = 0; index < 6; index++) push(1'b0, OP_LOOKUP, 0, others[index]);
      wait_drained(1000, "a request held for holders");
      for (int index = 0; index < 6; index++) begin
        if (line_result[longint'(others[index])] >= line_result[longint'(line)]) begin
          fail($sformatf("lookup of line %h on the other queue waited behind a blocked line", others[index]));
        end
      end
    end
    response_latency = 16;

    // A victim snoop waits for the results queued before it while res_credit is withheld
    slice = 1;
    set = 120;
    for (int way = 0; way < WAYS - 1; way++) begin
      line = fresh_line(slice, set);
      push(1'b1, OP_RD_SHARED, 2, line);
      push(1'b1, OP_RD_SHARED, 3, line);
    end
    wait_drained(600, "a set with two holders a way");
    u_port.hold_results = 1'b1;
    wait_cycles(4);
    results_before = results_seen;
    snoops_before = snoops_seen;
    for (int index = 0; index < 8; index++) push(1'b1, OP_LOOKUP, 0, fresh_line(slice, set + 1 + index));
    victim = fresh_line(slice, set);
    push(1'b1, OP_RD_SHARED, 1, victim);
    push(1'b1, OP_RD_SHARED, 4, fresh_line(slice, set));
    wait_cycles(150);
    if (results_seen - results_before != 8) fail($sformatf("%0d results left on 8 held credits", results_seen - results_before));
    if (snoops_seen != snoops_before) fail("a victim snoop left while the results ahead of it waited for res_credit");
    u_port.hold_results = 1'b0;
    wait_drained(600, "res_credit released");

    // Traces of the protocol model
    check_own_after_shared();
    check_owner_downgrade();
    check_evict_behind_downgrade();
    check_victim_line_blocked();
    check_wrong_kind();

    check_logs_clear();
    finish_run("");
  endtask

  // Slow snoop responses fill the waiting entries, then issue recovers (R6)
  task automatic test_slow_snoop();
    longint capped_cycles;
    longint host_results_capped;
    longint host_before;

    bring_up();
    dense_sets = 64;
    dense_lines = 12;
    traffic_profile = TRAFFIC_SLOW;
    traffic_on = 1'b1;
    wait_cycles(1500);

    response_latency = 500;
    capped_cycles = 0;
    host_results_capped = 0;
    for (int step = 0; step < 2500; step++) begin
      host_before = results_by_src[0];
      @(negedge clk);
      if (waiting_mids >= PENDING_CAP) begin
        capped_cycles++;
        host_results_capped += results_by_src[0] - host_before;
      end
    end
    response_latency = 16;
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_drained(4000, "slow responses");

    $display("waiting peak %0d, %0d cycles at the cap, %0d host lookups completed there", waiting_peak, capped_cycles, host_results_capped);
    if (waiting_peak != PENDING_CAP) fail($sformatf("waiting match entries peaked at %0d, expected the cap of %0d", waiting_peak, PENDING_CAP));
    if (capped_cycles > 0 && host_results_capped == 0) fail("host lookups stopped while the waiting entries were at their cap");
    check_logs_clear();
    finish_run("");
  endtask

  // Sustained workload of the throughput figure (R2, R6)
  task automatic test_workload();
    longint start;
    real rate;
    real device_rate;
    realtime window_start;
    realtime window_end;

    bring_up();
    traffic_profile = TRAFFIC_WORKLOAD;
    traffic_on = 1'b1;
    wait_cycles(12000);
    start = results_seen;
    window_start = $realtime;
    wait_cycles(4000);
    rate = real'(results_seen - start) / 4000.0;
    window_end = $realtime;

    traffic_profile = TRAFFIC_DEVICE_ONLY;
    wait_cycles(1000);
    start = results_seen;
    wait_cycles(3000);
    device_rate = real'(results_seen - start) / 3000.0;
    traffic_on = 1'b0;
    wait_drained(4000, "the workload");

    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE workload_window_start_ns %0.0f", window_start);
    $display("FIGURE workload_window_end_ns %0.0f", window_end);
    $display("FIGURE requests_per_cycle_device_only %0.3f", device_rate);
    check_logs_clear();
    finish_run("");
  endtask

  // BIST on good and faulty macros, enable refused while it runs, start refused once enabled (R9),
  // then the held register copies with both clock roots on scan_clk (check_held_copies)
  task automatic run_bist(output logic [31:0] status, output int cycles);
    longint start;
    longint finish;
    bit busy_seen;
    logic [31:0] cycles_register;
    start = cycle;
    reg_write(ADDR_BIST_CTRL, 32'd1, 1'b0, "BIST_CTRL.start");
    busy_seen = 1'b0;
    status = '0;
    for (int poll = 0; poll < 2000 && !status[STATUS_BIST_DONE]; poll++) begin
      reg_read(ADDR_STATUS, status, 1'b0, "STATUS");
      if (status[STATUS_BIST_BUSY] && !busy_seen) begin
        busy_seen = 1'b1;
        reg_write(ADDR_CTRL, 32'd1, 1'b1, "CTRL.enable while BIST runs");
        reg_write(ADDR_BIST_CTRL, 32'd1, 1'b1, "BIST_CTRL.start while BIST runs");
      end
    end
    finish = cycle;
    if (!status[STATUS_BIST_DONE]) finish_run("BIST never reported done");
    if (!busy_seen) fail("STATUS.bist_busy never read 1 while BIST ran");
    if (status[STATUS_BIST_BUSY] || status[STATUS_ENABLED]) fail($sformatf("STATUS %h after BIST, expected neither busy nor enabled", status));
    reg_read(ADDR_BIST_CYCLES, cycles_register, 1'b0, "BIST_CYCLES");
    cycles = int'(cycles_register);
    if (cycles < BIST_LEAST_CYCLES || longint'(cycles) > finish - start) begin
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d, the bench's own count", cycles, BIST_LEAST_CYCLES, finish - start));
    end
  endtask

  function automatic string failing_macros(logic [31:0] low, logic [31:0] high, logic [31:0] top);
    string names;
    logic [63:0] ways;
    names = "";
    ways = {high, low};
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int way = 0; way < 16; way++) begin
        if (ways[16 * slice + way]) names = {names, $sformatf(" u_slice_%0d.g_way[%0d]", slice, way)};
      end
    end
    if (top[0]) names = {names, " u_hreq_queue"};
    if (top[1]) names = {names, " u_dreq_queue"};
    if (top[2]) names = {names, " u_snoop"};
    return names == "" ? " none" : names;
  endfunction

  task automatic check_bist_result(bit pass, logic [31:0] low, logic [31:0] high, logic [31:0] top, logic [31:0] status);
    logic [31:0] read_low;
    logic [31:0] read_high;
    logic [31:0] read_top;
    reg_read(ADDR_BIST_FAIL_LO, read_low, 1'b0, "BIST_FAIL_LO");
    reg_read(ADDR_BIST_FAIL_HI, read_high, 1'b0, "BIST_FAIL_HI");
    reg_read(ADDR_BIST_FAIL_TOP, read_top, 1'b0, "BIST_FAIL_TOP");
    $display("BIST %s, failing macros:%s", status[STATUS_BIST_PASS] ? "passed" : "failed", failing_macros(read_low, read_high, read_top));
    if (status[STATUS_BIST_PASS] != pass) fail($sformatf("STATUS.bist_pass %0d, expected %0d", status[STATUS_BIST_PASS], pass));
    if (read_low !== low || read_high !== high || read_top[2:0] !== top[2:0]) begin
      fail($sformatf("BIST fail map%s, expected%s", failing_macros(read_low, read_high, read_top), failing_macros(low, high, top)));
    end
  endtask

  task automatic test_bist();
    logic [31:0] status;
    int cycles_first;
    int cycles_faulty;
    int cycles_clean;

    // Started as soon as the APB side sees the core out of reset, on good macros
    power_on();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    run_bist(status, cycles_first);
    check_bist_result(1'b1, 32'd0, 32'd0, 32'd0, status);

    // One way and the device queue stuck
    hake_fault_pkg::plant(0, "u_slice_2.g_way[5]", -1, 17, 1'b1);
    hake_fault_pkg::plant(1, "u_dreq_queue", -1, 40, 1'b0);
    run_bist(status, cycles_faulty);
    check_bist_result(1'b0, 32'd0, 32'h0000_0020, 32'h0000_0002, status);
    hake_fault_pkg::clear_all();

    // A core reset clears the BIST results
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
    expect_reg(ADDR_STATUS, 32'h0000_001c, 32'd0, "STATUS BIST bits after a core reset");
    expect_reg(ADDR_BIST_FAIL_HI, 32'hffff_ffff, 32'd0, "BIST_FAIL_HI after a core reset");
    expect_reg(ADDR_BIST_FAIL_TOP, 32'h0000_0007, 32'd0, "BIST_FAIL_TOP after a core reset");

    // The other top macros, and single words in the first and last ways
    hake_fault_pkg::plant(0, "u_slice_0.g_way[0]", 255, 63, 1'b1);
    hake_fault_pkg::plant(1, "u_snoop", 31, 45, 1'b1);
    run_bist(status, cycles_clean);
    check_bist_result(1'b0, 32'h0000_0001, 32'd0, 32'h0000_0004, status);
    hake_fault_pkg::clear_all();
    hake_fault_pkg::plant(0, $sformatf("u_slice_1.g_way[%0d]", WAYS - 1), 0, 0, 1'b1);
    hake_fault_pkg::plant(1, "u_hreq_queue", 63, 0, 1'b0);
    run_bist(status, cycles_clean);
    check_bist_result(1'b0, 32'h1 << (16 + WAYS - 1), 32'd0, 32'h0000_0001, status);
    hake_fault_pkg::clear_all();

    // A coupling fault in every way. The falling write of word 12 in the fifth element
    // (down r1 w0) sets bit 21 of word 255 after that element has passed it, so only the
    // first read of the last element (down r0) sees it.
    hake_fault_pkg::plant_coupling("g_way[", 12, 255, 21);
    run_bist(status, cycles_clean);
    check_bist_result(1'b0, {2{16'((1 << WAYS) - 1)}}, {2{16'((1 << WAYS) - 1)}}, 32'd0, status);
    hake_fault_pkg::clear_all();

    run_bist(status, cycles_clean);
    check_bist_result(1'b1, 32'd0, 32'd0, 32'd0, status);
    if (cycles_faulty != cycles_clean) fail($sformatf("BIST_CYCLES %0d with faults and %0d without", cycles_faulty, cycles_clean));
    $display("FIGURE bist_cycles %0d", cycles_clean);

    // Traffic after BIST, which cleared the filter
    clear();
    enable_block(1'b1);
    traffic_profile = TRAFFIC_STRESS;
    traffic_on = 1'b1;
    wait_cycles(1500);
    reg_write(ADDR_BIST_CTRL, 32'd1, 1'b1, "BIST_CTRL.start while enabled");
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_drained(3000, "traffic after BIST");
    expect_reg(ADDR_STATUS, 32'h0000_0027, 32'h0000_0003, "STATUS after a refused start");
    check_logs_clear();
    check_held_copies();
    finish_run("");
  endtask

  // First east credits after reset, reset in mid-traffic (R10), APB write in flight (R11)
  task automatic check_first_credits();
    // Eight result credits since reset, none returned
    for (int index = 0; index < 12; index++) push(1'b0, OP_LOOKUP, 0, fresh_line(index % SLICES, 70 + index));
    wait_cycles(300);
    if (u_port.results_taken != 8) fail($sformatf("%0d results sent on the 8 result credits given after reset", u_port.results_taken));
    u_port.return_result_credits = 1'b1;
    u_port.result_ready += 8;
    wait_drained(600, "the held results");

    // Eight snoop credits since reset, none returned
    for (int way = 0; way < WAYS; way++) push(1'b1, OP_RD_SHARED, way, fresh_line(2, 77));
    for (int index = 0; index < 10; index++) push(1'b1, OP_RD_SHARED, index, fresh_line(2, 77));
    wait_cycles(400);
    if (u_port.snoops_taken != 8) fail($sformatf("%0d snoops sent on the 8 snoop credits given after reset", u_port.snoops_taken));
    u_port.return_snoop_credits = 1'b1;
    u_port.snoop_ready += 8;
    wait_drained(1000, "the held snoops");
  endtask

  task automatic hold_east_returns();
    u_port.return_result_credits = 1'b0;
    u_port.return_snoop_credits = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [31:0] unused;
    bit error;
    bit completed;
    bit enabled;
    real offset;
    realtime access_start;
    real access_ns;
    longint released;

    hold_east_returns();
    bring_up();
    check_first_credits();

    // Reset in mid-traffic, then a request at the first credit
    traffic_profile = TRAFFIC_STRESS;
    traffic_on = 1'b1;
    wait_cycles(1000 + random_below(50));
    core_reset_begin();
    hold_east_returns();
    wait_cycles(100);
    expect_reg(ADDR_STATUS, 32'd1 << STATUS_CORE_IN_RESET, 32'd1 << STATUS_CORE_IN_RESET, "STATUS.core_in_reset in reset");
    push(1'b0, OP_RD_SHARED, 2, fresh_line(3, 5));
    core_reset_end();
    released = cycle;

    // Enabled during the sweep: no credit before all 256 sets are swept
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    u_home.credits_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'd1, 1'b0, "CTRL.enable during the sweep");
    wait_drained(600, "the first request after reset");
    $display("first hreq credit %0d cycles after rst_n rose, first request in the next cycle", u_home.first_credit - released);
    if (u_home.first_credit < released + SETS) begin
      fail($sformatf("first hreq credit %0d cycles after rst_n rose, before the sweep of %0d sets", u_home.first_credit - released, SETS));
    end
    if (u_home.first_send != u_home.first_credit + 1) begin
      fail($sformatf("first request after reset sent in cycle %0d, first hreq credit in cycle %0d", u_home.first_send, u_home.first_credit));
    end
    check_first_credits();
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_drained(3000, "traffic after the reset");

    // rst_n low at one rising edge of clk in mid-traffic, four times, with the
    // block enabled again by a write whose setup phase starts at the first or
    // second rising edge of pclk after rst_n rises: nothing taken before the
    // reset leaves after it, every credit count starts again from its reset
    // value, the write is carried out, and the traffic after it drains
    for (int turn = 0; turn < 4; turn++) begin
      traffic_profile = TRAFFIC_STRESS;
      traffic_on = 1'b1;
      wait_cycles(300 + random_below(60));
      core_reset_one_edge();
      if (turn % 2 == 1) @(posedge pclk);
      enable_after_reset("CTRL.enable just after a one-edge core reset");
      traffic_on = 1'b1;
      wait_cycles(400);
      traffic_on = 1'b0;
      wait_drained(3000, "traffic after a one-edge core reset");
    end

    // rst_n low at one rising edge of clk while BIST runs: BIST stops, its
    // results are cleared, and BIST started again passes
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
    reg_write(ADDR_BIST_CTRL, 32'd1, 1'b0, "BIST_CTRL.start");
    wait_cycles(700 + random_below(200));
    core_reset_one_edge();
    wait_cycles(120);
    expect_reg(ADDR_STATUS, (32'd1 << STATUS_ENABLED) | (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE), 32'd0,
               "STATUS enabled, bist_busy and bist_done after a one-edge core reset during BIST");
    wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
    begin
      logic [31:0] bist_status;
      int bist_cycles;
      run_bist(bist_status, bist_cycles);
      if (!bist_status[STATUS_BIST_PASS]) fail($sformatf("BIST after a one-edge core reset during BIST: STATUS %h, expected bist_pass", bist_status));
    end
    enable_block(1'b1);
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(3000, "traffic after a one-edge core reset during BIST");

    // Control writes around the end of a core reset of 2 to 30 clk cycles
    // (shorter than the time the APB side takes to see the core's reset and
    // the core to see that echo) or of 60 to 100. In the first 12 turns the
    // setup phase is sampled at the first or second rising edge of pclk after
    // rst_n rises: each write is carried out. In the last 6 the access phase
    // is sampled 5 to 15 ns before rst_n rises: each completes with pslverr 1
    // and has no effect. CTRL.enable, BIST_CTRL.start and the clearing writes
    // of PROTO_ERR and ECC_LOG take turns.
    for (int turn = 0; turn < 18; turn++) begin
      int length;
      real rise;
      int periods;
      int start_edge;
      bit refused;
      logic [11:0] address;
      string name;
      logic [31:0] unused;
      bit error;
      bit completed;
      refused = turn >= 12;
      // A refused write's request rises in the reset, at least 8 ns after
      // rst_n falls, so its short resets are 20 to 30 cycles
      if (turn % 3 == 2) length = 60 + random_below(41);
      else if (refused) length = 20 + random_below(11);
      else length = 2 + random_below(19);
      case (turn % 4)
        0: begin address = ADDR_CTRL; name = "CTRL.enable"; end
        1: begin address = ADDR_BIST_CTRL; name = "BIST_CTRL.start"; end
        2: begin address = ADDR_PROTO_ERR; name = "PROTO_ERR clear"; end
        default: begin address = ADDR_ECC_LOG; name = "ECC_LOG clear"; end
      endcase
      // rst_n rises a random time after a falling edge of pclk, at which the
      // master drives. The setup phase is sampled 5 ns after the falling edge
      // at which the access starts.
      @(negedge pclk);
      rise = 0.2 + 9.6 * real'(random_below(1000)) / 1000.0;
      periods = int'(length * period_ns / 10.0) + 2;
      if (refused) start_edge = periods - 2;
      else if (rise < 5.0) start_edge = periods + (turn % 2);
      else start_edge = periods + 1 + (turn % 2);
      u_home.credits_allowed = 1'b0;
      fork
        begin
          #(periods * 10.0 + rise - length * period_ns);
          rst_n = 1'b0;
          traffic_on = 1'b0;
          core_reset();
          u_home.reset_marks();
          u_port.reset_marks();
          #(length * period_ns);
          rst_n = 1'b1;
        end
        begin
          repeat (start_edge) @(negedge pclk);
          if (address == ADDR_CTRL && !refused) u_home.credits_allowed = 1'b1;
          u_apb.access(1'b1, address, 32'd1, 1'b1, 1'b0, unused, error, completed);
        end
      join
      if (!completed) finish_run($sformatf("%s around the end of a %0d-cycle core reset never completed", name, length));
      $display("%s, setup phase %0d pclk edges after a falling edge %0.1f ns before rst_n rose from a %0d-cycle reset: pslverr %0d",
               name, start_edge - periods, rise, length, error);
      if (error != refused) fail($sformatf("%s with its setup phase %0d pclk edges after a falling edge %0.1f ns before rst_n rose from a %0d-cycle reset: pslverr %0d, expected %0d",
                                           name, start_edge - periods, rise, length, error, refused));
      wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
      wait_cycles(40);
      if (address == ADDR_CTRL) begin
        if (refused) begin
          expect_reg(ADDR_STATUS, 32'd1 << STATUS_ENABLED, 32'd0, "STATUS.enabled after a refused CTRL.enable");
        end else begin
          wait_status(STATUS_ENABLED, 1'b1, 20, "enabled after CTRL.enable");
          wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
          wait_cycles(300);
          if (u_home.host_credits != 64) fail($sformatf("%0d host credits after CTRL.enable just after a core reset, expected 64", u_home.host_credits));
        end
      end else if (address == ADDR_BIST_CTRL) begin
        if (refused) begin
          expect_reg(ADDR_STATUS, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE), 32'd0, "STATUS BIST bits after a refused BIST_CTRL.start");
        end else begin
          logic [31:0] status;
          reg_read(ADDR_STATUS, status, 1'b0, "STATUS");
          if (!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE]) fail($sformatf("STATUS %h after BIST_CTRL.start just after a core reset, expected BIST to run", status));
        end
      end
    end
    traffic_on = 1'b0;
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    enable_block(1'b1);

    // An APB write waiting on the core while rst_n falls, stepped across pclk phases and
    // across the time the core takes to answer: CTRL.enable with the block enabled,
    // BIST_CTRL.start before it is enabled
    access_start = $realtime;
    reg_write(ADDR_CTRL, 32'd1, 1'b0, "CTRL.enable when enabled");
    access_ns = $realtime - access_start;
    enabled = 1'b1;
    // The second half of the turns uses resets of 2 to 7 cycles, which end before the
    // APB side can see them. They fall in the access phase, from 10 ns into the access,
    // where the request level may still be high when the core restarts. Each offset is
    // taken by both writes.
    for (int turn = 0; turn < 24; turn++) begin
      int pulse;
      pulse = turn < 12 ? 0 : 2 + turn % 6;
      offset = turn < 12 ? turn * (access_ns + 10.0) / 11.0 : 10.0 + 3.5 * ((turn - 12) / 2);
      fork
        begin
          if (enabled) u_apb.access(1'b1, ADDR_CTRL, 32'd1, 1'b0, 1'b0, unused, error, completed);
          else u_apb.access(1'b1, ADDR_BIST_CTRL, 32'd1, 1'b0, 1'b0, unused, error, completed);
        end
        begin
          @(posedge psel);
          #(offset);
          core_reset_begin();
          if (pulse > 0) begin
            wait_cycles(pulse);
            core_reset_end();
          end
        end
      join
      if (!completed) finish_run($sformatf("APB write left waiting by a core reset %0.1f ns into the access", offset));
      if (pulse > 0) begin
        $display("%s with a %0d-cycle rst_n pulse %0.1f ns into a %0.1f ns access: pslverr %0d", enabled ? "CTRL.enable" : "BIST_CTRL.start", pulse, offset, access_ns, error);
      end else begin
        $display("%s with rst_n falling %0.1f ns into a %0.1f ns access: pslverr %0d", enabled ? "CTRL.enable" : "BIST_CTRL.start", offset, access_ns, error);
        wait_cycles(100);
        expect_reg(ADDR_STATUS, 32'd1 << STATUS_CORE_IN_RESET, 32'd1 << STATUS_CORE_IN_RESET, "STATUS.core_in_reset in reset");
        core_reset_end();
      end
      wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
      wait_cycles(200);
      expect_reg(ADDR_STATUS, (32'd1 << STATUS_ENABLED) | (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE), 32'd0,
                 "STATUS enabled, bist_busy and bist_done after a core reset under an APB write");
      enabled = (turn % 2 == 1);
      if (enabled) begin
        enable_block(1'b1);
        for (int index = 0; index < 24; index++) push(index % 2 == 1, index % 3 == 0 ? OP_RD_OWN : OP_RD_SHARED, index % 16, fresh_line(index % SLICES, 30 + turn));
        wait_drained(1000, "requests after a reset under APB");
      end else begin
        wait_status(STATUS_INIT_DONE, 1'b1, 100, "init_done");
      end
    end

    check_logs_clear();
    finish_run("");
  endtask

  // APB reset alone in mid-traffic, accesses at its edges, registers and protocol errors
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    longint results_before;

    bring_up();
    expect_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    reg_read(12'h028, data, 1'b1, "unlisted 0x028");
    if (data != 0) fail($sformatf("unlisted address reads %h", data));
    reg_read(12'hffc, data, 1'b1, "unlisted 0xffc");
    if (data != 0) fail($sformatf("unlisted address reads %h", data));
    reg_write(12'h02c, 32'hdead_beef, 1'b1, "unlisted 0x02c");
    expect_reg(ADDR_CTRL, 32'd1, 32'd1, "CTRL");
    expect_reg(ADDR_STATUS, 32'h0000_0027, 32'h0000_0003, "STATUS when enabled");
    reg_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL with enable 0");
    expect_reg(ADDR_CTRL, 32'd1, 32'd1, "CTRL after a write of 0");

    // presetn alone while traffic runs
    traffic_profile = TRAFFIC_STRESS;
    traffic_on = 1'b1;
    wait_cycles(300);
    @(negedge pclk);
    presetn = 1'b0;
    results_before = results_seen;
    repeat (10) @(negedge pclk);
    if (results_seen == results_before) fail("traffic stopped while presetn was low");

    // An access in the first pclk cycle after presetn rises
    presetn = 1'b1;
    u_apb.access(1'b0, ADDR_ID, 32'd0, 1'b1, 1'b0, data, error, completed);
    if (!completed || error || data !== ID_VALUE) fail($sformatf("ID read at presetn rise: completed %0d pslverr %0d data %h", completed, error, data));
    expect_reg(ADDR_STATUS, 32'h0000_0027, 32'h0000_0003, "STATUS after presetn");

    // An access started while presetn is low
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    fork
      u_apb.access(1'b0, ADDR_STATUS, 32'd0, 1'b1, 1'b0, status, error, completed);
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!completed || error || status[1:0] !== 2'b11) fail($sformatf("STATUS read started in APB reset: completed %0d pslverr %0d data %h", completed, error, status));

    // presetn during an access that waits on the core
    fork
      u_apb.access(1'b1, ADDR_CTRL, 32'd1, 1'b0, 1'b1, data, error, completed);
      begin
        @(posedge psel);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    expect_reg(ADDR_STATUS, 32'h0000_0027, 32'h0000_0003, "STATUS after presetn during an access");

    // BIST is still refused while the core is enabled
    reg_write(ADDR_BIST_CTRL, 32'd1, 1'b1, "BIST_CTRL.start after presetn alone");
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(3000, "traffic across presetn");
    expect_reg(ADDR_STATUS, 32'h0000_0027, 32'h0000_0003, "STATUS after the refused BIST start");
    check_logs_clear();

    // Protocol errors: a response nobody asked for, then too many east credits
    send_stray_response(5'd7, 4'd3, 1'b1);
    wait_cycles(150);
    expect_reg(ADDR_PROTO_ERR, 32'h0000_0007, 32'h0000_0001, "PROTO_ERR after a stray response");
    reg_write(ADDR_PROTO_ERR, 32'd0, 1'b0, "PROTO_ERR clear");
    wait_cycles(150);
    expect_reg(ADDR_PROTO_ERR, 32'h0000_0007, 32'h0000_0000, "PROTO_ERR after clear");
    u_res_rule.allow_excess = 1'b1;
    u_snp_rule.allow_excess = 1'b1;
    u_port.result_ready += 24;
    wait_cycles(150);
    expect_reg(ADDR_PROTO_ERR, 32'h0000_0007, 32'h0000_0002, "PROTO_ERR after 32 result credits");
    u_port.snoop_ready += 24;
    wait_cycles(150);
    expect_reg(ADDR_PROTO_ERR, 32'h0000_0007, 32'h0000_0006, "PROTO_ERR after 32 snoop credits");

    // A core reset clears the error log and the credit counts
    core_reset_begin();
    wait_cycles(20);
    u_res_rule.allow_excess = 1'b0;
    u_snp_rule.allow_excess = 1'b0;
    core_reset_end();
    enable_block(1'b1);
    expect_reg(ADDR_PROTO_ERR, 32'hffff_ffff, 32'd0, "PROTO_ERR after a core reset");
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(3000, "traffic after protocol errors");
    check_logs_clear();
    finish_run("");
  endtask

  // Planted single-bit and double-bit errors
  task automatic plant_bit(int slot, int slice, int way, int set, int bit_index, bit value);
    hake_fault_pkg::plant(slot, $sformatf("u_slice_%0d.%s", slice, way_part(way)), set, bit_index, value);
  endtask

  // Macro name part of one way in every slice. The dot keeps way 1 from matching ways 10 and 11.
  function automatic string way_part(int way);
    return $sformatf("g_way[%0d].", way);
  endfunction

  // A host LOOKUP_INV that misses beside a lost entry names every device, the host's
  // cache_id 0 included, and holds the line until all 16 have answered
  task automatic check_lost_entry_invalidate();
    logic [LINE_BITS-1:0] line;
    logic [53:0] word;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint invalidated;
    longint seen;
    int way;

    line = fresh_line(2, 70);
    push(1'b1, OP_RD_SHARED, 0, line);
    wait_drained(400, "a line read by device 0");
    way = find(line);
    word = stored(2, 70, way);
    plant_bit(0, 2, way, 70, 1, !word[1]);
    plant_bit(1, 2, way, 70, 44, !word[44]);
    mark_bad(2, 70, way);
    start_log();
    response_latency = 40;
    @(negedge clk);
    push(1'b0, OP_LOOKUP_INV, 0, line);
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(1000, "LOOKUP_INV beside a lost entry");
    invalidated = expect_result("LOOKUP_INV beside a lost entry", 1'b0, OP_LOOKUP_INV, 0, line, 16'hffff, 1'b0, 1'b1, 1'b1, 1'b1, mid);
    seen = expect_result("LOOKUP after LOOKUP_INV beside a lost entry", 1'b0, OP_LOOKUP, 0, line, 16'hffff, 1'b0, 1'b0, 1'b0, 1'b1, unused);
    expect_after_answers("LOOKUP after LOOKUP_INV beside a lost entry", seen, mid, 16'hffff, 1'b0, invalidated);
    keep_log = 1'b0;
    response_latency = 16;
    hake_fault_pkg::clear_all();
  endtask

  // Every way of a set lost: reads name every other device and record nothing, so a
  // later LOOKUP names all 16 and no victim is snooped
  task automatic check_set_lost();
    logic [LINE_BITS-1:0] line;
    logic [MATCH_INDEX_BITS-1:0] mid;
    logic [MATCH_INDEX_BITS-1:0] unused;
    longint owned;
    longint seen;
    longint snoops_before;

    hake_fault_pkg::plant(0, "u_slice_1.g_way[", 71, 3, 1'b1);
    hake_fault_pkg::plant(1, "u_slice_1.g_way[", 71, 9, 1'b1);
    for (int way = 0; way < WAYS; way++) mark_bad(1, 71, way);
    line = fresh_line(1, 71);
    start_log();
    snoops_before = snoops_seen;
    u_home.device_credit_cycles.delete();
    u_home.record_credits = 1'b1;
    @(negedge clk);
    push(1'b1, OP_RD_OWN, 0, line);
    push(1'b1, OP_RD_SHARED, 1, line);
    wait_device_issues(2, "reads in a lost set");
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(1000, "reads in a lost set");
    owned = expect_result("reads in a lost set", 1'b1, OP_RD_OWN, 0, line, 16'hfffe, 1'b0, 1'b1, 1'b1, 1'b1, mid);
    seen = expect_result("reads in a lost set", 1'b1, OP_RD_SHARED, 1, line, 16'hfffd, 1'b0, 1'b1, 1'b1, 1'b1, unused);
    expect_after_answers("RD_SHARED behind RD_OWN in a lost set", seen, mid, 16'hfffe, 1'b0, owned);
    void'(expect_result("LOOKUP in a lost set", 1'b0, OP_LOOKUP, 0, line, 16'hffff, 1'b0, 1'b0, 1'b0, 1'b1, unused));
    if (snoops_seen != snoops_before) fail("reads in a set with every way lost evicted a victim");
    keep_log = 1'b0;
    hake_fault_pkg::clear_all();
  endtask

  task automatic test_ecc();
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] second;
    logic [53:0] word;
    int way;
    int lookups;

    bring_up();

    // Single-bit error in a held line, corrected on every read and on write-back
    line = fresh_line(1, 33);
    push(1'b1, OP_RD_SHARED, 2, line);
    push(1'b1, OP_RD_SHARED, 3, line);
    wait_drained(400, "a line for a single-bit error");
    way = find(line);
    word = stored(1, 33, way);
    plant_bit(0, 1, way, 33, 5, !word[5]);
    push(1'b0, OP_LOOKUP, 0, line);
    push(1'b1, OP_RD_SHARED, 4, line);
    push(1'b1, OP_RD_OWN, 5, fresh_line(1, 33));
    wait_drained(400, "reads of a corrected entry");
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'h8000_ffff, 32'h0000_0300, "ECC_LOG after three corrected reads");
    hake_fault_pkg::clear_all();
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(400, "a lookup after the fault was removed");
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'd0, "ECC_LOG after clear");

    // Double-bit error in an empty way
    plant_bit(0, 3, 2, 64, 3, 1'b1);
    plant_bit(1, 3, 2, 64, 9, 1'b1);
    mark_bad(3, 64, 2);
    line = fresh_line(3, 64);
    push(1'b1, OP_LOOKUP, 0, line);
    push(1'b1, OP_RD_SHARED, 5, line);
    push(1'b1, OP_LOOKUP, 0, line);
    push(1'b1, OP_EVICT_CLEAN, 7, fresh_line(3, 64));
    push(1'b1, OP_RD_OWN, 6, fresh_line(3, 64));
    push(1'b1, OP_LOOKUP_INV, 0, fresh_line(3, 64));
    push(1'b1, OP_LOOKUP_INV, 9, fresh_line(3, 64));
    lookups = 7;
    for (int index = 0; index < WAYS; index++) begin
      push(1'b1, OP_RD_SHARED, 8 + index % 8, fresh_line(3, 64));
      lookups++;
    end
    wait_drained(4000, "requests to a set with an uncorrectable way");
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'h83ff_ffff, 32'h8000_0000 | (32'h340 << 16) | 32'(lookups), "ECC_LOG after uncorrectable reads");
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");

    // Double-bit error in a way that holds a line: the line is lost
    line = fresh_line(0, 16);
    second = fresh_line(0, 16);
    push(1'b1, OP_RD_SHARED, 1, line);
    push(1'b1, OP_RD_SHARED, 2, second);
    wait_drained(400, "two lines for a lost entry");
    hake_fault_pkg::clear_all();
    way = find(second);
    word = stored(0, 16, way);
    plant_bit(0, 0, way, 16, 0, !word[0]);
    plant_bit(1, 0, way, 16, 40, !word[40]);
    mark_bad(0, 16, way);
    push(1'b0, OP_LOOKUP, 0, second);
    push(1'b1, OP_RD_SHARED, 3, second);
    push(1'b0, OP_LOOKUP, 0, line);
    push(1'b1, OP_EVICT_DIRTY, 1, line);
    push(1'b0, OP_LOOKUP, 0, line);
    wait_drained(2000, "requests after a lost entry");
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'h83ff_ffff, 32'h8000_0000 | (32'h010 << 16) | 32'd5, "ECC_LOG after a lost entry");
    hake_fault_pkg::clear_all();

    // Traces of the protocol model. Their sets keep bad entries in the model, so they are
    // left alone until the sweep below.
    check_lost_entry_invalidate();
    check_set_lost();

    // A core reset clears the log and the sweep frees the bad ways
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    enable_block(1'b1);
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'd0, "ECC_LOG after a core reset");
    for (int index = 0; index < WAYS; index++) begin
      push(1'b1, OP_RD_SHARED, index, fresh_line(3, 64));
      push(1'b0, OP_RD_OWN, index, fresh_line(0, 16));
    end
    wait_drained(1000, "the swept sets");
    check_logs_clear();

    check_corrected_holders();
    check_ecc_counters();
    check_single_errors();
    check_lost_way_victims();
    check_corrected_counts();
    check_logs_clear();
    finish_run("");
  endtask

  // Single-bit errors in presence bits, one that adds a holder and one that hides one.
  // The victim is the way with the fewest holders after correction.
  task automatic check_corrected_holders();
    logic [LINE_BITS-1:0] line;
    logic [DEVICES-1:0] presence;
    int extra;
    int hidden;

    for (int way = 0; way < WAYS; way++) begin
      line = fresh_line(2, 90);
      push(1'b1, OP_RD_SHARED, way, line);
      if (way != 4) push(1'b1, OP_RD_SHARED, way + 4, line);
    end
    wait_drained(1000, "a full set with one single holder");
    presence = entry_presence[2][90][4];
    extra = 0;
    while (presence[extra]) extra++;
    presence = entry_presence[2][90][7];
    hidden = 0;
    while (!presence[hidden]) hidden++;
    plant_bit(0, 2, 4, 90, 36 + extra, 1'b1);
    plant_bit(1, 2, 7, 90, 36 + hidden, 1'b0);
    line = fresh_line(2, 90);
    push(1'b1, OP_RD_OWN, 13, line);
    wait_drained(1000, "a victim chosen on corrected holders");
    if (find(line) != 4) fail($sformatf("the line went to way %0d, expected way 4", find(line)));
    hake_fault_pkg::clear_all();
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
    check_logs_clear();
  endtask

  // Lookups on distinct sets, one every spacing cycles
  bit stream_done;

  task automatic stream_lookups(int total, int spacing);
    stream_done = 1'b0;
    for (int index = 0; index < total; index++) begin
      @(negedge clk);
      push(1'b0, OP_LOOKUP, 0, line_at(index % SLICES, 128 + (index / SLICES) % 128, scramble(longint'(index))));
      if (spacing > 1) wait_cycles(spacing - 1);
    end
    stream_done = 1'b1;
  endtask

  // Events counted in the log between two times, saturated as the log counts them
  function automatic int events_between(bit uncorrectable, realtime from, realtime upto);
    int count;
    count = 0;
    if (uncorrectable) begin
      foreach (error_times[i]) if (error_times[i] > from && error_times[i] <= upto) count++;
    end else begin
      foreach (result_times[i]) if (result_times[i] > from && result_times[i] <= upto) count++;
    end
    return count > 255 ? 255 : count;
  endfunction

  // Reads ECC_LOG while the stream runs. Each count must lie between the core's count
  // 10 pclk cycles before the read data was registered and the count at that edge.
  task automatic follow_ecc_log(bit uncorrectable, realtime counted_from, output int reads);
    logic [31:0] data;
    realtime registered;
    int low;
    int high;
    int count;
    reads = 0;
    while (!stream_done || outstanding.num() != 0) begin
      reg_read(ADDR_ECC_LOG, data, 1'b0, "ECC_LOG while events arrive");
      registered = $realtime - 15.0;
      count = uncorrectable ? int'(data[7:0]) : int'(data[15:8]);
      low = events_between(uncorrectable, counted_from, registered - 100.0);
      high = events_between(uncorrectable, counted_from, registered);
      if (count < low || count > high) begin
        fail($sformatf("ECC_LOG %s count %0d, while the core counted from %0d to %0d in the 10 pclk cycles before the read", uncorrectable ? "uncorrectable" : "corrected", count, low, high));
      end
      reads++;
    end
  endtask

  task automatic check_ecc_counters();
    realtime counted_from;
    realtime clear_start;
    realtime clear_end;
    logic [31:0] data;
    int reads;
    int low;
    int high;

    // Corrected errors on every read of the last way, beyond saturation. Bit 57 is a
    // check bit, which is 0 in the empty entries that the stream reads.
    hake_fault_pkg::plant(0, $sformatf("g_way[%0d]", WAYS - 1), -1, 57, 1'b1);
    record_results = 1'b1;
    result_times.delete();
    error_times.delete();
    counted_from = $realtime;
    fork
      stream_lookups(400, 3);
      follow_ecc_log(1'b0, counted_from, reads);
    join
    wait_drained(400, "corrected reads");
    wait_cycles(120);
    $display("ECC_LOG read %0d times while %0d corrected reads were counted", reads, result_times.size());
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'h0000_ff00, "ECC_LOG after 400 corrected reads");

    // A clear in the middle of one event a cycle. Events whose results leave after the
    // write has completed must be counted, and none from before the write started.
    result_times.delete();
    latency_peak = 0;
    fork
      stream_lookups(300, 1);
      begin
        wait_cycles(100);
        clear_start = $realtime;
        reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear while events arrive");
        clear_end = $realtime - 5.0;
      end
    join
    wait_drained(400, "reads around a clear");
    wait_cycles(120);
    if (latency_peak != 10) fail($sformatf("reads around the clear took up to %0d cycles, so their results do not mark the counted cycle", latency_peak));
    reg_read(ADDR_ECC_LOG, data, 1'b0, "ECC_LOG after a clear");
    low = events_between(1'b0, clear_end, $realtime);
    high = events_between(1'b0, clear_start, $realtime);
    $display("ECC_LOG corrected count %0d after a clear, %0d to %0d expected", data[15:8], low, high);
    if (int'(data[15:8]) < low || int'(data[15:8]) > high || data[7:0] != 0 || data[31] != 0) begin
      fail($sformatf("ECC_LOG %h after a clear in a stream of corrected reads, corrected count expected from %0d to %0d", data, low, high));
    end

    // Uncorrectable errors on every read of the last way: the first index is kept
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
    wait_cycles(150);
    hake_fault_pkg::plant(0, $sformatf("g_way[%0d]", WAYS - 1), -1, 3, 1'b1);
    hake_fault_pkg::plant(1, $sformatf("g_way[%0d]", WAYS - 1), -1, 9, 1'b1);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < SETS; set++) mark_bad(slice, set, WAYS - 1);
    end
    error_times.delete();
    counted_from = $realtime;
    fork
      stream_lookups(300, 2);
      follow_ecc_log(1'b1, counted_from, reads);
    join
    wait_drained(400, "uncorrectable reads");
    wait_cycles(120);
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'h8000_0000 | (32'h080 << 16) | 32'h0000_00ff, "ECC_LOG after 300 uncorrectable reads");
    record_results = 1'b0;
    hake_fault_pkg::clear_all();

    // The sweep after a core reset frees the last way again
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    enable_block(1'b1);
    for (int index = 0; index < 2 * WAYS; index++) push(1'b1, OP_RD_SHARED, index % 16, fresh_line(index % SLICES, 128));
    wait_drained(1000, "reads after the uncorrectable way");
    check_logs_clear();
  endtask

  // One tag for a line in each slice, so that a bit planted in every slice flips the same
  // stored bit
  function automatic logic [TAG_BITS-1:0] fresh_tag();
    tag_counter++;
    return scramble(64'h1_0000_0000 + longint'(tag_counter));
  endfunction

  // Single-bit errors in every way of every slice: each of the 61 code bits of an empty
  // entry stuck at 1, then each data bit of a held entry flipped. Every read is corrected,
  // so the results follow the outcome table and each lookup counts once as corrected.
  task automatic check_single_errors();
    logic [TAG_BITS-1:0] tags [WAYS];
    logic [53:0] word;
    int flipped;

    // Empty entries
    for (int code_bit = 0; code_bit < 61; code_bit++) begin
      hake_fault_pkg::plant(0, "g_way[", 20, code_bit, 1'b1);
      for (int slice = 0; slice < SLICES; slice++) push(1'b0, OP_LOOKUP, 0, fresh_line(slice, 20));
      wait_drained(400, "lookups of empty entries with one bit stuck");
    end
    hake_fault_pkg::clear_all();
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'(61 * SLICES) << 8, "ECC_LOG after single-bit errors in empty entries");
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");

    // Held entries, alike in every slice, of both states and one or two holders
    for (int way = 0; way < WAYS; way++) begin
      tags[way] = fresh_tag();
      for (int slice = 0; slice < SLICES; slice++) begin
        if (way % 3 == 0) begin
          push(1'b1, OP_RD_OWN, way, line_at(slice, 21, tags[way]));
        end else begin
          push(1'b1, OP_RD_SHARED, way, line_at(slice, 21, tags[way]));
          push(1'b1, OP_RD_SHARED, (way + 5) % 16, line_at(slice, 21, tags[way]));
        end
      end
    end
    wait_drained(1000, "a full set alike in every slice");
    for (int slice = 1; slice < SLICES; slice++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (stored(slice, 21, way) != stored(0, 21, way)) fail($sformatf("set 21 of slice %0d differs from slice 0 in way %0d", slice, way));
      end
    end

    // Each round flips another data bit in every way
    for (int round = 0; round < 54; round++) begin
      for (int way = 0; way < WAYS; way++) begin
        flipped = (round + 5 * way) % 54;
        word = stored(0, 21, way);
        hake_fault_pkg::plant(way, way_part(way), 21, flipped, !word[flipped]);
      end
      for (int way = 0; way < WAYS; way++) begin
        for (int slice = 0; slice < SLICES; slice++) push(1'b0, OP_LOOKUP, 0, line_at(slice, 21, tags[way]));
      end
      wait_drained(2000, "lookups of held entries with one bit flipped");
    end
    hake_fault_pkg::clear_all();
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'hffff_ffff, 32'h0000_ff00, "ECC_LOG after single-bit errors in held entries");
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
  endtask

  // Victims beside a lost way that reads no holder. A full set of two holders a way has
  // one way emptied by the evicts of both its holders and then given an uncorrectable
  // error. Each good way in turn drops a holder and is then the only way of the fewest
  // holders among the candidates, so the next read that misses must evict it. Every way of
  // every slice is lost once. The sets keep bad entries in the model, so nothing touches
  // them again before a sweep.
  task automatic check_lost_way_victims();
    logic [TAG_BITS-1:0] tags [WAYS];
    logic [LINE_BITS-1:0] line;
    logic [53:0] word;
    int set;

    for (int lost = 0; lost < WAYS; lost++) begin
      set = 30 + lost;
      for (int way = 0; way < WAYS; way++) begin
        tags[way] = fresh_tag();
        for (int slice = 0; slice < SLICES; slice++) begin
          push(1'b1, OP_RD_SHARED, way, line_at(slice, set, tags[way]));
          push(1'b1, OP_RD_SHARED, (way + 3) % 16, line_at(slice, set, tags[way]));
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        push(1'b1, OP_EVICT_CLEAN, lost, line_at(slice, set, tags[lost]));
        push(1'b1, OP_EVICT_CLEAN, (lost + 3) % 16, line_at(slice, set, tags[lost]));
      end
      wait_drained(1000, "a full set with one way emptied");

      // Tag bits 3 and 9 flipped: a double error whose syndrome names tag bit 4, so the
      // presence bits of the lost way read as stored
      word = stored(0, set, lost);
      hake_fault_pkg::plant(0, way_part(lost), set, 3, !word[3]);
      hake_fault_pkg::plant(1, way_part(lost), set, 9, !word[9]);
      for (int slice = 0; slice < SLICES; slice++) mark_bad(slice, set, lost);

      for (int target = 0; target < WAYS; target++) begin
        if (target == lost) continue;
        for (int slice = 0; slice < SLICES; slice++) begin
          line = line_at(slice, set, entry_tag[slice][set][target]);
          push(1'b1, OP_EVICT_CLEAN, target, line);
          line = fresh_line(slice, set);
          push(1'b1, OP_RD_SHARED, 12, line);
          push(1'b1, OP_RD_SHARED, 13, line);
        end
        wait_drained(2000, "a read that evicts beside a lost way");
      end
      hake_fault_pkg::clear_all();
    end
    wait_cycles(150);
    expect_reg(ADDR_ECC_LOG, 32'h8000_00ff, 32'h8000_00ff, "ECC_LOG after evictions beside a lost way");
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
  endtask

  // Victims chosen on corrected holder counts. Every way of a full set holds two devices
  // and has a single-bit error in one presence bit, which hides one of its holders in the
  // first 16 rounds and adds a device that holds nothing in the next 16. Once corrected,
  // every count is two, so the rotating pointer alone picks the victim. Each round moves
  // the faulty bit of every way to the next device. Devices round+12 to round+15 (mod 16)
  // carry no fault and make every new holder.
  task automatic check_corrected_counts();
    logic [LINE_BITS-1:0] lines [SLICES];
    bit hide;
    int offset;
    int set;

    for (int round = 0; round < 32; round++) begin
      hide = round < 16;
      offset = round % 16;
      set = 50 + round;
      for (int way = 0; way < WAYS; way++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          lines[slice] = fresh_line(slice, set);
          push(1'b1, OP_RD_SHARED, hide ? (way + offset) % 16 : (offset + 12 + way % 4) % 16, lines[slice]);
          push(1'b1, OP_RD_SHARED, (offset + 12 + (way + 1) % 4) % 16, lines[slice]);
        end
      end
      wait_drained(2000, "a full set of two holders a way");
      for (int way = 0; way < WAYS; way++) begin
        hake_fault_pkg::plant(way, way_part(way), set, 36 + (way + offset) % 16, !hide);
      end

      if (hide) begin
        // Two victims. The second reader of the first new line is the victim way's faulty
        // device, so that way hides a holder again before the second eviction.
        for (int victim = 0; victim < 2; victim++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            lines[slice] = fresh_line(slice, set);
            push(1'b1, OP_RD_SHARED, (offset + 12) % 16, lines[slice]);
          end
          wait_drained(1000, "a victim among hidden holders");
          for (int slice = 0; slice < SLICES; slice++) begin
            push(1'b1, OP_RD_SHARED, (find(lines[slice]) + offset) % 16, lines[slice]);
          end
          wait_drained(1000, "a second holder of the new line");
        end
      end else begin
        // Every way in turn
        for (int victim = 0; victim < WAYS; victim++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            lines[slice] = fresh_line(slice, set);
            push(1'b1, OP_RD_SHARED, (offset + 12) % 16, lines[slice]);
            push(1'b1, OP_RD_SHARED, (offset + 13) % 16, lines[slice]);
          end
        end
        wait_drained(4000, "victims among phantom holders");
      end
      hake_fault_pkg::clear_all();
    end
    reg_write(ADDR_ECC_LOG, 32'd0, 1'b0, "ECC_LOG clear");
  endtask

  // Read cycles of lookups from their issue cycles, by the slot rule of the slice: a
  // lookup reads two cycles after issue at the earliest, after the lookups ahead of it in
  // its slice, and never one or three cycles after another read of that slice
  function automatic void slot_reads(input longint issued [$], input int targets [$], output longint reads [$]);
    longint read;
    reads.delete();
    foreach (issued[index]) begin
      read = issued[index] + 2;
      for (int earlier = 0; earlier < index; earlier++) begin
        if (targets[earlier] == targets[index] && reads[earlier] >= read) read = reads[earlier] + 1;
      end
      for (int earlier = 0; earlier < index; earlier++) begin
        if (targets[earlier] == targets[index] && (reads[earlier] == read - 1 || reads[earlier] == read - 3)) begin
          read++;
          earlier = -1;
        end
      end
      reads.push_back(read);
    end
  endfunction

  // Three slices completing in one cycle (R4). Four cannot: a slice holds at most four
  // lookups, reads every second cycle while it has them, and only one lookup issues per
  // cycle, so a fourth slice cannot be brought to read in the same cycle. Lookups to
  // slices a, a, a, a, b, b, c issued in consecutive cycles read together at the 4th, 6th
  // and 7th. The issue cycles are taken from the dreq credits, which follow each issue by
  // a fixed delay once the initial credits are back.
  task automatic check_aligned_completions();
    logic [LINE_BITS-1:0] lines [$];
    int targets [$];
    longint issued [$];
    longint reads [$];
    longint left [3];
    int aligned [3];
    int order [3];

    for (int turn = 0; turn < SLICES; turn++) begin
      lines.delete();
      targets.delete();
      for (int index = 0; index < 7; index++) begin
        targets.push_back((turn + (index < 4 ? 0 : index < 6 ? 1 : 3)) % SLICES);
        lines.push_back(fresh_line(targets[index], 60 + 8 * turn + index));
      end
      aligned = '{3, 5, 6};
      u_home.device_credit_cycles.delete();
      u_home.record_credits = 1'b1;
      @(negedge clk);
      for (int index = 0; index < 7; index++) push(1'b1, OP_LOOKUP, 0, lines[index]);
      wait_drained(400, "lookups aligned on one read cycle");
      u_home.record_credits = 1'b0;
      if (u_home.device_credit_cycles.size() != 7) begin
        fail($sformatf("%0d dreq credits for 7 aligned lookups", u_home.device_credit_cycles.size()));
        continue;
      end
      issued.delete();
      foreach (u_home.device_credit_cycles[index]) issued.push_back(u_home.device_credit_cycles[index] - 2);
      slot_reads(issued, targets, reads);
      for (int index = 1; index < 7; index++) begin
        if (issued[index] != issued[index - 1] + 1) fail($sformatf("aligned lookup %0d issued %0d cycles after the one before", index, issued[index] - issued[index - 1]));
      end
      if (reads[aligned[0]] != reads[aligned[1]] || reads[aligned[0]] != reads[aligned[2]]) begin
        fail($sformatf("lookups to slices %0d, %0d and %0d read in cycles %0d, %0d and %0d, not together", targets[aligned[0]], targets[aligned[1]], targets[aligned[2]],
                       reads[aligned[0]] - issued[0], reads[aligned[1]] - issued[0], reads[aligned[2]] - issued[0]));
      end

      // Their results leave one a cycle, lowest slice first
      for (int rank = 0; rank < 3; rank++) order[rank] = aligned[rank];
      order.sort() with (targets[item]);
      for (int rank = 0; rank < 3; rank++) left[rank] = line_result[longint'(lines[order[rank]])];
      $display("slices %0d, %0d and %0d read %0d cycles after the first issue, results left in cycles %0d, %0d and %0d",
               targets[order[0]], targets[order[1]], targets[order[2]], reads[aligned[0]] - issued[0], left[0], left[1], left[2]);
      if (left[1] != left[0] + 1 || left[2] != left[1] + 1) fail("results of one read cycle did not leave one a cycle in slice order");
    end
  endtask

  // Every way as the victim, counting down and then up, so that each is picked both
  // below the rotating pointer (first of the fewest) and at it (first after the pointer)
  task automatic sweep_victims(int slice, int set);
    logic [LINE_BITS-1:0] line;
    int way;
    int holder;

    for (int index = 0; index < WAYS; index++) begin
      line = fresh_line(slice, set);
      push(1'b1, OP_RD_SHARED, index % 16, line);
      push(1'b1, OP_RD_SHARED, (index + 7) % 16, line);
    end
    wait_drained(1000, "a set with two holders a way");
    for (int step = 0; step < 2 * WAYS; step++) begin
      way = step < WAYS ? WAYS - 1 - step : step - WAYS;
      holder = 0;
      while (!entry_presence[slice][set][way][holder]) holder++;
      push(1'b1, OP_EVICT_CLEAN, holder, line_at(slice, set, entry_tag[slice][set][way]));
      wait_drained(400, "one holder dropped");
      line = fresh_line(slice, set);
      push(1'b1, OP_RD_SHARED, (step + 3) % 16, line);
      push(1'b1, OP_RD_SHARED, (step + 9) % 16, line);
      wait_drained(400, "a victim of fewest holders");
      if (find(line) != way) fail($sformatf("slice %0d set %0d: way %0d had the fewest holders, but the new line went to way %0d", slice, set, way, find(line)));
    end
  endtask

  // Holder counts ranked by evictions. The ways first hold 1 to WAYS devices, each a run
  // from a different start, and each new line takes all 16, so the remaining counts pick
  // every victim in turn. Then each way drops a different number of devices from 16 and
  // the ranking runs again, so partial counts of every group are compared too.
  task automatic rank_victims(int slice, int set);
    logic [LINE_BITS-1:0] line;

    for (int way = 0; way < WAYS; way++) begin
      line = fresh_line(slice, set);
      for (int holder = 0; holder <= way; holder++) push(1'b1, OP_RD_SHARED, (4 * way + holder) % 16, line);
    end
    wait_drained(2000, "a set of rising holder counts");
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < WAYS; step++) begin
        line = fresh_line(slice, set);
        for (int device = 0; device < 16; device++) push(1'b1, OP_RD_SHARED, (device + step) % 16, line);
        wait_drained(2000, "a victim of the lowest holder count");
      end
      if (round == 1) break;
      for (int way = 0; way < WAYS; way++) begin
        line = line_at(slice, set, entry_tag[slice][set][way]);
        for (int holder = 0; holder < way + 1; holder++) push(1'b1, OP_EVICT_CLEAN, (3 * way + holder) % 16, line);
      end
      wait_drained(2000, "a set of falling holder counts");
    end
  endtask

  // Victim snoops held behind queued results, on every match index. Waiting LOOKUP_INVs
  // hold the low entries and lookups in flight the next ones, so the evicting read takes
  // a chosen entry. A request to the victim line then waits for the victim's holders.
  // Both passes use one match key for every line of the victim set, all ones and then
  // all zeros, so each stored key bit is seen both ways.
  task automatic check_victim_marks();
    logic [LINE_BITS-1:0] fillers [$];
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] victim;
    logic [11:0] key;
    logic [MATCH_ENTRIES-1:0] covered;
    int waiting;
    int ahead;
    int victim_set;
    int waited;

    // One result credit left in the loop, so that a single result uses it up
    u_port.return_result_credits = 1'b0;
    for (int index = 0; index < 7; index++) push(1'b0, OP_LOOKUP, 0, fresh_line(index % SLICES, 240));
    wait_drained(400, "result credits taken out of the loop");
    u_port.return_result_credits = 1'b1;
    keep_victims = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      key = pass == 0 ? 12'hfff : 12'h000;
      victim_set = 230 + pass;
      covered = '0;
      for (int index = 0; index < WAYS; index++) push(1'b1, OP_RD_SHARED, index % 16, keyed_line(pass, victim_set, key));
      wait_drained(1000, "a full set of one key");

      for (int target = 0; target < MATCH_ENTRIES; target++) begin
        waiting = target == 0 ? 0 : target <= PENDING_CAP ? target - 1 : PENDING_CAP - 1;
        ahead = target == 0 ? 0 : target - 1 - waiting;

        // Waiting entries: LOOKUP_INV of lines with one holder
        fillers.delete();
        for (int index = 0; index < waiting; index++) begin
          fillers.push_back(fresh_line(index % SLICES, 20 + index / SLICES));
          push(1'b1, OP_RD_SHARED, 3, fillers[index]);
        end
        wait_drained(1000, "lines for waiting entries");

        // The table takes the lowest free entry, chosen one allocation ahead. A lookup
        // allocated while all are free leaves entry 0 as the next one unless it took
        // entry 0 itself, and a second lookup then takes entry 1.
        for (int primer = 0; primer < 2; primer++) begin
          line = fresh_line(3, 250);
          push(1'b0, OP_LOOKUP, 0, line);
          wait_drained(400, "a lookup that sets the next match index");
          if ((line_mid[longint'(line)] == 0) == (target == 0)) break;
        end
        response_latency = 200;
        @(negedge clk);
        foreach (fillers[index]) push(1'b0, OP_LOOKUP_INV, 0, fillers[index]);
        waited = 0;
        while ((host_backlog.size() != 0 || outstanding.num() != 0) && waited < 400) begin
          @(negedge clk);
          waited++;
        end

        // A lookup that takes the last result credit, lookups in flight, then the eviction
        u_port.hold_results = 1'b1;
        @(negedge clk);
        push(1'b1, OP_LOOKUP, 0, fresh_line((pass + 1) % SLICES, 40));
        for (int index = 0; index < ahead; index++) push(1'b1, OP_LOOKUP, 0, fresh_line((pass + 1 + index) % SLICES, 41 + index / SLICES));
        line = keyed_line(pass, victim_set, key);
        push(1'b1, OP_RD_SHARED, 5, line);
        wait_cycles(40);
        u_port.hold_results = 1'b0;

        waited = 0;
        while ((device_backlog.size() != 0 || outstanding.num() != 0 || expected_snoops.size() != 0) && waited < 150) begin
          @(negedge clk);
          waited++;
        end
        if (expected_snoops.size() != 0) begin
          finish_run($sformatf("victim snoop of match index %0d still waiting 150 cycles after res_credit was given again", line_mid[longint'(line)]));
        end
        if (line_mid.exists(longint'(line))) covered[line_mid[longint'(line)]] = 1'b1;

        // The victim line stays blocked until its holders answer
        if (victim_lines.size() != 0) begin
          victim = victim_lines.pop_back();
          push(1'b0, OP_LOOKUP, 0, victim);
          push(1'b1, OP_RD_SHARED, 9, victim);
        end
        victim_lines.delete();
        wait_drained(2000, "a victim with its line requested");
      end
      $display("victim snoops behind queued results checked on match indexes %h (key %h)", covered, key);
      if (covered != '1) $display("note: the evicting reads did not reach every match index, so some marks went unchecked");
    end
    keep_victims = 1'b0;
    response_latency = 16;
  endtask

  // Evicting reads issued one a cycle over the four slices, faster than the snoops can
  // leave, so that the later snoops are paced by the ones before them
  task automatic check_victim_burst();
    for (int index = 0; index < 12; index++) begin
      for (int way = 0; way < WAYS; way++) push(1'b1, OP_RD_SHARED, (index + way) % 16, fresh_line(index % SLICES, 200 + index / SLICES));
    end
    wait_drained(4000, "full sets for a burst of victims");
    @(negedge clk);
    for (int index = 0; index < 12; index++) push(1'b1, OP_RD_SHARED, 5, fresh_line(index % SLICES, 200 + index / SLICES));
    wait_drained(1000, "a burst of victims");
  endtask

  task automatic test_completions();
    bring_up();
    check_aligned_completions();
    for (int slice = 0; slice < SLICES; slice++) begin
      sweep_victims(slice, 140 + slice);
      rank_victims(slice, 150 + slice);
    end
    check_victim_burst();
    check_victim_marks();
    check_logs_clear();
    finish_run("");
  endtask

  // Random traffic on a few crowded sets, with credits, responses and senders held at random.
  // Every 25 phases the traffic stops and must drain, so a snoop or response that is only
  // released by later traffic shows up as a hang.
  task automatic test_random();
    void'($value$plusargs("dense_sets=%d", dense_sets));
    dense_lines = WAYS + 6;
    bring_up();
    keep_victims = 1'b1;
    traffic_profile = TRAFFIC_STRESS;
    traffic_on = 1'b1;
    for (int phase = 0; phase < 150; phase++) begin
      response_latency = 2 + random_below(40);
      u_port.hold_results = random_below(100) < 25;
      u_port.hold_snoops = random_below(100) < 25;
      u_home.hold_requests = random_below(100) < 10;
      wait_cycles(20 + random_below(60));
      if (phase % 25 == 24) begin
        traffic_on = 1'b0;
        u_port.hold_results = 1'b0;
        u_port.hold_snoops = 1'b0;
        u_home.hold_requests = 1'b0;
        wait_drained(2000, "a pause in random traffic");
        traffic_on = 1'b1;
      end
    end
    u_port.hold_results = 1'b0;
    u_port.hold_snoops = 1'b0;
    u_home.hold_requests = 1'b0;
    traffic_on = 1'b0;
    wait_drained(4000, "random traffic");
    check_logs_clear();
    finish_run("");
  endtask

  // Held register copies with both clock roots on scan_clk (test_mode 1, scan_en 0; Hake-SF
  // interface, Clocks and resets), at the end of test=bist. The core and the APB side then
  // run on one clock, at 10 ns, and a read can return the same copy as the read just before
  // it, which the specified clocks never allow: there a new copy comes every third pclk
  // cycle and the fastest read takes three. Both domains are reset around the switch.
  // Checks in twelve BIST runs, each started and polled at another phase of the copies:
  // - once STATUS.bist_done reads 1, BIST_CYCLES reads its final value (Hake-SF interface,
  //   BIST: bist_done rises, then BIST_CYCLES gives the time taken). The read of BIST_CYCLES
  //   right after each STATUS read can return that STATUS read's copy.
  // - the copies follow the toggle: the core loads its held registers when it flips the
  //   toggle, the toggle and its echo each pass a two-flop synchronizer, and the APB side
  //   copies once per flip (Hake-SF plan, Reset and crossings). On one clock a copy is then
  //   taken every 6 cycles, so two values of the running BIST_CYCLES differ by a multiple
  //   of 6.
  localparam int HOLD_COPY_CYCLES = 6;

  task automatic check_held_copies();
    logic [31:0] status;
    logic [31:0] running;
    logic [31:0] first_done;
    logic [31:0] final_value;
    logic [31:0] last_running;
    bit have_running;
    logic [31:0] values [$];
    bit error;
    bit completed;
    int stale;
    int off_step;
    int steps;
    core_reset_begin();
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    test_mode = 1'b1;
    power_on();
    wait_status(STATUS_CORE_IN_RESET, 1'b0, 40, "core_in_reset");
    stale = 0;
    off_step = 0;
    steps = 0;
    for (int run = 0; run < 12; run++) begin
      repeat (run % HOLD_COPY_CYCLES) @(negedge pclk);
      reg_write(ADDR_BIST_CTRL, 32'd1, 1'b0, "BIST_CTRL.start");
      // STATUS follows the core within 10 pclk cycles
      repeat (10 + run / HOLD_COPY_CYCLES) @(negedge pclk);
      status = '0;
      have_running = 1'b0;
      first_done = '0;
      for (int poll = 0; poll < 2000 && !status[STATUS_BIST_DONE]; poll++) begin
        reg_read(ADDR_STATUS, status, 1'b0, "STATUS");
        u_apb.access(1'b0, ADDR_BIST_CYCLES, 32'd0, 1'b1, 1'b0, running, error, completed);
        if (!completed || error) fail("APB read of BIST_CYCLES right after STATUS did not complete cleanly");
        if (status[STATUS_BIST_DONE]) first_done = running;
        else values.push_back(running);
      end
      if (!status[STATUS_BIST_DONE]) finish_run($sformatf("BIST never reported done in run %0d with test_mode 1", run));
      repeat (40) @(negedge pclk);
      reg_read(ADDR_BIST_CYCLES, final_value, 1'b0, "BIST_CYCLES");
      // Steps while the count runs; it stops at its final value
      have_running = 1'b0;
      foreach (values[index]) begin
        if (values[index] >= final_value) break;
        if (have_running && values[index] != last_running) begin
          steps++;
          if ((values[index] - last_running) % HOLD_COPY_CYCLES != 0) begin
            off_step++;
            if (off_step == 1) fail($sformatf("BIST_CYCLES read %0d after %0d in run %0d: copies not %0d cycles apart", values[index], last_running, run, HOLD_COPY_CYCLES));
          end
        end
        last_running = values[index];
        have_running = 1'b1;
      end
      values.delete();
      if (first_done != final_value) begin
        stale++;
        fail($sformatf("BIST_CYCLES read %0d right after STATUS.bist_done read 1 in run %0d, and %0d later", first_done, run, final_value));
      end
    end
    $display("held copies with test_mode 1: %0d steps of the running BIST_CYCLES, %0d not a multiple of %0d; %0d runs with BIST_CYCLES behind STATUS.bist_done",
             steps, off_step, HOLD_COPY_CYCLES, stale);
    if (steps < 100) fail($sformatf("only %0d steps of the running BIST_CYCLES were read", steps));
  endtask

  // Run selection
  initial begin
    string test;
    int unsigned seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    tag_salt = longint'(seed) * 64'h5851_f42d_4c95_7f2d;
    start();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "slow_snoop": test_slow_snoop();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "ecc": test_ecc();
      "random": test_random();
      "completions": test_completions();
      default: finish_run($sformatf("unknown test %s", test));
    endcase
  end

endmodule
